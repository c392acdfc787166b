# one corner of the flat run across pfu_top and its four partitions, in OpenSTA; started by flat_timing.py,
# which names the inputs in FLAT_* variables and reads back the lines that begin with "flat"

# ASAP7 Liberty quirks that the platform's own flow suppresses too
suppress_msg 1212 1213

foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# both levels' netlists; a cell without Liberty stops the link
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes pfu_top

set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[get_property $inst liberty_cell] eq ""} {
    lappend unlinked [get_full_name $inst]
  }
}
puts "flat linked $leaves [llength $unlinked]"
foreach name [lrange $unlinked 0 9] {
  puts "flat unlinked $name"
}
foreach instance $::env(FLAT_INSTANCES) {
  set found [get_cells -quiet $instance]
  if {$found eq "" || [get_property $found ref_name] ne "pfu_port"} {
    puts "flat missing_instance $instance"
  }
}

# a SPEF written from a flat layout whose names hold slashes says so with another divider
proc spef_divider {path} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $stream
  return $divider
}

# the top's SPEF first: it makes each boundary net's network, and every partition's SPEF read with -path
# then joins its side to that network; in the other order the top's networks replace the partitions'
proc read_parasitics {} {
  sta::set_path_divider [spef_divider $::env(FLAT_TOP_SPEF)]
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_INSTANCES) {
    sta::set_path_divider [spef_divider $::env(FLAT_PORT_SPEF)]
    read_spef -path $instance $::env(FLAT_PORT_SPEF)
  }
  sta::set_path_divider /
}

# parasitics before the SDC, so that the budgets' reference register is found on the real tree
read_parasitics

# The top's SDC counts its own ports' budgets from the register nearest the mean clock arrival of the
# registers (at_mean_arrival, from signoff's sdc.tcl). In the top's sign-off the partitions and the
# macros are views, so that mean is the top's registers' alone; flat, the partitions' registers join it,
# and on runs port-14 and top-18 it chose a partition register 20 ps after the top's reference, so that
# the top input axi_rvalid read -3.7 ps flat where the top's sign-off gave +16.4 ps. The flat run counts
# the top's port budgets from the top's own reference: sdc.tcl's latencies and ranking, over the
# registers outside the partitions and the macros.
proc flat_top_reference {clock} {
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  set name [sta::get_name [sta::find_clock $clock]]
  set all [::clock_arrival::latencies [concat $::env(FLAT_TOP_MACROS) $::env(FLAT_PARTITION_MACROS)]]
  if {![dict exists $all $name]} {
    error "flat_top_reference: $name reaches no register"
  }
  set pins {}
  dict for {pin corners} [dict get $all $name] {
    set label [sta::get_full_name $pin]
    if {[lsearch -exact $::env(FLAT_INSTANCES) [lindex [split $label /] 0]] >= 0} continue
    dict set pins $pin $corners
  }
  if {![dict size $pins]} {
    error "flat_top_reference: $name reaches no register of the top"
  }
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat_top_reference: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "flat reference $name $label [dict size $pins]"
  return [list -clock $name -reference_pin $pin]
}

# functional mode as signoff times it: scan_en held low by the SDC's own branch; the SDC's own text,
# with the top's reference in place of at_mean_arrival
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set stream [open $::env(FLAT_SDC)]
set sdc [read $stream]
close $stream
if {![regsub -all {\[at_mean_arrival } $sdc {[flat_top_reference } sdc]} {
  error "the SDC $::env(FLAT_SDC) calls no at_mean_arrival"
}
uplevel #0 $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# constraints added for a bad case, before the parasitics are read again so that their loads count
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  source $::env(FLAT_EXTRA_SDC)
}

# the partition's macros have a typical view only; the top's SDC derates its own macros, the partition's
# SDC these, so the flat run applies the partition's 10% here
foreach macro $::env(FLAT_PARTITION_MACROS) {
  set cells [get_lib_cells -quiet */$macro]
  if {$cells eq ""} {
    error "no Liberty cell $macro"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# read again, since a load that the SDC sets after parasitics is otherwise left out of the reduced nets
read_parasitics

# drivers without parasitics, leaving out those whose net reaches nothing else (unused outputs and inputs)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$section eq "unannotated" && $pin ne "NULL"} {
      set net [$pin net]
      if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} continue
    }
    lappend $section $name
  }
}
puts "flat annotation [llength $unannotated] [llength $partial]"
foreach name [lrange [concat $unannotated $partial] 0 19] {
  puts "flat unannotated $name"
}

# whole design, in seconds: the user unit follows the first Liberty read, which differs between the
# kit's files, so the reader scales the timer's own unit
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts "flat design $check $worst $total"
}

