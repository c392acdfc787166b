# bad case for scripts/flat_timing.py --extra-sdc: 2 pF on the top's net into u_port2/inv_valid, more than
# any ASAP7 cell's max_capacitance, so the partition's cells behind that pin see a slew far over their
# limit and the run must fail naming them
set_load 2000 [get_nets -of_objects [get_pins u_port2/inv_valid]]
