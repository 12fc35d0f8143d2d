# vrf_slice, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Scan chains, 40% of the shift period
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# Scan enables
# Each clock's scan flops take their own enable, scan_en those on core_clk
# and the clock gates, scan_ring_en those on ring_clk, so that no enable
# path crosses between the clocks. Both are left free here, so that their
# paths into the SE pins are timed. The top gets them at 40% of the shift
# period and fans them out to the four slices, which took up to 1.2 ns more
# in a top placement after its tree, so the slice counts on 6 ns.
set_input_delay {*}$core_outside -max 6000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 6000 [get_ports scan_ring_en]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_ring_en]

# Functional ports keep their functional budgets
set writeback_ports [get_ports writeback_*]
set_input_delay {*}$core_outside -max 530 $writeback_ports
set_input_delay {*}$core_outside -min -40 $writeback_ports

set operand_ports [get_ports operand_*]
set_output_delay {*}$core_outside -max 470 $operand_ports
set_output_delay {*}$core_outside -min 0 $operand_ports

set grant_ports [get_ports {grant_* core_rst_n}]
set_input_delay {*}$core_outside -max 706 $grant_ports
set_input_delay {*}$core_outside -min 20 $grant_ports

set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_data]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_data]

# Clock crossing
# The collision bit still crosses into the ring node's synchronizer while the
# clocks shift. We keep the functional one-core-period bound on it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
