set stage_input $::env(PORT_BUILD)/placed.odb
source $::env(PORT_FLOW)/setup.tcl
source $::env(PORT_FLOW)/scan.tcl

# The tree builder puts the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins leave the root net here and join the register tree's leaves once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the root net"

# with both corners loaded the tree builder finds no master for its dummy loads (CTS-0118); built
# with the slow corner alone and dummy loads, the tree came out no better balanced. Leaf clusters of
# at most 12 sinks within 30 um took the latest register from 367 to 346 ps at SS on run port-10's
# placement, and the hold buffers after the repair below from 2,353 to 2,019, for 708 clock buffers
# instead of 701
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 -dont_use_dummy_load
repair_clock_nets

# leaves of the ungated tree: nets reached from the root through buffers alone that clock flops
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set next_nets {}
  foreach net $nets {
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master_name]} {
        set clocks_flops 1
      } elseif {[string match BUF* $master_name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next_nets $output
        }
      }
    }
    if {$clocks_flops} {
      lappend leaves $net
    }
  }
  set nets $next_nets
}
if {![llength $leaves]} {
  error "cts: no leaf of the register tree found"
}

# each SRAM clock pin (25 fF, fifty flops' load) gets a buffer of its own beside it, driven from the net
# above the nearest leaf, so that it arrives with that leaf's flops. Hung on a leaf net directly, three
# leaves reached 93 ps of clock slew at TT, where sign-off allows 60.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "cts_sram_buffer_$index"]
  set output [odb::dbNet_create $block "cts_sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {int($pin_x) - 2000}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer from [$parent getName]"
  incr index
}
global_connect
detailed_placement

# the chains were stitched by location before the tree; regrouped by leaf, fewer shifts cross
# between differently clocked flops, which is where the hold repair spends its buffers
scan_restitch $block $scan_chains
detailed_placement

# budgets now count from the tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_constraints $sdc_file
check_constraints $block
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring

check_placement -verbose
check_macros $block
global_connect
check_supplies $block
check_constraints $block

estimate_parasitics -placement
set reports $::env(PORT_BUILD)/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
sta::redirect_file_begin $reports/cts_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(PORT_BUILD)/cts.odb
