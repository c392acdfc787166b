# Limits of a block's view at its pins, written into the Liberty view that write_timing_model made.
# write_timing_model gives the pins no limits, so the top would judge no wire into the block. An input
# pin gets the lowest max_transition of the cells that it drives inside, less the slew that the wire
# to them adds. An output pin gets the capacitance that its driver inside may still take, and that
# driver's max_transition. Input pins drive only gate pins, which have no capacitance limit.
# The limits are read from the timer with every input driven at an extreme slew and every output at an
# extreme load, so that each cell pin behind a pin is reported with its own limit; the test slew and
# load are taken off again, so this must come after every other report of the session.
# East-edge inputs are timed at 150 ps of slew for setup and at none for hold, and their limit is no
# higher. write_timing_model gives each input one scalar arc, timed at the slew that the session sets,
# and the cells behind a pin slow with its slew (a BUFx2 at SS by 0.18 ps for each ps). Timed at no slew,
# the views read u_port3's cfg_wdata up to 55 ps kinder than flat timing (runs port-21 and top-26). Those
# pins take the top's longest wires, up to 115 ps at global route on run top-27. The other inputs, from
# the root ports' strips and the reset and scan trees, stay at no slew: at 200 ps, rp3_out_ready into
# u_port3's out_ready missed by 19.4 ps on run top-27, where the pin saw 12 ps.
set view_input_slew 150.0

proc east_inputs {} {
  set block [ord::get_db_block]
  set east [expr {[[$block getDieArea] xMax] - [$block micronsToDbu 0.5]}]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [[$bterm getBBox] xMax] < $east} {
      continue
    }
    lappend ports [get_ports [$bterm getName]]
  }
  if {![llength $ports]} { error "view limits: no inputs on the east edge" }
  return $ports
}

proc set_view_input_slew {} {
  set ports [east_inputs]
  set_input_transition -max $::view_input_slew $ports
  set_input_transition -min 0 $ports
}

proc view_limit_violations {} {
  set violations [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max slew} $line]} {
      set kind slew
    } elseif {[regexp {^max capacitance} $line]} {
      set kind cap
    } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      if {$kind eq ""} { error "view limits: a violation outside a section: $line" }
      dict set violations $kind $pin [list $limit $value]
    }
  }
  return $violations
}

proc port_leaf_pins {port direction} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
  set net [sta::find_net [[$bterm getNet] getName]]
  if {$net eq "NULL" || $net eq ""} { error "view limits: no net for the pin [get_full_name $port]" }
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

proc write_view_limits {lib_file} {
  set test_slew 5000.0
  set test_load 10000.0
  set probe_slew 300.0

  set inputs [all_inputs]
  set outputs [all_outputs]
  set_input_transition $test_slew $inputs
  set_clock_transition $test_slew [all_clocks]
  set_load $test_load $outputs
  set extreme [view_limit_violations]

  # the wire's own slew, at a slew near the limits
  set_input_transition $probe_slew $inputs
  set_clock_transition $probe_slew [all_clocks]
  set_load 0 $outputs

  # a clock pin behind which the timer reports no limit is left to the clock slew check
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set east_names {}
  foreach port [east_inputs] { lappend east_names [get_full_name $port] }
  set limits [dict create]
  set unbound {}
  foreach port $inputs {
    set name [get_full_name $port]
    set limit ""
    set wire 0.0
    foreach pin [port_leaf_pins $port input] {
      set pin_name [get_full_name $pin]
      if {![dict exists $extreme slew $pin_name]} { continue }
      set pin_limit [lindex [dict get $extreme slew $pin_name] 0]
      if {$limit eq "" || $pin_limit < $limit} { set limit $pin_limit }
      set slew [get_property $pin slew_max]
      if {$slew - $probe_slew > $wire} { set wire [expr {$slew - $probe_slew}] }
    }
    if {$limit eq ""} {
      if {[llength [port_leaf_pins $port input]] && [lsearch -exact $clock_ports $name] < 0} { lappend unbound $name }
      continue
    }
    set limit [expr {floor(10.0 * ($limit - $wire)) / 10.0}]
    if {[lsearch -exact $east_names $name] >= 0 && $limit > $::view_input_slew} {
      set limit $::view_input_slew
    }
    dict set limits $name max_transition [format %.1f $limit]
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach pin [port_leaf_pins $port output] {
      set pin_name [get_full_name $pin]
      if {[dict exists $extreme cap $pin_name]} {
        lassign [dict get $extreme cap $pin_name] cap_limit cap
        set room [expr {$cap_limit - ($cap - $test_load)}]
        dict set limits $name max_capacitance [format %.1f [expr {floor(10.0 * $room) / 10.0}]]
      }
      if {[dict exists $extreme slew $pin_name]} {
        dict set limits $name max_transition [format %.1f [lindex [dict get $extreme slew $pin_name] 0]]
      }
    }
  }
  if {[llength $unbound]} {
    error "view limits: no limit found behind the inputs $unbound"
  }
  puts "view limits: [dict size $limits] pins limited"

  set in [open $lib_file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $lib_file w]
  set pin ""
  set written 0
  foreach line $lines {
    puts $out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^(\s*)direction\s*:} $line -> indent]} {
      if {[dict exists $limits $pin]} {
        dict for {attribute value} [dict get $limits $pin] {
          puts $out "$indent$attribute : $value;"
        }
        incr written
      }
      set pin ""
    }
  }
  close $out
  if {$written != [dict size $limits]} {
    error "view limits: $written of [dict size $limits] limited pins found in $lib_file"
  }
}
