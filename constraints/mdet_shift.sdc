# MDET scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the chains in shift, with the reset synchronizers bypassed and the
# clock gates held open, because this mode times only the shift paths
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {tout_valid tout_data[*] tout_tone[*] tout_pilot tout_sym_last tout_pkt_last}]

# Tone input
set core_outside [at_mean_arrival clk]
set tone_inputs [get_ports {tin_valid tin_data[*] tin_first tin_nsts[*] tin_mod[*] tin_tpilot tin_ltf_sign tin_pilot tin_pilot_value[*] tin_sym_last tin_pkt_last}]
set_input_delay {*}$core_outside -max 16.0 $tone_inputs
set_input_delay {*}$core_outside -min 0.0 $tone_inputs
set_output_delay {*}$core_outside -max 16.0 [get_ports tin_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tin_ready]

# Equalized output
set_input_delay {*}$core_outside -max 16.0 [get_ports tout_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tout_ready]
set tone_outputs [get_ports {tout_valid tout_data[*] tout_tone[*] tout_pilot tout_sym_last tout_pkt_last}]
set_output_delay {*}$core_outside -max 16.0 $tone_outputs
set_output_delay {*}$core_outside -min 0.0 $tone_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out[*]}]

# Scan ports on the core clock, 40% of its period
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 16.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Scan chain 7 on the ring clock, 40% of its period
set_input_delay {*}$ring_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets reach every flop directly in scan mode, and the tester releases
# them well away from a shift edge, so only their release is bounded, to one
# core period of the functional mode.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The tester holds the shift clocks while it releases a reset, so no hold
# check applies.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The clocks are asynchronous and every crossing passes a two-stage
# synchronizer or a held word behind one, so each path is bounded to one
# core period to keep the word's skew below a sampling interval.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring-to-core crossings the same way, for the same reason.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, since the sampling edge
# can fall anywhere.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold on the ring-to-core crossings for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
