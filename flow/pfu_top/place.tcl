set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/pdn.odb
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl
source $::env(PROJECT_DIR)/flow/pfu_top/scan.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# cells stay in the centre column and the band under it; the partitions are placed by their abstracts
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# the band's strip opens to the repeaters that repair puts on the long wires
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

stitch_scan_chains

# a buffer at every switching port, so that the outside sees one known load and drive; those of the
# root ports stand in the strips along the south and north edges
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# a tie cell for every few loads, legalised into the nearest rows; run top-9 had one that drove 270
# pins with 2 ns of slew. Tied at the floorplan, the cells stood beside partition pins outside any row.
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
