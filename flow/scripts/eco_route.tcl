# Timing ECO on the routed database, third step: slew, setup and hold repair, routed again
#
# Runs in ORFS's environment in the ECO variant's results after eco_apply.tcl. Reads
# 6_1_fill.odb (the database with the threshold swaps) with the extracted parasitics of
# 6_final.spef for both corners, and repairs what the swaps left: slew by buffering and sizing,
# setup by upsizing and threshold swaps, then hold by delay cells and buffers (the LVT delay
# cells allowed, as in the hold repairs of the tree and global-route stages) without a loss of
# setup slack.
# Every instance that was there before stays where it is, unless it was resized: only new and
# resized cells are legalized. The wires of each net on a new, resized or moved cell are
# destroyed and routed again by the incremental global router and the detailed router; fill
# cells are taken out before and placed again after. When nothing fails, the database is left
# as it is.
#
# Writes 6_1_fill.odb again, and 6_0_eco_route.changes, one "instance old-master new-master" a
# line (old-master "-" for a new cell). The step stops if the detailed router leaves a violation
# or a net unrouted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set results $::env(RESULTS_DIR)
set spef $results/6_final.spef
if {![file isfile $spef]} {
  utl::error FLW 980 "eco_route: no $spef"
}
# Fill cells out, so that new and larger cells find room. They go before the parasitics are
# read, since removing them afterwards leaves the estimator's state inconsistent (EST-0104).
# The kit's fill list holds decap cells, which remove_fillers keeps, so every instance of a
# master in FILL_CELLS goes; filler_placement puts them back after routing.
set fill_patterns $::env(FILL_CELLS)
set fill_removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $fill_patterns {
    if {[string match $pattern $master_name]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
utl::info FLW 987 "eco_route: $fill_removed fill and decap cells taken out"
estimate_parasitics -placement
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells {*/SDFH*_ASAP7_75t_SL}]

# Hold is repaired to this margin (ps): the sign-off extraction read up to
# 7 ps worse hold than the flow's at FF in run head1.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 8}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 2}]

proc eco_route_report {label} {
  puts "eco_route: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "max slew violation count [sta::max_slew_violation_count]"
}
eco_route_report before

set block [ord::get_db_block]
set changes_file $results/6_0_eco_route.changes
# worst_slack answers in the liberty's unit, ps, as the margins are.
set setup_ps [worst_slack -max]
set hold_ps [worst_slack -min]
set slews [sta::max_slew_violation_count]
utl::info FLW 981 [format "eco_route: worst setup %.1f ps, worst hold %.1f ps, %d slew violations before" $setup_ps $hold_ps $slews]
if {$setup_ps >= $setup_margin && $hold_ps >= $hold_margin && $slews == 0} {
  utl::info FLW 982 "eco_route: setup, hold and slew meet their limits; database left as it is"
  set f [open $changes_file w]
  close $f
  exit
}

# The state before: master, location and placement status of every instance.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Slew first: after routing, data nets reach up to 94 ps where placement estimates held them
# under 80 (run head1). Ports whose slew the port model alone sets stay as they are. It runs
# before the global router's incremental state is opened, in which it stopped with a
# segmentation fault.
if {$slews != 0} {
  repair_design -verbose
  eco_route_report "after slew repair"
}

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
  eco_route_report "after setup repair"
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
eco_route_report "after hold repair"

# Legalize the new and resized cells around the others, which are locked meanwhile.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    continue
  }
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
# The resizer may put a buffer on a port's wire outside the rows; bring it inside the core first.
set core [$block getCoreArea]
foreach inst $changed {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set nx [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set ny [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {$nx != $x || $ny != $y} {
    $inst setLocation $nx $ny
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set status [lindex [dict get $before $name] 4]
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
  }
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again.
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed != 0} {
  utl::error FLW 983 "eco_route: $removed instances removed; the step only adds and resizes"
}
set touched [dict create]
set change_lines {}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master x y orient status
    lassign [$inst getLocation] nx ny
    if {$old_master eq $master && $x == $nx && $y == $ny && $orient eq [$inst getOrient]} {
      continue
    }
    if {$old_master ne $master} {
      lappend change_lines "$name $old_master $master"
    } else {
      lappend change_lines "$name $master $master moved"
    }
  } else {
    lappend change_lines "$name - $master"
  }
  lappend changed_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A cell placed against an unchanged one can leave that one's pins with no access point for
# their old wires, and the detailed router then stops (DRT-1231, seen on other routed blocks).
# The signal nets of each cell that abuts a changed one in its row are therefore routed again
# too; clock nets keep their wires.
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[$block micronsToDbu 0.2]}]
set neighbours 0
foreach box $changed_boxes {
  if {![dict exists $row_cells [$box yMin]]} {
    continue
  }
  foreach cell [dict get $row_cells [$box yMin]] {
    lassign $cell x0 x1 inst
    if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 984 "eco_route: [llength $change_lines] cells new, resized or moved, $neighbours cells beside them; [dict size $touched] nets to route again"
set f [open $changes_file w]
foreach line $change_lines {
  puts $f $line
}
close $f

global_route -end_incremental

set drt_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
source $::env(PRE_DETAIL_ROUTE_TCL)
detailed_route {*}$drt_args
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  utl::error FLW 985 "eco_route: $violations routing violations after the detailed router"
}
if {![design_is_routed]} {
  utl::error FLW 986 "eco_route: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The final report extracts the new wires and reports the timing.

write_db $results/6_1_fill.odb
