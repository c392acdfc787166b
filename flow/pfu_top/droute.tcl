set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/groute.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl

set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/droute_drc.rpt -output_maze $reports/droute_maze.log -verbose 1

# every signal net with a driver and a load has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "droute: [$net getName] has no wires"
    }
  }
}
if {$unrouted} {
  error "droute: $unrouted nets unrouted"
}

set markers 0
if {[file exists $reports/droute_drc.rpt]} {
  set file [open $reports/droute_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "droute: $markers router violations"

# the platform's LEF has no antenna rules, so this finds nothing by construction; it runs so that a
# rule deck that has them shows its violations here
check_antennas -report_file $reports/droute_antennas.rpt

check_placement -verbose
global_connect

# the database keeps the router's wires as they are; extraction comes after it is written
write_db $build/droute.odb

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/droute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/droute.spef
}
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/droute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_electrical.rpt
report_slacks
report_design_area
