# Listed ECO edits: runs flow/scripts/eco_edit.py in ORFS's environment (FILL_CELLS, RESULTS_DIR,
# REPORTS_DIR, NUM_CORES) on the ECO variant's 6_1_fill.odb, which it writes again.

set results $::env(RESULTS_DIR)
set ::env(ECO_IN) $results/6_1_fill.odb
set ::env(ECO_OUT) $results/6_1_fill.odb
set ::env(ECO_CHANGES) $results/6_0_eco_edit.changes
set ::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/6_0_eco_edit_drc.rpt
set ::env(ECO_THREADS) $::env(NUM_CORES)
if {![info exists ::env(ECO_EDITS)] || $::env(ECO_EDITS) eq ""} {
  error "eco_edit: ECO_EDITS is not set"
}
file delete -force $::env(ECO_CHANGES)
exec openroad -python -exit [file join [file dirname [info script]] eco_edit.py] >@ stdout 2>@ stderr
if {![file exists $::env(ECO_CHANGES)]} {
  error "eco_edit: no $::env(ECO_CHANGES)"
}
