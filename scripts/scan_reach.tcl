# proof for the functional-mode false path from the scan_in ports, in OpenSTA. flow/scan.mk names the
# inputs in SCAN_REACH_* variables. SCAN_REACH_BLOCK names a hardened partition whose scan_in pins end a
# walk, since the partition's own run proves what lies behind them

# ASAP7 Liberty quirks that the platform's own flow suppresses too
suppress_msg 1212 1213

proc stop {text} {
  puts "SCAN REACH FAIL $text"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "no $name given"
  }
  return $::env($name)
}

proc liberty_text {path} {
  if {![info exists ::liberty_text($path)]} {
    set stream [open $path]
    if {[string match *.gz $path]} {
      zlib push gunzip $stream
    }
    set ::liberty_text($path) [read $stream]
    close $stream
  }
  return $::liberty_text($path)
}

# A scan flop is a cell with SI and SE whose next state, as its Liberty gives it, ignores SI while SE is
# low and D while SE is high. Cell names and pin names alone would also pass a cell with SE active low
proc scan_cell {cell} {
  set name [get_name $cell]
  if {[info exists ::scan_cell($name)]} {
    return $::scan_cell($name)
  }
  set ::scan_cell($name) 0
  foreach pin {D SI SE} {
    if {[$cell find_liberty_port $pin] eq "NULL"} {
      return 0
    }
  }
  set text [liberty_text [get_property $cell filename]]
  set start [string first "cell ($name)" $text]
  if {$start < 0 || ![regexp -start $start -indices {\n\s*cell\s*\(|$} $text end]} {
    stop "no cell $name in [get_property $cell filename]"
  }
  if {![regexp {next_state\s*:\s*"([^"]+)"} [string range $text $start [lindex $end 0]] -> state]} {
    stop "$name has SI and SE but no next_state"
  }
  if {[regexp {[^\w\s!*+&|^()]} $state] || [regexp {\w\s+\w} $state]} {
    stop "$name has a next_state that is not read here, \"$state\""
  }
  set names [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $state]]
  set formula [string map {* && & && + || | ||} $state]
  regsub -all {[A-Za-z_]\w*} $formula {$value(&)} formula

  # every assignment of the other inputs, with SI (then D) at 0 and at 1
  set others [lsearch -all -inline -not -regexp $names {^(SE|SI|D)$}]
  for {set bits 0} {$bits < (1 << [llength $others])} {incr bits} {
    array unset value
    set position 0
    foreach other $others {
      set value($other) [expr {($bits >> $position) & 1}]
      incr position
    }
    foreach {select kept swept} {0 D SI 1 SI D} {
      foreach kept_value {0 1} {
        set value(SE) $select
        set value($kept) $kept_value
        set value($swept) 0
        set low [expr $formula]
        set value($swept) 1
        if {[expr $formula] != $low} {
          return 0
        }
      }
    }
  }
  set ::scan_cell($name) 1
  return 1
}

proc output_nets {instance} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      lappend nets [$pin net]
    }
  }
  return $nets
}

# leaf pins and top-level ports on a net that take a signal from it
proc net_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] in {input bidirect}} {
      lappend loads $pin
    }
  }
  $pins finish
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[sta::pin_direction $pin] in {output bidirect tristate}} {
      lappend loads $pin
    }
  }
  $terms finish
  return $loads
}

proc port_net {port} {
  return [[[sta::get_port_pin $port] term] net]
}

set design [input SCAN_REACH_DESIGN]
set netlist [input SCAN_REACH_NETLIST]
set libraries [input SCAN_REACH_LIBERTY]
set sdc [input SCAN_REACH_SDC]
set block [expr {[info exists ::env(SCAN_REACH_BLOCK)] ? $::env(SCAN_REACH_BLOCK) : ""}]
foreach path [concat [list $netlist $sdc] $libraries] {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $design
} error]} {
  stop "cannot read $netlist: $error"
}

# a cell without Liberty can't be judged, unless it connects nothing (taps)
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
    stop "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
  }
}
if {$block ne "" && ![llength [get_cells -quiet -filter "ref_name == $block" *]]} {
  stop "$design has no instance of $block"
}

set scan_ports [get_ports -quiet scan_in*]
if {![llength $scan_ports]} {
  stop "$design has no scan_in ports"
}
set enable [get_ports -quiet scan_en]
if {[llength $enable] != 1 || [port_net $enable] eq "NULL"} {
  stop "$design has no connected scan_en port"
}

