# vrf_slice, functional mode (ps, fF)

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
# At the top the clock pins are driven by the trunk buffers. The timing
# views are written with ::skive_views set and leave the clock ports
# undriven, because a BUFx2 there added 87 ps at SS to the slice's clock
# latency in the views, which flat timing does not see.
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

# The bank macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# North edge
# The top's writeback ports feed these pins through its own input buffers,
# and the top's clock reaches its reference register and the slice on split
# branches, so OCV acts on both. The slice therefore keeps 60 ps of the top's
# 470 ps budget for setup and 40 ps for hold. At 470 ps and 0 ps the routed
# slice left the top 98 ps short at the writeback pins.
set writeback_ports [get_ports writeback_*]
set_input_delay {*}$core_outside -max 530 $writeback_ports
set_input_delay {*}$core_outside -min -40 $writeback_ports

set operand_ports [get_ports operand_*]
set_output_delay {*}$core_outside -max 470 $operand_ports
set_output_delay {*}$core_outside -min 0 $operand_ports

# South edge, grants and the distributed core reset
# The top's grant registers drive these pins over up to 350 um of buffered
# wire to the farthest slice. The top gets 60% of the cycle (706 ps) and the
# slice the remaining 470 ps for its input buffer and grant input register.
# For hold, the pins change no earlier than a register's clock-to-output at
# FF (22 ps for the fastest scan flop, less the 5% early derate), so the
# slice counts on 20 ps. The top's own hold repair holds that side.
set grant_ports [get_ports {grant_* core_rst_n}]
set_input_delay {*}$core_outside -max 706 $grant_ports
set_input_delay {*}$core_outside -min 20 $grant_ports

# Ring ports and the distributed ring reset, 40% of the ring period
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_data]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_data]

# Scan ports, chain 0 on core_clk and chain 1 on ring_clk
set_input_delay {*}$core_outside -max 470 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# Clock crossing
# core_clk and ring_clk are asynchronous, but they are not put in clock
# groups, which would drop every check on the crossing. The only crossing is
# the collision bit into its two-flop synchronizer in the ring node. We bound
# it to one core period, so that the wire never eats into the synchronizer's
# settling time.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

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
