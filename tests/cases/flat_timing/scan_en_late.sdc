# scan_en too late for the flat timing check's fault case (ps)

# 9.9 ns of the 10 ns shift period, against the 470 ps that the shift SDC
# gives, so no path from scan_en can meet setup in the shift mode. The
# functional mode holds scan_en at 0 and does not time it.
set_input_delay {*}$core_outside -max 9900 [get_ports scan_en]
