# nqg functional mode

# clocks
# The core period comes from the speed grade: 909 ps for the 1.1 GHz block, 833 ps for grade 1200.
set core_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a single view for every corner, so they take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan shift off. The layout flow sets SCAN_EN_FREE to leave scan_en free, so that shift
# paths are timed and repaired there too.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# weight stream
set weight_in [get_ports {w_tdata[*] w_tvalid w_tlast}]
set_input_delay {*}$core_clock -max 364 $weight_in
set_input_delay {*}$core_clock -min 0 $weight_in
set_output_delay {*}$core_clock -max 364 [get_ports w_tready]
set_output_delay {*}$core_clock -min 0 [get_ports w_tready]

# activation stream
set activation_in [get_ports {a_tdata[*] a_tvalid a_tlast}]
set_input_delay {*}$core_clock -max 500 $activation_in
set_input_delay {*}$core_clock -min 0 $activation_in
set_output_delay {*}$core_clock -max 500 [get_ports a_tready]
set_output_delay {*}$core_clock -min 0 [get_ports a_tready]

# result stream
set result_out [get_ports {r_tdata[*] r_tvalid r_tlast}]
set_input_delay {*}$core_clock -max 455 [get_ports r_tready]
set_input_delay {*}$core_clock -min 0 [get_ports r_tready]
set_output_delay {*}$core_clock -max 455 $result_out
set_output_delay {*}$core_clock -min 0 $result_out

# APB3
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 4500 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# scan enable, held by case analysis above; in the layout flow it gets the whole period for its tree
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# scan chains, half a period on the chain's own clock: chains 0 to 14 on clk, 15 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 454 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 454 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# Each reset enters a two-flop synchronizer, so only the wire to its first stage is bounded, to one
# core period, and it has no hold relation to either clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# Configuration and status cross by a four-phase handshake whose data is held until the request has
# passed a two-flop synchronizer. Every path between the clocks is bounded to one core period, which
# keeps the data ahead of the request, and none has a hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
