# Trial constraints for runs/scan_enable_timing.rst, not used by the flow: constraints/func.sdc between
# ead0310 and 1b2dabb, with the mean core clock arrival added back into the bound on scan_en into the
# ring domain.
# CLOCKS
create_clock -name core_clk -period 904 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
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
# Test mode is off, so the reset bypass is no functional path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en stays free: it is timed here against its 452 ps inside budget to
# every scan flop and clock gate (specification, Clocks and modes).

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

set sample_inputs [get_ports {txs_payload[*] txs_carrier[*] txs_valid}]
set sample_outputs [get_ports {txs_ready rxs_payload[*] rxs_carrier[*] rxs_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $sample_inputs
set_load 4.0 $sample_outputs

set lane_inputs [get_ports {rxl*_data[*] rxl*_k[*] rxl*_valid}]
set lane_outputs [get_ports {txl*_data[*] txl*_k[*] txl*_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $lane_inputs
set_load 8.0 $lane_outputs

set ring_inputs [get_ports {ring_rst_n ring_si ring_shift ring_update ring_capture}]
set ring_outputs [get_ports ring_so]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ring_inputs
set_load 4.0 $ring_outputs

# Scan chains 13 to 15 serve the ring domain, the others the core.
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set ring_scan_inputs [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[13] scan_out[14] scan_out[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $test_inputs $ring_scan_inputs]
set_load 4.0 [concat $test_outputs $ring_scan_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# sample buses
set_input_delay {*}$core_outside -max 362 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 362 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# lane ports
set_input_delay {*}$core_outside -max 407 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 407 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# ring ports
set_input_delay {*}$ring_outside -max 10000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 10000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# reset and test
set_input_delay {*}$core_outside -max 452 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 452 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$ring_outside -max 452 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 452 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# SCAN ENABLE INTO THE RING DOMAIN
# The mean clock arrival at the core registers, 0 before the tree. Sign-off
# and the views read one corner a session; the flow loads SS and FF together
# and takes SS's mean, where setup binds.
if {[catch {mean_clock_arrival core_clk} core_mean]} {
  set core_mean [mean_clock_arrival core_clk ss]
}
# scan_en also reaches the ring domain's scan flops and clock gates. Its
# budget counts from the core clock, whose edges have no fixed relation to
# the ring clock's, so there it is bounded like a crossing, with the same
# 452 ps inside budget: 452 ps outside plus the path within a core period.
# The input delay counts from its reference register's clock arrival, which
# -ignore_clock_latency keeps, so the bound adds the mean arrival back.
set_max_delay [expr {904 + $core_mean}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
# No edge relation across the clocks, so the hold check is against the ring clock's own delay below.
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The hold check into the ring domain counts from the ring clock, as for scan_in[15:13].
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
# That ring-referenced hold delay has no edge relation to the core clock's registers.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# CROSSINGS
# The update and capture requests are single levels into two-flop
# synchronizers. The bound keeps the wire to the first stage within a core
# period, so the synchronizer keeps its full resolution time.
set_max_delay 904 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {u_config/u_update_req_sync/stage1* u_config/u_capture_req_sync/stage1*}]
# The levels change once per handshake phase and no edge of one clock has a fixed relation to the other.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_config/u_update_req_sync/stage1* u_config/u_capture_req_sync/stage1*}]

# The update and capture answers and the core-reset flag enter the ring
# domain through two-flop synchronizers, bounded like the requests.
set_max_delay 904 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_ring/u_update_ack_sync/stage1* u_ring/u_capture_ack_sync/stage1* u_ring/u_core_reset_sync/stage1*}]
# Levels again, with no edge relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_ring/u_update_ack_sync/stage1* u_ring/u_capture_ack_sync/stage1* u_ring/u_core_reset_sync/stage1*}]

# The configuration copy reads the staged chain, which stopped shifting at
# least one ring period before the request left. Half a ring period keeps
# the copy well inside that window.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_ring/staged_config*] -to [get_clocks core_clk]
# The chain holds for a ring period after the request, and the core copies within five core cycles of seeing it.
set_false_path -hold -from [get_cells u_ring/staged_config*] -to [get_clocks core_clk]

# The status load takes the snapshot registers, which change only at a
# capture copy, two ring cycles before the answer reaches the ring side.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_ring/status_chain*]
# The snapshot holds until the next capture, which the handshake keeps from starting before the load.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring/status_chain*]
