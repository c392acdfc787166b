set stage_input $::env(PORT_BUILD)/groute.odb
set ::clock_tree_built 1
source $::env(PORT_FLOW)/setup.tcl

set reports $::env(PORT_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
# the router's count had fallen to 164 after 16 iterations when it rose to 1,555 at the next, on the
# earlier floorplan; the run stops at 40, and whatever is left stands in the report
detailed_route -output_drc $reports/droute_drc.rpt -output_maze $reports/droute_maze.log -verbose 1 \
  -droute_end_iter 40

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

check_placement -verbose
check_macros $block
check_supplies $block

# the database keeps the router's wires as they are; extraction comes after it is written
write_db $::env(PORT_BUILD)/droute.odb

extract_routed $reports/droute.spef
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/droute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/droute_electrical.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
