# Listed ECO edits: runs flow/scripts/eco_edit.py in ORFS's environment (FILL_CELLS, RESULTS_DIR,
# REPORTS_DIR, NUM_CORES) on the ECO variant's 6_1_fill.odb, which it writes again. ECO_EDITS names
# one list or several; each list is a pass of its own, in order, on the database that the pass
# before wrote, and 6_0_eco_edit.changes gathers the changes of every pass.

set results $::env(RESULTS_DIR)
set ::env(ECO_IN) $results/6_1_fill.odb
set ::env(ECO_OUT) $results/6_1_fill.odb
set ::env(ECO_THREADS) $::env(NUM_CORES)
if {![info exists ::env(ECO_EDITS)] || [llength $::env(ECO_EDITS)] == 0} {
  error "eco_edit: ECO_EDITS is not set"
}
set all_changes $results/6_0_eco_edit.changes
file delete -force $all_changes
set lists $::env(ECO_EDITS)
set gathered {}
for {set pass 1} {$pass <= [llength $lists]} {incr pass} {
  set stem [expr {$pass == 1 ? "6_0_eco_edit" : "6_0_eco_edit$pass"}]
  set ::env(ECO_EDITS) [lindex $lists [expr {$pass - 1}]]
  set ::env(ECO_CHANGES) $results/$stem.pass.changes
  set ::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete -force $::env(ECO_CHANGES)
  puts "eco_edit: pass $pass of [llength $lists]: $::env(ECO_EDITS)"
  exec openroad -python -exit [file join [file dirname [info script]] eco_edit.py] >@ stdout 2>@ stderr
  if {![file exists $::env(ECO_CHANGES)]} {
    error "eco_edit: no $::env(ECO_CHANGES)"
  }
  set file [open $::env(ECO_CHANGES)]
  append gathered [read $file]
  close $file
}
set file [open $all_changes w]
puts -nonewline $file $gathered
close $file
