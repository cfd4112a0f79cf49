# Trunk rule at spacing only, on a globally routed database
#
# Double-width trunk wires left 6,222 RECTONLY violations on M5 and 2,553 on M4 after three passes
# of detailed routing (run base3), where the wide segments meet the buffer pins' via stacks. The
# trunk keeps double spacing at the default width. Runs on a copy of 5_1_grt.odb in ORFS's
# environment: TRUNK_RULE_ODB names it, and it is written back in place.

if {![info exists ::env(TRUNK_RULE_ODB)] || ![file isfile $::env(TRUNK_RULE_ODB)]} {
  puts "trunk_rule: TRUNK_RULE_ODB is not set or does not exist"
  exit 1
}
read_db $::env(TRUNK_RULE_ODB)
set block [ord::get_db_block]
set old [$block findNonDefaultRule CLOCK_TRUNK]
if {$old eq "NULL"} {
  puts "trunk_rule: the database has no CLOCK_TRUNK rule"
  exit 1
}
create_ndr -name CLOCK_TRUNK_SPACING -spacing {*2}
set rule [$block findNonDefaultRule CLOCK_TRUNK_SPACING]
set moved 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $old} {
    $net setNonDefaultRule $rule
    incr moved
  }
}
puts "trunk_rule: $moved nets from CLOCK_TRUNK to CLOCK_TRUNK_SPACING"
if {!$moved} {
  exit 1
}
write_db $::env(TRUNK_RULE_ODB)
