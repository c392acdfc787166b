set stage_input $::env(PORT_BUILD)/cts.odb
set ::clock_tree_built 1
source $::env(PORT_FLOW)/setup.tcl

# M2 to M6; M7 and above belong to the top. The platform keeps 25% of every layer back, which left
# an overflow of 89 along the south edge under the header pins and the replay queue's read data, with
# M4 and M6 a sixth used, so the upper layers keep back 15%
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15

set reports $::env(PORT_BUILD)/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair against global-route parasitics, then route again from scratch: the hold buffers move too
# many cells for an incremental route, which ran for over ten minutes without ending. Margins of 20 ps
# of setup and 10 ps of hold here added buffers enough to leave the south edge overflowing. What the
# new routes move is left to the detailed route's extraction and the ECO stage after it.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_repaired.rpt -verbose

check_placement -verbose
check_macros $block
global_connect
check_supplies $block
check_constraints $block

estimate_parasitics -global_routing
report_clock_skew > $reports/groute_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
sta::redirect_file_begin $reports/groute_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(PORT_BUILD)/groute.odb
