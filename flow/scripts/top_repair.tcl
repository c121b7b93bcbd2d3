# Placement repair

# Repeat the long wires between the bands at 100 um. Left to the stock repair, wires of
# 300 to 600 um get a few small buffers 200 um apart, each costing 150 ps of wire.
repair_design -max_wire_length 100

# Repair setup on the placement, so that the regions' registers are judged with their wires.
# Aim 30 ps past zero, since the routes along the bands come out longer than their estimate.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -skip_buffer_removal -verbose
report_worst_slack -max

# Buffer again any input whose buffer the repair took into a rebuilt cone of
# logic, since every port must meet logic through a buffer. Inputs only: on
# outputs the command adds a second buffer to every port.
buffer_ports -inputs
