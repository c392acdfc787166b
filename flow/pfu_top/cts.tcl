set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/placed.odb
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl
source $::env(PROJECT_DIR)/flow/pfu_top/clock.tcl

# sinks of the core clock by kind
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set sram_clock_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "pfu_port"} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
  } elseif {[$master isBlock]} {
    lappend sram_clock_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[dict size $partition_pins] != 4} {
  error "cts: [dict size $partition_pins] partition clock pins on core_clk, expected 4"
}
foreach iterm [concat [dict values $partition_pins] $sram_clock_pins $register_pins] {
  $iterm disconnect
}
puts "cts: [llength $register_pins] register and [llength $sram_clock_pins] SRAM clock pins, 4 partitions"

# The trunk runs along the band's strip: a root under the clock pin, a branch that splits west and
# east halfway between each pair of partitions, a driver under each partition's clock pin, and the
# column's tap beside the root, from which the tree builder grows the column's register tree.
# Its buffers are placed here and legalised with the tree.
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] < [[$block getCoreArea] xMin] + [um 1]} {
    lappend strip_rows [[$row getBBox] yMin]
  }
}
set strip_rows [lsort -integer -unique $strip_rows]
set trunk_y [lindex $strip_rows [expr {[llength $strip_rows] / 2}]]
set root_x [[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] xMin]

# the trunk's nets are named apart from its buffers: a SPEF reader takes a node of a net named as an
# instance for a pin of that instance and drops the net's wires
proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set trunk_master BUFx16f_ASAP7_75t_L
set driver_master BUFx24_ASAP7_75t_L
set root_net [trunk_net core_clk_root]
set ports_net [trunk_net core_clk_ports]
set column_net [trunk_net core_clk_column]
trunk_buffer clk_trunk_root $trunk_master $root_x $trunk_y $clock_net $root_net
trunk_buffer clk_trunk_ports $trunk_master [expr {$root_x - [um 3]}] $trunk_y $root_net $ports_net
set column_buffer [trunk_buffer clk_trunk_column $trunk_master [expr {$root_x + [um 3]}] $trunk_y $root_net $column_net]

set pin_x {}
dict for {name iterm} $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict set pin_x $name $x
}
foreach {side west east} {west u_port0 u_port1 east u_port2 u_port3} {
  set split_x [expr {([dict get $pin_x $west] + [dict get $pin_x $east]) / 2}]
  set side_net [trunk_net core_clk_$side]
  trunk_buffer clk_trunk_$side $trunk_master $split_x $trunk_y $ports_net $side_net
  foreach name [list $west $east] {
    set port_net [trunk_net core_clk_${name}]
    trunk_buffer clk_trunk_$name $driver_master [dict get $pin_x $name] $trunk_y $side_net $port_net
    [dict get $partition_pins $name] connect $port_net
  }
}
foreach iterm $register_pins {
  $iterm connect $column_net
}
global_connect

# the column's register tree and the management clock's; the SRAMs join the column's leaves below
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
clock_tree_synthesis -clk_nets [list [$column_net getName] [$mgmt_net getName]] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load
repair_clock_nets

# leaves of the column's tree: nets reached from the tap through buffers alone that clock flops
set leaves {}
set nets [list $column_net]
while {[llength $nets]} {
  set next_nets {}
  foreach net $nets {
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master_name]} {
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
  error "cts: no leaf of the column's tree found"
}

