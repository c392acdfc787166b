set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/cts.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl

# the platform's 25% reserve on every layer; the top routes M2 to M7, M8 and M9 carry power
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $build/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The partitions' scan inputs sit at their north end, beyond the reach of any row: in run top-8 hold
# repair put buffers on those wires, which the legaliser moved up to 200 um, and setup at
# u_port0/scan_in[7] fell to -178 ps. Those wires, from the port through the repeaters that the tree's
# stage gave them, are left as they are
foreach partition [instances_of pfu_port] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
    while {$net ne "NULL"} {
      set_dont_touch [sta::find_net [$net getName]]
      set next "NULL"
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
  }
}

# repair against global-route parasitics, route again from scratch, then a second, small repair on
# the new routes with an incremental route, as in the partition. With 5 ps of hold margin here, run
# top-12's routed SRAM chip enables read 0.8 ps short at FF in sign-off, so the margin is 10 ps. Setup
# fell by 10 ps from here to the final database on run top-13 (-20.6 to -30.5 ps); with a 10 ps margin,
# run top-15 left one endpoint short here (-16.0 ps) and 884 after detailed routing (worst -22.4 ps),
# so the margin is 20 ps. Both add the reference register's offset at their corner (reference_offsets
# in setup.tcl). Hold keeps at least 16 ps, 10 ps and the largest offset seen at FF (5.8 ps, run top-31):
# on runs top-30 and top-32 the offset was 0 and this repair placed about 450 hold buffers, against 2,124
# on top-31, so the top's area followed the machine that built it
set offsets [reference_offsets core_clk]
set setup_margin [expr {20.0 + [dict get $offsets slow]}]
set hold_margin [expr {max(16.0, 10.0 + [dict get $offsets fast])}]
puts [format "groute: setup margin %.1f ps, hold margin %.1f ps" $setup_margin $hold_margin]
# Slew is repaired here to 80% of Liberty's limit: on runs top-16 and top-17, nets of 33 to 73 loads that
# met the limit at global route went 5 to 19% over it once routed (up to 381 ps against 320), after the
# last stage at which the resizer may buffer
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {60 80}
optimize_mirroring
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_repaired.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {60 80}
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_skew > $reports/groute_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
sta::redirect_file_begin $reports/groute_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_slacks
report_design_area

write_db $build/groute.odb

# band demand: horizontal guides that cross the vertical line through each partition's centre, below
# the partitions, on M4 and M6
set ports [instances_of pfu_port]
set band_top [lindex [[lindex $ports 0] getLocation] 1]
foreach inst $ports {
  set box [$inst getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2}]
  set crossing {M4 0 M6 0}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M4 M6}} continue
      set g [$guide getBox]
      if {[$g xMin] < $cut && [$g xMax] > $cut && [$g yMin] < $band_top} {
        dict set seen $layer 1
      }
    }
    foreach layer [dict keys $seen] {
      dict incr crossing $layer
    }
  }
  puts "band under [$inst getName]: nets crossing its centre on M4 [dict get $crossing M4], on M6 [dict get $crossing M6]"
}

# where each unit of the column landed: the mean location of its cells
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^([a-z0-9_]+)} [$inst getName] -> unit]} continue
  if {![string match u_* $unit] && ![string match g_* $unit]} continue
  lassign [$inst getLocation] x y
  dict lappend units $unit [list $x $y]
}
dict for {unit points} $units {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  puts [format "unit %-16s %5d cells, centre %.1f %.1f um" $unit $count \
    [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# congestion map, drawn from the routing guides with the macro outlines
set guides [open $build/groute_guides.txt w]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "[[$guide getLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
close $guides
set outlines [open $build/groute_outlines.txt w]
set die [$block getDieArea]
puts $outlines "0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] getName] eq "pfu_port" ? "partition" : "macro"}]
    puts $outlines "$kind [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]"
  }
}
close $outlines
puts [exec python3 $::env(PROJECT_DIR)/flow/pfu_top/congestion_map.py $build/groute_guides.txt $build/groute_outlines.txt $build/congestion.png]

