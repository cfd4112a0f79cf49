# Hold paths at the FF corner before hold repair, with and without the SDC's derates, for hold_terms.py
#
# Needs HOLD_ODB (a database with its clock tree) and HOLD_REPORTS (an output folder), and the flow's
# settings in the environment, so it runs through ORFS:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow FLOW_VARIANT=hold \
#     AGED_LIB_DIR=$PWD/build/lib/aged NUM_CORES=4 run RUN_SCRIPT=$PWD/scripts/hold_paths.tcl
# HOLD_STRIP=1 takes the resizer's hold buffers (hold*) out first, so that a repaired database can be
# timed as the repair found it. HOLD_SDC replaces the flow's SDC.

foreach name {HOLD_ODB HOLD_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "hold_paths: $name is not set"
  }
}
file mkdir $::env(HOLD_REPORTS)

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HOLD_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# hold buffers out
# Each buffer's loads and ports go back onto its input net, so the netlist is the one the repair saw.
set block [ord::get_db_block]
set stripped 0
if {[info exists ::env(HOLD_STRIP)] && $::env(HOLD_STRIP)} {
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbNet_destroy $output
    incr stripped
  }
}
puts "hold_paths: [file tail $::env(HOLD_ODB)], $stripped hold buffers taken out"

# timing as post_cts.tcl sets it up
# The clock wires are estimated on M5 as in pre_cts.tcl, and the SDC is read between two estimates
# so that its port budgets see wired clock nets.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "$::env(CONSTRAINTS_DIR)/icicle_dmap_flow.sdc"}]
estimate_parasitics -placement

# endpoints short of the repair's 10 ps, per corner
set margin 10
set short {}
foreach corner {fast slow} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    dict set short [get_full_name [$path_end pin]] [$path_end pin]
    incr count
  }
  puts "hold_paths: $count endpoints under $margin ps at $corner"
}
puts "hold_paths: [dict size $short] endpoints under $margin ps at either corner"
set short_pins [dict values $short]
set scan_pins [get_pins */SI]

proc write_paths {file pins} {
  report_checks -path_delay min -corner fast -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1 -format full_clock -digits 2 > $file
}

write_paths $::env(HOLD_REPORTS)/short.rpt $short_pins
write_paths $::env(HOLD_REPORTS)/scan.rpt $scan_pins

# nominal clock arrivals
# The same endpoints with every derate at 1, to split the skew into the tree's own and the derate's.
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells */fakeram_256x128]
}
write_paths $::env(HOLD_REPORTS)/short_nominal.rpt $short_pins
write_paths $::env(HOLD_REPORTS)/scan_nominal.rpt $scan_pins
puts "hold_paths: reports in $::env(HOLD_REPORTS)"
