# clocks
# The tester runs both clocks at 100 MHz while the chains shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan on
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
    error "shift constraints: no scan flip-flops (SDF*) in the design"
}
# scan_en is held at 1 on the SE pins of the scan flip-flops, not on the port. OpenSTA passes
# no rising edge through a clock gate whose SE is held at 1, so a constant on the port would
# leave every register under a gate unclocked. The gates' SE pins stay free and pass the clock.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# scan ports
# Chains 0 to 6 hold the clk_core registers and chain 7 the pclk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
# scan_en reaches the clock gates of both clocks, so it is timed against each gate's own
# clock. The tester changes it against the clock of the chain that shifts, so into the other
# clock's gates it is bounded by one shift period instead of the crossings' core period.
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# s_axis
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tdest s_axis_tvalid}]
set_input_delay {*}$core_outside -max 400 $s_axis_inputs
set_input_delay {*}$core_outside -min 0 $s_axis_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# m_axis
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 355 $m_axis_outputs
set_output_delay {*}$core_outside -min 0 $m_axis_outputs
set_input_delay {*}$core_outside -max 355 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# asynchronous resets
# Each reset enters a two-flop synchronizer in its own domain. The bound keeps the wire
# to the first stage within one period of that domain; hold has no meaning there. The
# zero input delay only ties each port to its domain, so that its path counts as constrained.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk_core and pclk crossings
# The chains never cross between the clocks, and the functional crossings are held bundles
# behind four-phase handshakes. The bound of one functional core period keeps the same
# margin as in functional mode, and hold does not apply between the asynchronous clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
