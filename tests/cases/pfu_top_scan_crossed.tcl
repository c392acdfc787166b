# bad input for scripts/scan_shift.py at the top: the second partition's first two scan inputs are
# exchanged, so top chains 8 and 9 each carry the other's pattern
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set port [$block findInst u_port1]
set first [$port findITerm "scan_in\[0\]"]
set second [$port findITerm "scan_in\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_verilog $::env(CASE_NETLIST)
