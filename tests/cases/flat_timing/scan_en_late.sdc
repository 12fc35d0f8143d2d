# Scan enables too late for the flat timing check's fault case (ps)

# 9.9 ns of the 10 ns shift period, against the 4 ns that the shift SDC
# gives, so no path from either enable can meet setup in the shift mode. The
# functional mode holds both at 0 and does not time them.
set_input_delay {*}$core_outside -max 9900 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 9900 [get_ports scan_ring_en]
