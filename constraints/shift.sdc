# CLOCKS
create_clock -name core_clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The specification's clock-path transition limit (Clock tree section).
set_max_transition -clock_path 60 [get_clocks core_clk]
set_max_transition -clock_path 60 [get_clocks ring_clk]

# Re-sourced once the tree is built, the clocks must stay propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes both resets straight from their ports.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, so no path starts
# at a reset port in this mode.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 2.0 [get_ports {clk ring_clk}]

# Scan chains 13 to 15 serve the ring domain, the others the core.
set core_inputs [get_ports {txs_payload[*] txs_carrier[*] txs_valid rxl*_data[*] rxl*_k[*] rxl*_valid rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_outputs [get_ports {txs_ready rxs_payload[*] rxs_carrier[*] rxs_valid txl*_data[*] txl*_k[*] txl*_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set ring_inputs [get_ports {ring_rst_n ring_si ring_shift ring_update ring_capture scan_in[13] scan_in[14] scan_in[15]}]
set ring_outputs [get_ports {ring_so scan_out[13] scan_out[14] scan_out[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $core_inputs $ring_inputs]
set_load 4.0 [concat $core_outputs $ring_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# The functional crossings stay bounded in shift, where both clocks run at
# one period but are still driven from separate pins. Each bound and its
# reason are those of the functional mode.
set_max_delay 904 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_config/u_update_req_sync/stage1* u_config/u_capture_req_sync/stage1*}]
# Levels into synchronizers, with no fixed edge relation across the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_config/u_update_req_sync/stage1* u_config/u_capture_req_sync/stage1*}]

# Answers and the core-reset flag into the ring domain.
set_max_delay 904 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_ring/u_update_ack_sync/stage1* u_ring/u_capture_ack_sync/stage1* u_ring/u_core_reset_sync/stage1*}]
# Levels into synchronizers, with no fixed edge relation across the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_ring/u_update_ack_sync/stage1* u_ring/u_capture_ack_sync/stage1* u_ring/u_core_reset_sync/stage1*}]

# Configuration copy from the staged chain.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_ring/staged_config*] -to [get_clocks core_clk]
# The chain holds for a ring period after the request.
set_false_path -hold -from [get_cells u_ring/staged_config*] -to [get_clocks core_clk]

# Status load from the snapshot registers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ring/status_chain*]
# The snapshot holds until the next capture.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring/status_chain*]
