# clock arrivals of the trunk, the partitions and the top's registers that face them

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# registers reached from a partition's signal pins through logic alone, forward from its outputs and
# backward from its inputs
proc facing_registers {partition} {
  set found {}
  set seen {}
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {$pin eq "core_clk" || [string match scan_* $pin]} continue
    set forward [$iterm isOutputSignal]
    set nets [list [$iterm getNet]]
    set depth 0
    while {[llength $nets] && $depth < 40} {
      set next_nets {}
      foreach net $nets {
        if {[dict exists $seen $forward,[$net getName]]} continue
        dict set seen $forward,[$net getName] 1
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $partition || [[$inst getMaster] isBlock]} continue
          if {$forward != [$other isInputSignal]} continue
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach next [$inst getITerms] {
            if {[$next getNet] eq "NULL" || [[$next getMTerm] getSigType] in {POWER GROUND}} continue
            if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
              lappend next_nets [$next getNet]
            }
          }
        }
      }
      set nets $next_nets
      incr depth
    }
  }
  return [dict values $found]
}

# arrival of the rising clock at a pin at each corner in ps, midway between early and late, by the
# helper of the SDC's budget library
proc clock_arrivals {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no pin $pin_name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk]} {
    error "clock: core_clk does not reach $pin_name"
  }
  return [dict map {corner seconds} [dict get $found core_clk] {expr {$seconds * 1e12}}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# for each partition and corner: its clock pin's arrival, its registers' (pin plus the view's insertion
# delay at that corner), and the mean, lowest and highest arrival of the top's registers that face it,
# with their count; latencies is a dict by corner
proc partition_balance {partitions latencies} {
  sta::worst_slack -max
  set result {}
  foreach partition $partitions {
    set name [$partition getName]
    set pin_arrivals [clock_arrivals $name/core_clk]
    set facing [dict create]
    set registers [facing_registers $partition]
    if {![llength $registers]} {
      error "clock: no top register faces $name"
    }
    foreach inst $registers {
      dict for {corner arrival} [clock_arrivals [$inst getName]/CLK] {
        dict lappend facing $corner $arrival
      }
    }
    dict for {corner latency} $latencies {
      set arrivals [dict get $facing $corner]
      set pin_arrival [dict get $pin_arrivals $corner]
      dict set result $name $corner [list $pin_arrival [expr {$pin_arrival + $latency}] [mean $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
  }
  return $result
}

# the partitions' registers less the top's that face them, mean over the partitions, by corner
proc balance_offsets {latencies} {
  set offsets {}
  dict for {name corners} [partition_balance [instances_of pfu_port] $latencies] {
    dict for {corner figures} $corners {
      lassign $figures pin_arrival register_arrival facing_mean
      set sum [expr {[dict exists $offsets $corner] ? [dict get $offsets $corner] : 0.0}]
      dict set offsets $corner [expr {$sum + ($register_arrival - $facing_mean) / 4.0}]
    }
  }
  return $offsets
}

# the partition's mean register arrival from its clock pin at each corner, written with its views
proc view_latencies {views} {
  set latencies {}
  foreach corner {slow fast} {
    set file [open $views/pfu_port_$corner.latency]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value] || $value <= 0} {
      error "clock: no insertion delay in $views/pfu_port_$corner.latency"
    }
    dict set latencies $corner $value
  }
  return $latencies
}
