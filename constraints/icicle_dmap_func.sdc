# Icicle-DMAP functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Scan is off in functional use: scan_en and scan_mode are held low by the system.
set_case_analysis 0 [get_ports scan_en]

# scan_mode is low as well, so the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate of the kit cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
# Its setup and hold figures are typical as well, so both grow by 10%: OpenSTA applies the early
# factor to hold checks, hence 1.10 there too (50 ps of hold becomes 55).
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# transition limits
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]

# drivers and loads
set clock_reset_ports [get_ports {clk pclk rst_n presetn}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_reset_ports
set_load 4 $clock_reset_ports

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {cell_valid cell_data[*] llr_ready}]
set_load 4 [get_ports {cell_valid cell_data[*] cell_ready llr_valid llr_data[*] llr_first llr_ready}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_en scan_mode scan_in[*]}]
set_load 10 [get_ports {apb_* scan_*}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# cell input, west edge
set cell_inputs [get_ports {cell_valid cell_data[*]}]
set_input_delay {*}$core -max 450 $cell_inputs
set_input_delay {*}$core -min 0 $cell_inputs
set_output_delay {*}$core -max 450 [get_ports cell_ready]
set_output_delay {*}$core -min 0 [get_ports cell_ready]

# LLR output, east edge
set_input_delay {*}$core -max 400 [get_ports llr_ready]
set_input_delay {*}$core -min 0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_first}]
set_output_delay {*}$core -max 400 $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
set core_scan_inputs [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -max 5500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 5500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 5500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
# With scan_en at 0 no scan flop captures its SI pin, and the chain ends carry nothing that is
# used, so their 5.5 ns budgets against the 1 ns core clock have no setup meaning here. The shift
# mode signs off setup through every scan port at 10 ns, and this mode keeps their hold checks.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The chain ends likewise carry nothing that is used in this mode.
set_false_path -setup -to [get_ports {scan_out[*]}]

# clock crossings
# clk and pclk are asynchronous. The acknowledge and status cross from clk to pclk through two-flop
# synchronizers, so the path is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The request and the words held under it cross from pclk to clk, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Nor from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n asserts asynchronously into the core reset synchronizer (and its scan bypass), so it has no
# input delay: bound its wire delay to one core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# Hold has no meaning for an asynchronous reset.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts asynchronously into the APB reset synchronizer (and its scan bypass), bounded like rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]

# Nor for presetn.
set_false_path -hold -from [get_ports presetn]