# worst path through each port group of each partition, by direction
proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [[[$end path] start_path] pin]
      set worst [list $slack [get_full_name $start] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# the worst path of each cell in full, and every pin of the cell below zero, for the budget split
set paths [open $::env(FLAT_PATHS) w]

proc failing_pins {pins side} {
  set failing {}
  foreach pin $pins {
    set worst [worst_through [list $pin] $side]
    if {$worst ne "" && [lindex $worst 0] < 0} {
      lappend failing [list [get_full_name $pin] [lindex $worst 0]]
    }
  }
  return [lsort -real -index 1 $failing]
}

foreach instance $::env(FLAT_INSTANCES) {
  foreach {group patterns} $::env(FLAT_GROUPS) {
    foreach direction {input output} {
      set pins {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
          }
        }
      }
      if {![llength $pins]} continue
      foreach {check side} {setup max hold min} {
        set worst [worst_through $pins $side]
        if {$worst eq ""} {
          puts "flat port $instance $group $direction [llength $pins] $check none"
          continue
        }
        puts "flat port $instance $group $direction [llength $pins] $check [join $worst { }]"
        set failing {}
        if {[lindex $worst 0] < 0} {
          set failing [failing_pins $pins $side]
        }
        puts $paths "== $instance $group $direction $check: [llength $failing] of [llength $pins] pins below zero"
        foreach entry $failing {
          puts $paths [format "   %-40s %8.1f ps" [lindex $entry 0] [expr {[lindex $entry 1] * 1e12}]]
        }
        puts $paths [sta::redirect_string_begin][report_checks -path_delay $side -through [lindex $worst 1] -to [lindex $worst 2] -format full_clock_expanded -fields {fanout cap slew} -digits 1][sta::redirect_string_end]
      }
    }
  }
}
close $paths

# OpenSTA's own slew and capacitance checks of the leaf pins on one net, with its limits (the SDC's,
# the Liberty pin's or the library's default), converted from the report's units to seconds and farads
proc net_limits {net} {
  set name [get_full_name $net]
  if {[info exists ::net_limits($name)]} {
    return $::net_limits($name)
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -verbose -net $net -max_count 1000000 -digits 4
  set text [sta::redirect_string_end]
  set checks {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+)} $line -> pin]} continue
    if {[regexp {^max (slew|capacitance)\s+(\S+)$} $line -> kind limit]} {
      dict set checks $pin $kind limit [to_si $kind $limit]
    } elseif {[regexp {^(slew|capacitance)\s+(\S+)$} $line -> kind value]} {
      dict set checks $pin $kind value [to_si $kind $value]
    }
  }
  set ::net_limits($name) $checks
  return $checks
}

proc to_si {kind value} {
  if {$kind eq "slew"} {
    return [format %.4e [sta::time_ui_sta $value]]
  }
  return [format %.4e [sta::capacitance_ui_sta $value]]
}

# a pin without a limit still reports its slew
proc pin_slew {pin} {
  set value [get_property $pin slew_max]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [to_si slew $value]
}

proc check_field {checks pin kind field} {
  if {[dict exists $checks $pin $kind $field]} {
    return [dict get $checks $pin $kind $field]
  }
  return none
}

# OpenSTA applies a library's default_max_transition to output pins only, so an input pin without a
# limit of its own (the fakeram macros' inputs) takes its library's default from the Liberty file here
array set default_transition $::env(FLAT_DEFAULT_TRANSITION)

# every leaf pin and top port on the net through a partition pin, on both sides of it
proc boundary_report {instance pin group} {
  set leaves {}
  set drivers {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical]} continue
    set name [get_full_name $other]
    set side [expr {[string first $instance/ $name] == 0 ? "inside" : "outside"}]
    set role [expr {[$other is_driver] ? "driver" : "load"}]
    set net [expr {[$other is_top_level_port] ? [[$other term] net] : [$other net]}]
    set checks [net_limits $net]
    set slew [check_field $checks $name slew value]
    if {$slew eq "none"} {
      set slew [pin_slew $other]
    }
    set limit [check_field $checks $name slew limit]
    set source [expr {$limit eq "none" ? "none" : "sta"}]
    if {$limit eq "none" && ![$other is_top_level_port]} {
      set cell [get_property [$other instance] ref_name]
      if {[info exists ::default_transition($cell)]} {
        set limit $::default_transition($cell)
        set source default
      }
    }
    lappend leaves "$name $side $role $slew $limit $source"
    if {$role eq "driver"} {
      lappend drivers "$name $side [check_field $checks $name capacitance value] [check_field $checks $name capacitance limit]"
    }
  }
  $connected finish
  set full [get_full_name $pin]
  puts "flat boundary $full $group [get_property $pin direction] [llength $leaves] [llength $drivers]"
  foreach leaf $leaves {
    puts "flat leaf $full $leaf"
  }
  foreach driver $drivers {
    puts "flat drive $full $driver"
  }
}

# every pin of each partition, in the first group whose pattern names it
foreach instance $::env(FLAT_INSTANCES) {
  set groups [dict create]
  foreach {group patterns} $::env(FLAT_SLEW_GROUPS) {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        if {![dict exists $groups [get_full_name $pin]]} {
          dict set groups [get_full_name $pin] [list $pin $group]
        }
      }
    }
  }
  foreach pin [get_pins -quiet $instance/*] {
    if {![dict exists $groups [get_full_name $pin]]} {
      dict set groups [get_full_name $pin] [list $pin other]
    }
  }
  puts "flat boundaries $instance [dict size $groups]"
  dict for {name entry} $groups {
    boundary_report $instance {*}$entry
  }
}
puts "flat done"
