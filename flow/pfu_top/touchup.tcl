set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/eco.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl

# Last repair of the routed top, by threshold swaps alone, as the partition's last stage does. The
# routed repair stage routes every signal wire again after its repair, and that moves slack by a few ps:
# on run top-23 setup read +13.2 ps after the repair and -2.1 ps after routing again, at the top's output
# scan_out[31] behind u_port3's scan_out[7], and sign-off read -1.9 ps on the same path. An LVT and an
# RVT cell of one function share their layout, so a swap between them needs no placement or routing: a
# setup miss gets LVT cells on its data path where hold has room, a hold miss RVT cells where setup has
# room. The slack is read on the routed repair stage's own extraction (extracting here would leave the
# wires' patches out of the database that this stage writes, as the partition's run port-17 found), at
# the corners that the flow times; the wires do not change, so it stays valid. The flow's constraints
# are read, with their 25 ps of extra setup at the partitions' clock pins.
set reports $build/reports
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_after.spef
}
read_constraints

source $::env(PROJECT_DIR)/flow/touchup_procs.tcl

# ps: what a miss must reach, and the room that the other check must keep at a swapped cell's pins
set target 1.0
set room 15.0

# flavours of the cells that a swap may change, and whether a report without pin lines stops the stage
set swap_flavours {L R}
set stop_on_unread_report 1

swap_rounds

check_placement -verbose
write_db $build/touchup.odb

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/touchup_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/touchup_hold.rpt
report_slacks
report_design_area
