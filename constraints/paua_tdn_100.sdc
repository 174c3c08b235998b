source /opt/signoff/sdc.tcl

# sign-off names the mode; the flow times the functional clocks and leaves the scan controls free, so that shift paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set pix_period 10.0
if {$mode eq "shift"} {
  set pix_period 40.0
}
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$mode eq "func"} {
  # functional operation holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # scan data is ignored while scan_en is low
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$mode eq "shift"} {
  # scan shift holds the chains selected, the clock gates open and the reset synchronizers bypassed
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# sensor interface
# the south-pin revision sets its own budgets before it reads this file
if {![info exists tap_input_delay]} {
  set tap_input_delay 4.0
}
if {![info exists depth_output_delay]} {
  set depth_output_delay 4.6
}
set pixel_clock [at_mean_arrival pix_clk]
set_input_delay {*}$pixel_clock -max $tap_input_delay [get_ports tap_*]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports tap_*]

# depth stream
set_output_delay {*}$pixel_clock -max $depth_output_delay [get_ports depth_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports depth_*]

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# scan chains 0 to 7 on pix_clk, chain 8 on ring_clk
# functional operation gives the scan ports no budget, and the flow holds every chain to the tap and depth budgets on pix_clk
if {$mode eq "shift"} {
  set pixel_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  set pixel_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  set_input_delay {*}$pixel_clock -max 16.0 [get_ports $pixel_chains]
  set_input_delay {*}$pixel_clock -min 0.0 [get_ports $pixel_chains]
  set_output_delay {*}$pixel_clock -max 16.0 [get_ports $pixel_outputs]
  set_output_delay {*}$pixel_clock -min 0.0 [get_ports $pixel_outputs]
  set_input_delay {*}$ring_clock -max 16.0 [get_ports {scan_in[8]}]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
  set_output_delay {*}$ring_clock -max 16.0 [get_ports {scan_out[8]}]
  set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]
} elseif {$mode eq "flow"} {
  set_input_delay {*}$pixel_clock -max 4.0 [get_ports scan_in*]
  set_input_delay {*}$pixel_clock -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$pixel_clock -max 4.6 [get_ports scan_out*]
  set_output_delay {*}$pixel_clock -min 0.0 [get_ports scan_out*]
  set_input_delay {*}$pixel_clock 0.0 [get_ports {scan_en test_mode}]
}

# history banks
# a bank's output takes up to 9.6 ns at the slow corner, so its capture register loads on the second
# edge after the read; the output holds until the bank's next read, which never comes in the clock
# after its own read. The assertions in history_bank check both rules in every simulation outside
# reset and test mode, so each bank has a two-cycle setup and one-cycle hold path to its own capture
for {set bank 0} {$bank < 10} {incr bank} {
  set bank_path [format {u_temporal.gen_bank[%d].u_bank} $bank]
  set macro_data [get_pins $bank_path.u_sram.u_macro/A_DOUT*]
  set capture_data [get_pins $bank_path.captured_data*/D]
  set_multicycle_path -setup 2 -through $macro_data -to $capture_data
  set_multicycle_path -hold 1 -through $macro_data -to $capture_data
}

# asynchronous resets
# the resets are asynchronous and released through two-stage synchronizers, so they are bounded by one pixel period and have no removal check
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {pix_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n ring_rst_n}]

# clock domain crossings
# pix_clk and ring_clk are asynchronous and every crossing passes a synchronizer or is held by a handshake, so each direction is bounded by one pixel period and has no hold check
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
