set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/droute.odb
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl

set reports $build/reports
file mkdir $reports

# Timing repair on the routed top, with each corner's extraction read back as sign-off reads it. The
# resizer needs the global router's grid: loaded from a routed database without one, its first setup
# repair stopped with a segmentation fault (grt::GlobalRouter::getPinGridPositions) in three tries on
# run top-13. A global route in this session builds the grid; the detailed wires stay as they are.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -verbose
# The resizer estimates each net that it changes from the source named here, and keeps the extracted
# parasitics for the rest. With the placement estimate (no detours, no vias), run top-16's repair read
# -3.6 ps where the same cells, routed again, gave -42.3 ps; the global route of this session comes closer
proc load_routed_parasitics {spef} {
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
load_routed_parasitics $reports/eco_before.spef
read_constraints
puts "eco: before repair"
report_slacks

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup by threshold swaps, sizing, pin swaps and cloning only. New buffering needs a tree from the
# global route for each net, which the routed nets lack (RSZ-0074 on run top-13's database), and the
# removal of buffers stopped with a segmentation fault (rsz::Resizer::stitchTrees). On run top-13's
# database this took setup from -30.5 to -10.7 ps and hold from -2.9 to +5.0 ps with 13 hold buffers.
# The margins cover the routing that follows, as in the partition's repair stage, and add the reference
# register's offset at their corner (reference_offsets in setup.tcl). On run top-15 the full routing
# below gave back part of the gain (setup -22.4 ps and 884 endpoints before, -10.8 ps after repair,
# -25.7 ps and 265 endpoints routed again; hold -1.0 to +4.8 ps). Rerouting only the touched nets left
# broken guides on a thousand nets, and a second repair by threshold swaps alone on the routed result
# stopped with a segmentation fault, so neither is in this stage.
# Slew. The resizer's buffering is not usable here (above), and repair_design buffers, so a net over
# Liberty's 320 ps gets a stronger driver instead: a buffer that drives one goes to BUFx16f of its own
# flavour. Run top-16 reached sign-off with 155 pins over at SS, up to 381 ps, on two nets of 68 and 55
# loads that BUFx6f and BUFx5 drive; the slew stood from global route on. A driver that is not a buffer
# is listed and left.
# A partition's input pin is held to the slew limit that its view gives, with 30 ps kept free for the
# routing that follows: the drivers of wires into partition pins within that of the limit are upsized
# too. On run top-24 the wire into u_port0's inv_function[1] reached 320.7 ps against 317.6 after
# routing.
proc partition_pin_drivers {margin} {
  set drivers [dict create]
  set read 0
  foreach inst [instances_of pfu_port] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set pin_name [$inst getName]/[[$term getMTerm] getName]
      sta::redirect_string_begin
      report_check_types -max_slew -verbose -net [sta::find_net [$net getName]] -max_count 100000 -digits 2
      set text [sta::redirect_string_end]
      set pin ""
      set limit ""
      foreach line [split $text \n] {
        if {[regexp {^Pin (\S+)} $line -> pin]} { continue }
        if {$pin eq $pin_name && [regexp {^max slew\s+(\S+)$} $line -> limit]} { continue }
        if {$pin eq $pin_name && $limit ne "" && [regexp {^slew\s+(\S+)$} $line -> slew]} {
          incr read
          if {$slew > $limit - $margin} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$net getName] }
            }
            puts [format "eco: %s at %.1f ps against %.1f" $pin_name $slew $limit]
          }
          break
        }
      }
    }
  }
  if {$read == 0} { error "eco: no slew read at a partition pin" }
  puts "eco: slew read at $read partition pins"
  return $drivers
}

proc upsize_slew_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set report [file join $::reports eco_slew_before.rpt]
  report_check_types -max_slew -violators > $report
  set drivers [dict create]
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
      if {$net eq "NULL"} { error "eco: no net for the slew pin $pin" }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { dict set drivers [[$term getInst] getName] [$net getName] }
      }
    }
  }
  close $fh
  set drivers [dict merge $drivers [partition_pin_drivers 30.0]]
  set upsized 0
  dict for {name netname} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match BUFx16f_* $master]} {
      set target [lindex [get_lib_cells */BUFx16f_ASAP7_75t_$flavour] 0]
      if {$target eq ""} { error "eco: no BUFx16f_ASAP7_75t_$flavour" }
      replace_cell [get_cells $name] $target
      puts "eco: slew on $netname, $name $master to BUFx16f_ASAP7_75t_$flavour"
      incr upsized
    } else {
      puts "eco: slew on $netname, driver $name $master left as it is"
    }
  }
  puts "eco: $upsized slew drivers upsized"
}
set offsets [reference_offsets core_clk]
set setup_margin [expr {10.0 + [dict get $offsets slow]}]
set hold_margin [expr {5.0 + [dict get $offsets fast]}]
puts [format "eco: setup margin %.1f ps, hold margin %.1f ps" $setup_margin $hold_margin]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# The slew drivers are upsized after the repair: with any cell swapped ahead of it, by the timer or
# through the database, the hold repair stopped with EST-0104 (inconsistent parasitics state) on run
# top-24, extracted again or not. The wires are extracted again with the new drivers for the report.
upsize_slew_drivers
load_routed_parasitics $reports/eco_upsized.spef
puts "eco: after repair, before routing"
report_slacks

# the routed cells stay where they are while the new and resized ones are legalised around them
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement -max_displacement {60 80}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"

# every signal wire goes and the block is routed again from new guides, as in the partition's repair
# stage, where routing over the wires that stood drowned the router in markers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 40

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "eco: [$net getName] has no wires"
    }
  }
}
if {$unrouted} {
  error "eco: $unrouted nets unrouted"
}

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $markers router violations"

check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose
global_connect
write_db $build/eco.odb

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_after.spef
}
read_constraints
puts "eco: after routing"
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_slacks
report_design_area
