# Timing ECO on the routed database
#
# Runs in ORFS's environment on a copy of a routed variant's 6_final.odb, 6_final.sdc and
# 6_final.spef in this variant's results, and writes 6_1_fill.odb for the final report and GDS.
# The extracted parasitics stand for both corners, since the kit has one set of extraction rules.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file isfile $spef]} {
  utl::error FLW 960 "eco: no $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair
# The resizer estimates the nets it changes from placement, and every other net keeps its
# extracted parasitics, so the SPEF is read again after the estimate.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The flow held scan_mode at 0, so it saw the reset bypass nets as constants and left their slew;
# slew and capacitance are repaired here with both scan controls free, as sign-off's modes see them.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose
set_case_analysis 0 [get_ports scan_mode]

# Setup on every failing endpoint, then hold to 5 ps on the extracted figures. No buffer is
# removed, no pin swapped and no gate cloned, since each leaves wires on an unchanged cell's net
# that no longer match its pins.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells may move in legalization. A swap to another threshold voltage keeps
# the cell's layout, so its wires stay.
set changed {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old [dict get $before $name]
  if {$old ne $master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_base
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} new_base
    if {$old_base eq $new_base} {
      incr vt_swaps
    } else {
      lappend changed $inst
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 961 "eco: [llength $changed] new or resized cells, $vt_swaps threshold-voltage swaps"

# The nets of changed cells are routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The global router skips every net that keeps its wires, so it plans the changed nets alone.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