# Each SRAM clock pin (25 fF, fifty flops' load) gets a buffer of its own beside it, driven from the net
# above the nearest leaf, so that it arrives with that leaf's flops, as in the partition. Hung on the
# leaf net itself, as in run top-13, the leaf that also clocked u_reg_core.fault_count reached 61.4 ps
# of clock slew at TT in sign-off, where 60 is allowed
# The second-level tag macro launches the compare: from its read data through the 30-bit key compare
# to the walker's start and the valid flops it was the worst setup path of the top's placement once the
# valid bits left that path (-0.9 ps with ideal clocks, 240 ps of it the macro's read), while its own
# inputs come straight from the issue stage's registers. Its buffer is therefore driven from the tree
# two levels of buffers above the nearest leaf, so that it reads earlier; the report below gives its
# arrival against the registers'
set ::early_sram_clocks {u_l2_cache.u_tags.u_macro 2}
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
  set name [[$iterm getInst] getName]
  if {[dict exists $::early_sram_clocks $name]} {
    for {set level 0} {$level < [dict get $::early_sram_clocks $name]} {incr level} {
      set above "NULL"
      foreach driver [$parent getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set above [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$above eq "NULL"} {
        error "cts: no buffer drives [$parent getName], $level levels above the leaf of $name"
      }
      set parent $above
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "cts_sram_buffer_$index"]
  set output [odb::dbNet_create $block "cts_sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {int($pin_x) - [um 2]}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer from [$parent getName]"
  incr index
}
global_connect

detailed_placement -max_displacement {60 80}

# Balance: the partitions' registers, at their clock pin plus the mean insertion delay written with
# the views, against the top's registers that face them, at both corners. The delay buffers are the
# partition tree's own BUFx12, so that they scale between the corners as that tree does (a BUFx2 chain
# gave 19 ps at slow and 10 at fast and could not balance both). They go in ahead of the column's tap,
# or ahead of the partitions' branch, while the larger offset of the two corners falls.
set latencies [view_latencies $port_views]
puts [format "cts: partition insertion delay from the views %.1f ps at slow, %.1f ps at fast" \
  [dict get $latencies slow] [dict get $latencies fast]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc offset_text {offsets} {
  return [format "slow %.1f ps, fast %.1f ps" [dict get $offsets slow] [dict get $offsets fast]]
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

set delay_master BUFx12_ASAP7_75t_L
set offsets [balance_offsets $latencies]
puts "cts: top registers early by [offset_text $offsets] before balancing"
if {[worst_offset $offsets] > 400.0} {
  error "cts: an offset of more than 400 ps is no matter for a delay chain; check the partition's view"
}
set delays 0
while {$delays < 40} {
  set values [dict values $offsets]
  if {[tcl::mathop::+ {*}$values] > 0} {
    set target $column_buffer
  } else {
    set target [$block findInst clk_trunk_ports]
  }
  set input [$target findITerm A]
  set net [$input getNet]
  set delay_net [trunk_net core_clk_delay_$delays]
  lassign [$target getLocation] x y
  set delay [trunk_buffer clk_trunk_delay_$delays $delay_master $x [expr {$y + [um 0.27]}] $net $delay_net]
  $input disconnect
  $input connect $delay_net
  estimate_parasitics -placement
  set new_offsets [balance_offsets $latencies]
  if {[worst_offset $new_offsets] >= [worst_offset $offsets]} {
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    break
  }
  set offsets $new_offsets
  incr delays
}
detailed_placement -max_displacement {60 80}
estimate_parasitics -placement
set offsets [balance_offsets $latencies]
puts "cts: $delays delay buffers, top registers early by [offset_text $offsets] after balancing"
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# budgets now count from the tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The placer's long-wire repair left a BUFx24 at mid column driving the 260 um to scan_out[34]'s pin,
# with 714 ps of slew at the port, which has no slew limit of its own. Wires of the band and the
# column are cut at 80 um, so that the strip takes their repeaters. A repeater put down in a channel
# finds its row up to 60 um away, beyond the legaliser's default reach of 27 um.
# Setup at the slow corner, hold at both
repair_design -max_wire_length 80
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {60 80}
optimize_mirroring

check_placement -verbose
global_connect

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -corner slow -path_delay max -from [get_pins u_l2_cache.u_tags.u_macro/clk] -format full_clock_expanded > $reports/cts_tag_macro.rpt
sta::redirect_file_begin $reports/cts_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end
report_slacks
report_design_area

write_db $build/cts.odb
