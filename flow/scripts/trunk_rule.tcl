# Trunk rule at spacing only, ahead of detailed routing (PRE_DETAIL_ROUTE_TCL)
#
# The clock-tree stage gives the trunk double width and spacing (CLOCK_TRUNK), which global
# routing plans with. Double-width trunk wires left 6,222 RECTONLY violations on M5 and 2,553 on
# M4 after three passes of detailed routing (run base3), where the wide segments meet the buffer
# pins' via stacks. Detailed routing therefore gets the trunk at double spacing and the default
# width (CLOCK_TRUNK_SPACING). A database that already carries the new rule is left as it is; one
# with neither rule stops the stage.

set trunk_block [ord::get_db_block]
set trunk_old [$trunk_block findNonDefaultRule CLOCK_TRUNK]
set trunk_new [$trunk_block findNonDefaultRule CLOCK_TRUNK_SPACING]
if {$trunk_old eq "NULL" && $trunk_new eq "NULL"} {
  error "trunk_rule: the database has neither CLOCK_TRUNK nor CLOCK_TRUNK_SPACING"
}
if {$trunk_new eq "NULL"} {
  create_ndr -name CLOCK_TRUNK_SPACING -spacing {*2}
  set trunk_new [$trunk_block findNonDefaultRule CLOCK_TRUNK_SPACING]
}
set trunk_moved 0
set trunk_kept 0
foreach trunk_net [$trunk_block getNets] {
  set trunk_rule [$trunk_net getNonDefaultRule]
  if {$trunk_rule eq "NULL"} {
    continue
  }
  if {$trunk_old ne "NULL" && $trunk_rule eq $trunk_old} {
    $trunk_net setNonDefaultRule $trunk_new
    incr trunk_moved
  } elseif {$trunk_rule eq $trunk_new} {
    incr trunk_kept
  }
}
utl::info FLW 946 "trunk_rule: $trunk_moved nets moved from CLOCK_TRUNK, $trunk_kept already on CLOCK_TRUNK_SPACING"
if {$trunk_moved + $trunk_kept == 0} {
  error "trunk_rule: no net carries a trunk rule"
}
