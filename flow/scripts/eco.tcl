# Timing ECO on the routed database, first step: choose threshold-voltage swaps
#
# Runs in ORFS's environment on a copy of a routed variant's 6_final.odb, 6_final.sdc and
# 6_final.spef in this variant's results. The resizer chooses swaps for setup, the list in
# ECO_SWAPS (flow/eco_swaps.txt) adds swaps for hold, port skew and slew, and the whole set goes
# to 6_0_eco.swaps, one
# "instance old-master new-master" a line. flow/scripts/eco_apply.tcl then makes them on the
# saved database. The extracted parasitics stand for both corners, since the kit has one set of
# extraction rules.
#
# An LVT cell and its SLVT twin share one layout, so a swap leaves every placement and wire as it
# was and the routed database needs no new routing. What the swaps leave failing goes to
# flow/scripts/eco_route.tcl, which resizes and inserts cells and routes their nets again.
# The swaps are made in a session of their own because the global router's incremental state,
# which the resizer needs here, drops the wires of every net on a swapped cell (861 nets open in
# run base3r_vt's first attempt).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file isfile $spef]} {
  utl::error FLW 960 "eco: no $spef"
}
# The SPEF read after the placement estimates stands for every net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Synthesis may not use scan flops, but a swap only changes the flavour of a flop that is already
# there, so the SLVT scan flop may be chosen for a flop on a failing path.
unset_dont_use [get_lib_cells {*/SDFH*_ASAP7_75t_SL}]

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
eco_report before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set masters $before

# The threshold move also offers other masters of the same footprint: a delay cell
# (HB4xp67_ASAP7_75t_L) was offered BUFx4_ASAP7_75t_SL in run head2, which would undo its hold
# delay and is refused below. The delay cells are therefore kept out of the repair.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}
utl::info FLW 965 "eco: [llength $delay_cells] delay cells kept as they are"

# A cell swap calls the global router back, which stopped with a segmentation fault until its
# incremental state was opened. The state is never closed, since no net is routed again.
global_route -start_incremental

# Setup repair whose only move is the threshold swap.
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -verbose

# Listed swaps (ECO_SWAPS: "instance old-master new-master" a line, # for comments), chosen on the
# sign-off timing of the database that the list names: clock buffers whose late branch or slow
# leaf sets port skew or a hold miss, and drivers whose own transition sets a slew miss. Each
# instance must still have its old master, or the list was made for another database and the
# round stops.
if {[env_var_exists_and_non_empty ECO_SWAPS]} {
  set listed 0
  set f [open $::env(ECO_SWAPS)]
  foreach line [split [read $f] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      utl::error FLW 966 "eco: unreadable line in $::env(ECO_SWAPS): $line"
    }
    lassign $line name old_name new_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 967 "eco: listed instance $name not in the database"
    }
    if {[[$inst getMaster] getName] ne $old_name} {
      utl::error FLW 968 "eco: listed instance $name is [[$inst getMaster] getName], not $old_name"
    }
    if {[[ord::get_db] findMaster $new_name] eq "NULL"} {
      utl::error FLW 969 "eco: no master $new_name"
    }
    replace_cell [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] $new_name
    incr listed
  }
  close $f
  utl::info FLW 970 "eco: $listed listed swaps made"
  eco_report "after the listed swaps"
}

# Every change must be a swap between twins with one layout: a new, removed or resized cell
# stops the round, since its wires would no longer match its pins.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    utl::error FLW 962 "eco: new instance $name ([$master getName])"
  }
  set old [dict get $before $name]
  dict unset before $name
  if {$old eq [$master getName]} {
    continue
  }
  set old_master [[ord::get_db] findMaster $old]
  regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_base
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} new_base
  if {$old_base ne $new_base || [$old_master getWidth] != [$master getWidth]
      || [$old_master getHeight] != [$master getHeight]} {
    utl::error FLW 963 "eco: $name changed from $old to [$master getName]"
  }
  incr swaps
}
if {[dict size $before] != 0} {
  utl::error FLW 964 "eco: [dict size $before] instances removed, such as [lindex [dict keys $before] 0]"
}
utl::info FLW 961 "eco: $swaps threshold-voltage swaps, no other change"
eco_report after

set swap_file [open $::env(RESULTS_DIR)/6_0_eco.swaps w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $swap_file "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
close $swap_file
