# skive_vrf, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tree is built: clocks are propagated from here on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The scan enables are held low in functional mode. The flow reads this file
# with SKIVE_FLOW set and leaves them free, so that placement and the repairs
# after the tree also see the shift paths into SI and fix their hold.
if {![info exists ::env(SKIVE_FLOW)]} {
  set_case_analysis 0 [get_ports {scan_en scan_ring_en}]
}

# Drivers and loads
# The block's timing views are written with ::skive_views set and leave
# the clock ports undriven, so that the model's arcs carry no driver delay.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::skive_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Dispatch and wakeup, south edge
set dispatch_inputs [get_ports {dispatch_valid* dispatch_src_* dispatch_egroup* dispatch_payload*}]
set_input_delay {*}$core_outside -max 530 $dispatch_inputs
set_input_delay {*}$core_outside -min 0 $dispatch_inputs
set_output_delay {*}$core_outside -max 530 [get_ports dispatch_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports dispatch_ready*]

set wakeup_ports [get_ports wakeup_*]
set_input_delay {*}$core_outside -max 590 $wakeup_ports
set_input_delay {*}$core_outside -min 0 $wakeup_ports

# Lane control, south edge
set lane_ports [get_ports lane_*]
set_output_delay {*}$core_outside -max 470 $lane_ports
set_output_delay {*}$core_outside -min 0 $lane_ports

# Operands and writebacks, north edge, straight to the slice pins
set writeback_ports [get_ports writeback_*]
set_input_delay {*}$core_outside -max 470 $writeback_ports
set_input_delay {*}$core_outside -min 0 $writeback_ports

set operand_ports [get_ports operand_*]
set_output_delay {*}$core_outside -max 470 $operand_ports
set_output_delay {*}$core_outside -min 0 $operand_ports

# Refill bus, west in and east out
set refill_inputs [get_ports refill_in_*]
set_input_delay {*}$core_outside -max 590 $refill_inputs
set_input_delay {*}$core_outside -min 0 $refill_inputs

set refill_outputs [get_ports refill_out_*]
set_output_delay {*}$core_outside -max 530 $refill_outputs
set_output_delay {*}$core_outside -min 0 $refill_outputs

# Configuration ring, west edge, 40% of the ring period
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports, chain 1 on ring_clk and the others on core_clk
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 470 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# Reset pins
# Both resets are asynchronous at the pins and go straight into their
# two-flop synchronizers. Each pin is referred to its own clock, and we bound
# the pin to the first stage to one core period so the synchronizer input
# settles within a cycle of either clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossing
# core_clk and ring_clk are asynchronous, but they are not put in clock
# groups, which would drop every check on the crossings. Ring to core, the
# update toggle enters a two-flop synchronizer, and the held configuration is
# loaded into the core-side copy and the applied configuration only at an
# edge where the synchronized toggle has changed. An update changes the held
# configuration at the ring edge at which it flips the toggle, and the
# toggle then takes at least two core edges to pass the synchronizer, so the
# held configuration is stable for at least one core period before it is
# sampled. The ring's own reset also enters a two-flop synchronizer on the
# core side, which loads the defaults into the core-side copy while it is
# seen. We therefore bound all three to one core period rather than cut them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan enables, static test inputs timed like their clock's scan ports
# scan_en reaches the core_clk flops and clock gates, scan_ring_en the
# ring_clk flops.
set_input_delay {*}$core_outside -max 470 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 [get_ports scan_ring_en]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_ring_en]

# In the flow only, where scan_en is left free: the tester holds scan_en for
# many cycles around each change, and sign-off times it in the shift mode
# with the 10 ns shift period, so here it gets eight core_clk cycles for
# setup instead of one.
if {[info exists ::env(SKIVE_FLOW)]} {
  set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 7 -from [get_ports scan_en] -to [get_clocks core_clk]
}
