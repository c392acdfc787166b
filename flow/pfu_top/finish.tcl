set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/touchup.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl

# plain filler cells of each threshold flavour, which the filler placer matches to the neighbouring
# cells' implant
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect

# A SPEF reader takes a node of a net named as an instance for a pin of that instance and drops the
# net's wires (run top-9's trunk nets were named as their buffers), so such nets are renamed
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "finish: net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

check_placement -verbose

set reports $build/reports
file mkdir $reports
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# the platform has one set of extraction rules, so one SPEF serves both corners
write_spef $build/final.spef

# extract_parasitics alone left the wires of every net out of the timing in a session with two
# corners (clk_trunk_root at 2.8 fF of pins, -49.6 ps where the SPEF gives -148.6), so the SPEF is
# read back for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
sta::redirect_file_begin $reports/final_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_slacks
report_design_area
