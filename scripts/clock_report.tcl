# in ps at the slow corner; a partition's registers count from its clock pin plus its view's insertion delay
set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage $::env(CLOCK_STAGE)
set stage_input $build/$stage.odb
if {![file exists $stage_input]} {
  error "clock_report: no database $stage_input"
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl
source $::env(PROJECT_DIR)/flow/pfu_top/clock.tcl

if {$stage in {droute final}} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/reports/clock_$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/clock_$stage.spef
  }
} else {
  estimate_parasitics -placement
}

if {[$block findInst clk_trunk_root] eq "NULL"} {
  error "clock_report: $stage_input has no clock trunk"
}

proc checked_arrivals {pin_name} {
  set arrivals [clock_arrivals $pin_name]
  foreach corner {slow fast} {
    if {![dict exists $arrivals $corner] || ![string is double -strict [dict get $arrivals $corner]]} {
      error "clock_report: no $corner arrival at $pin_name"
    }
  }
  return $arrivals
}

# count, then lowest, mean, highest and spread at each corner
proc summary {pins} {
  set line [format "%5d" [llength $pins]]
  set by_corner {}
  foreach pin $pins {
    dict for {corner arrival} [checked_arrivals $pin] {
      dict lappend by_corner $corner $arrival
    }
  }
  foreach corner {slow fast} {
    set values [dict get $by_corner $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    append line [format " %7.1f %7.1f %7.1f %6.1f" $low [mean $values] $high [expr {$high - $low}]]
  }
  return $line
}

# buffers by level from the port: the trunk down to the column's tap and the partitions' branch, then
# each of those two apart, with the sinks that they drive
set levels {}
set sinks {registers {} partitions {} srams {}}
set nets [list [list [[$block findBTerm core_clk] getNet] trunk 0]]
while {[llength $nets]} {
  set next_nets {}
  foreach entry $nets {
    lassign $entry net branch depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "pfu_port"} {
        dict lappend sinks partitions $inst
      } elseif {[$master isBlock]} {
        dict lappend sinks srams [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[is_register $inst]} {
        dict lappend sinks registers [$inst getName]/CLK
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set level [expr {$depth + 1}]
        dict lappend levels "$branch, level $level" [$inst getName]/Y
        set next_branch $branch
        set next_depth $level
        if {[dict exists {clk_trunk_column 1 clk_trunk_ports 1} [$inst getName]]} {
          set next_branch [dict get {clk_trunk_column "column tree" clk_trunk_ports "partition branch"} [$inst getName]]
          set next_depth 0
        }
        lappend next_nets [list [[$inst findITerm Y] getNet] $next_branch $next_depth]
      } else {
        error "clock_report: [$inst getName] ([$master getName]) on the clock"
      }
    }
  }
  set nets $next_nets
}
foreach kind {registers partitions} {
  if {![llength [dict get $sinks $kind]]} {
    error "clock_report: the core clock reaches no $kind"
  }
}

set latencies [view_latencies $port_views]
sta::worst_slack -max
set report [open $build/reports/clock_$stage.rpt w]
puts $report "core_clk at $stage: rising arrival in ps, midway between early and late, at each corner"
puts $report ""
puts $report [format "%-28s %5s %31s %31s" "" "" "slow" "fast"]
puts $report [format "%-28s %5s %7s %7s %7s %6s %7s %7s %7s %6s" level count min mean max skew min mean max skew]
dict for {level outputs} $levels {
  puts $report [format "%-28s %s" $level [summary $outputs]]
}
puts $report [format "%-28s %s" "top registers" [summary [dict get $sinks registers]]]
if {[llength [dict get $sinks srams]]} {
  puts $report [format "%-28s %s" "top SRAM clock pins" [summary [dict get $sinks srams]]]
}
puts $report [format "%-28s %s" "partition clock pins" [summary [lmap inst [dict get $sinks partitions] {string cat [$inst getName]/core_clk}]]]
puts $report ""
puts $report [format "partition insertion delay from the views: %.1f ps at slow, %.1f ps at fast" \
  [dict get $latencies slow] [dict get $latencies fast]]
puts $report ""
puts $report [format "%-10s %-6s %10s %10s %7s %8s %8s %8s %8s" partition corner "clock pin" registers facing mean min max "top late"]
dict for {name corners} [partition_balance [dict get $sinks partitions] $latencies] {
  dict for {corner figures} $corners {
    lassign $figures pin_arrival register_arrival facing_mean facing_min facing_max count
    puts $report [format "%-10s %-6s %10.1f %10.1f %7d %8.1f %8.1f %8.1f %8.1f" $name $corner $pin_arrival \
      $register_arrival $count $facing_mean $facing_min $facing_max [expr {$facing_mean - $register_arrival}]]
  }
}
puts $report ""
puts $report "registers: the clock pin plus the view's insertion delay; facing: the top's registers reached from the"
puts $report "partition's signal pins through logic alone, their count and arrivals; top late: facing mean less registers"
close $report
