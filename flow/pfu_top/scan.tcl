# each flop becomes the scan flop of its drive, enabled by scan_en
proc swap_scan_flops {} {
  set enable [[$::block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    }
  }
  foreach entry $flops {
    lassign $entry inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $::block [[ord::get_db] findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped"
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# the net on a flop's output, made where the output was unused
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[string map {/ _ . _} [[$iterm getInst] getName]]_qn"]
    $iterm connect $net
  }
  return $net
}

# a synchroniser's second stage: the other flop of its pfu_sync instance, found by name because the
# synchronous reset puts a gate between the two stages
proc second_stage {first flops} {
  set prefix [string range [$first getName] 0 [expr {[string first first_stage [$first getName]] - 1}]]
  foreach inst $flops {
    set name [$inst getName]
    if {$inst ne $first && [string first $prefix $name] == 0 && [string first . [string range $name [string length $prefix] end]] < 0} {
      return $inst
    }
  }
  error "scan: no second stage beside [$first getName]"
}

# units in chain order: a synchroniser's first stage travels with its second stage, so no chain ends on
# a first stage and its output feeds no flop but the next stage
proc scan_units {flops} {
  set followers {}
  foreach inst $flops {
    if {[string match *first_stage* [$inst getName]]} {
      dict set followers [$inst getName] [second_stage $inst $flops]
    }
  }
  set trailing [lmap inst [dict values $followers] {$inst getName}]
  set units {}
  foreach inst $flops {
    if {[$inst getName] in $trailing} continue
    set unit [list $inst]
    if {[dict exists $followers [$inst getName]]} {
      lappend unit [dict get $followers [$inst getName]]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Each chain takes a strip of the column of equal count, from west to east, and runs up the strip's west
# half and down its east half, so that it starts and ends at the south end, next to the band that
# carries its ports
proc order_units {units count} {
  set by_x [lsort -integer -index 0 $units]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set flops {}
    foreach entry [concat $up $down] {
      lappend flops {*}[lindex $entry 2]
    }
    lappend chains $flops
  }
  return $chains
}

proc stitch_chain {flops index} {
  set scan_in [$::block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN]]
  }

  # the chain's output replaces the constant that the RTL drives on the port
  set scan_out [$::block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "scan: chain $index, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# three chains on core_clk (32 to 34) and one on mgmt_clk (35)
proc stitch_scan_chains {} {
  set domains {core_clk {} mgmt_clk {}}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
  }
  set index 32
  foreach {clock count} {core_clk 3 mgmt_clk 1} {
    foreach chain [order_units [scan_units [dict get $domains $clock]] $count] {
      stitch_chain $chain $index
      incr index
    }
  }
}
