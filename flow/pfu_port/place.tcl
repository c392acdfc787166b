set stage_input $::env(PORT_BUILD)/pdn.odb
source $::env(PORT_FLOW)/setup.tcl
source $::env(PORT_FLOW)/scan.tcl
check_macros $block
check_supplies $block

# the placed cells cover about 40% of the rows outside the macros; a target near that spreads them
# evenly, where 0.60 left them packed in the south-west and the corners beside the queue crowded
global_placement -density 0.55 -routability_driven -timing_driven

# chains follow the placed flops
scan_stitch $block $scan_chains

# a buffer at every switching port, scan ports included, so the top sees one known load and drive
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# electrical repair, then setup at the slow corner with placement wire estimates
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring

# gates on the placed block: legal cells and macros, every supply pin on the grid, and the
# constraints again now that the scan chains and port buffers are in
check_placement -verbose
check_macros $block
global_connect
check_supplies $block
check_constraints $block

estimate_parasitics -placement
set reports $::env(PORT_BUILD)/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
sta::redirect_file_begin $reports/place_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $::env(PORT_BUILD)/placed.odb
write_def $::env(PORT_BUILD)/placed.def