set scan_flops 0
foreach instance [all_registers -edge_triggered -cells] {
  incr scan_flops [scan_cell [$instance liberty_cell]]
}
if {!$scan_flops} {
  stop "$design has no scan flops"
}

# lockup latches pass the walk on, and their outputs are then walked like the port's own net
set latch_data {}
foreach pin [all_registers -level_sensitive -data_pins] {
  dict set latch_data $pin 1
}

# forward from each scan_in port through buffers, inverters and lockup latches. Any other load ends the
# walk, and only a scan flop's SI (or a partition's scan_in) may end it
set ports {}
foreach port $scan_ports {
  dict set ports [get_full_name $port] $port
}
set names [lsort -dictionary [dict keys $ports]]
set misses {}
set selects {}
set reached {}
foreach name $names {
  set endpoints {}
  set through 0
  set nets [list [port_net [dict get $ports $name]]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach pin [net_loads $net] {
      if {[$pin is_top_level_port]} {
        dict lappend misses $name "reaches port [get_full_name $pin]"
        continue
      }
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      set pin_name [get_property $pin lib_pin_name]
      if {[$cell is_buffer] || [$cell is_inverter] || [dict exists $latch_data $pin]} {
        incr through
        lappend nets {*}[output_nets $instance]
      } elseif {$pin_name eq "SI" && [scan_cell $cell]} {
        lappend endpoints [get_full_name $pin]
        dict set selects [get_full_name $pin] [list $name [$instance find_pin SE]]
      } elseif {$block ne "" && [get_name $cell] eq $block && [regexp {^scan_in\[\d+\]$} $pin_name]} {
        lappend endpoints [get_full_name $pin]
        dict set selects [get_full_name $pin] [list $name [$instance find_pin scan_en]]
      } else {
        dict lappend misses $name "reaches [get_full_name $pin] ([get_name $cell])"
      }
    }
  }
  if {![llength $endpoints]} {
    dict lappend misses $name "reaches no scan input"
  }
  dict set reached $name [list $endpoints $through]
}

# forward from scan_en through buffers and inverters, keeping the polarity at each load
set polarity {}
set nets [list [list [port_net $enable] 0]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net inverted
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach pin [net_loads $net] {
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      foreach next [output_nets $instance] {
        lappend nets [list $next [expr {$inverted ^ [$cell is_inverter]}]]
      }
    } else {
      dict set polarity $pin $inverted
    }
  }
}
dict for {endpoint found} $selects {
  lassign $found name pin
  if {$pin eq "NULL"} {
    dict lappend misses $name "reaches $endpoint, which has no select pin"
    dict unset selects $endpoint
  } elseif {![dict exists $polarity $pin]} {
    dict lappend misses $name "reaches $endpoint, whose select [get_full_name $pin] does not follow scan_en through buffers and inverters"
  } elseif {[dict get $polarity $pin]} {
    dict lappend misses $name "reaches $endpoint, whose select [get_full_name $pin] is scan_en inverted"
  }
}

# the functional mode as sign-off reads it must hold every one of those selects at 0
set ::env(SIGNOFF_MODE) func
if {[catch { source $sdc } error]} {
  stop "cannot read $sdc: $error"
}
set held 0
dict for {endpoint found} $selects {
  lassign $found name pin
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0"} {
    incr held
  } else {
    dict lappend misses $name "reaches $endpoint, whose select [get_full_name $pin] is $value in the functional mode"
  }
}

puts [format "%-12s %9s %8s  %-40s %s" port endpoints through "first endpoint" result]
set endpoint_count 0
foreach name $names {
  lassign [dict get $reached $name] endpoints through
  incr endpoint_count [llength $endpoints]
  set first [expr {[llength $endpoints] ? [lindex $endpoints 0] : "-"}]
  if {[llength $endpoints] > 1} {
    append first " and [expr {[llength $endpoints] - 1}] more"
  }
  set result [expr {[dict exists $misses $name] ? "FAIL" : "PASS"}]
  puts [format "%-12s %9d %8d  %-40s %s" $name [llength $endpoints] $through $first $result]
}
set count 0
foreach name $names {
  if {![dict exists $misses $name]} continue
  foreach text [dict get $misses $name] {
    puts "MISS $name $text"
    incr count
  }
}
puts "scan reach $design: [llength $names] ports, $endpoint_count endpoints, $held selects held at 0\
  in the functional mode, $scan_flops scan flops in the design"
if {$count} {
  stop "[dict size $misses] of [llength $names] ports, $count [expr {$count == 1 ? "miss" : "misses"}]"
}
puts "SCAN REACH PASS"
