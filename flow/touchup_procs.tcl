proc flavour_twin {inst flavour} {
  set master [[$inst getMaster] getName]
  set pattern [format {^(.*_ASAP7_75t_)(%s)$} [join $::swap_flavours |]]
  if {![regexp $pattern $master -> stem current] || $current eq $flavour} {
    return ""
  }
  if {[[ord::get_db] findMaster $stem$flavour] eq "NULL"} {
    return ""
  }
  return $stem$flavour
}

# the worst slack on the other side at the cell's outputs, in ps
proc pin_room {sta_inst side} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One round: every endpoint below the target on one side, the cells of the wrong flavour on its data path
# (the launching register up to the endpoint, as the path report lists them; a partition instance is no
# standard cell and is left as it is) where the other side keeps its room. The endpoint's own register
# is left as it is, since its flavour also sets the check: on run top-24, RVT capture flops made hold
# worse. A round that leaves either side worse than it stood, or the other side below the target, is
# undone. The paths are read from the report's text: path objects held across a swap stopped OpenSTA
# (an assertion in its edge table).
proc swap_round {side flavour other} {
  set before_side [sta::worst_slack -$side]
  set before_other [sta::worst_slack -$other]
  sta::redirect_string_begin
  report_checks -path_delay $side -slack_max $::target -group_path_count 500 -endpoint_path_count 1 -format full
  set text [sta::redirect_string_end]
  set path_cells {}
  set cells {}
  set listed 0
  set paths 0
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+data arrival time$} $line] && [llength $cells]} {
      set endpoint [lindex $cells end 0]
      foreach entry $cells {
        if {[lindex $entry 0] ne $endpoint} {
          lappend path_cells $entry
        }
      }
      set cells {}
      incr paths
      continue
    }
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/[^/\s]+ \((\S+)\)$} $line -> name cell]} {
      lappend cells [list $name $cell]
      incr listed
    }
  }
  set chosen [dict create]
  set swappable [format {_ASAP7_75t_(%s)$} [join $::swap_flavours |]]
  foreach entry $path_cells {
    lassign $entry name cell
    if {[dict exists $chosen $name] || ![regexp $swappable $cell]} {
      continue
    }
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} {
      error "touchup: no instance $name from the path report"
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    set twin [flavour_twin $inst $flavour]
    if {$twin ne "" && [pin_room $sta_inst $other] >= $::room} {
      dict set chosen $name [list $inst [[$inst getMaster] getName] $twin]
    }
  }
  # a miss whose report gave no pin line would leave the round with nothing to do and no word of it
  if {(!$listed || !$paths) && $::stop_on_unread_report} {
    error "touchup: $side slack below $::target ps, and no path could be read from the report"
  }
  dict for {name entry} $chosen {
    lassign $entry inst master twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  set after_side [sta::worst_slack -$side]
  set after_other [sta::worst_slack -$other]
  if {[dict size $chosen] && ($after_side < $before_side || $after_other < min($before_other, $::target))} {
    puts [format "touchup: %d swaps for %s undone, %s went from %.1f to %.1f ps and %s from %.1f to %.1f ps" \
      [dict size $chosen] $side $side $before_side $after_side $other $before_other $after_other]
    dict for {name entry} $chosen {
      lassign $entry inst master twin
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    return 0
  }
  dict for {name entry} $chosen {
    lassign $entry inst master twin
    puts "touchup: $name $master to $twin"
  }
  return [dict size $chosen]
}

# hold, then setup, for up to four rounds or until a round swaps nothing
proc swap_rounds {} {
  puts [format "touchup: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set done 0
    if {[sta::worst_slack -min] < $::target} {
      incr done [swap_round min R max]
    }
    if {[sta::worst_slack -max] < $::target} {
      incr done [swap_round max L min]
    }
    incr swapped $done
    puts [format "touchup: round %d, %d cells swapped, setup %.1f ps, hold %.1f ps" $round $done \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$done} {
      break
    }
  }
  puts "touchup: $swapped cells swapped in all"
}
