# in a chain's first partition, scan_in comes from the top's scan_in port 2500 ps after this clock's edge, and the
# top's wires take 500 ps more. in the second partition it comes from the top's negative-level latch, which opens
# 1250 ps after this clock's edge, so the first case is the tighter one.
set_input_delay {*}$outside -max 3000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]

# a phase 3 partition drives the top's scan_clk0 registers through the positive-level latch, and they capture 1250 ps
# after this clock's edge. the partition keeps 500 ps of that, which leaves 750 ps for the top's wires, the latch and
# setup. a phase 0 or 2 partition has 2500 ps until its negative-level latch opens, and the next phase captures 3750 ps
# after that, so that case is looser.
set_output_delay {*}$outside -max 4500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
