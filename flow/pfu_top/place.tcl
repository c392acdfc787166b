set build $::env(PROJECT_DIR)/$::env(TOP_DIR)
set stage_input $build/pdn.odb
source $::env(PROJECT_DIR)/flow/pfu_top/setup.tcl
source $::env(PROJECT_DIR)/flow/pfu_top/scan.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Cells stay in the centre column and the band under it; the partitions are placed by their abstracts.
# The timing-driven repair raises a target density of 0.60 to the cells' own share of the free area
# (0.603), which leaves the spreading no room: at that target the step length went to NaN (GPL-0305)
# near an overflow of 0.20, with and without the routability passes. 0.65 leaves room.
global_placement -density 0.65 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# the band's strip opens to the repeaters that repair puts on the long wires
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

stitch_scan_chains

# a buffer at every switching port, so that the outside sees one known load and drive; those of the
# root ports stand in the strips along the south and north edges
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The east-edge pins of a partition whose east edge does not face the column (u_port0, u_port2 and
# u_port3) lie in a channel or the east margin, which hold no rows, and their wires run down it and along
# the band to the column. Repair put the repeater nearest the pin at the far end, so that the partition
# drove 90 to 100 um of wire (miss_pasid[57] on run top-19: 35 fF and 4.7 kohm), and sign-off of run
# top-19 read 320.7 ps of slew at that repeater's input against Liberty's 320 ps. Inputs met the same
# wire from the other end: on run top-26 a driver's 156 ps reached u_port0's cfg_wdata[24] as 346.2 ps
# against the view's limit of 319.2, after routing again had moved it by about 45 ps. Each of those pins
# gets a buffer in the strip at the foot of the band, below the pin, so that the channel's wire is
# driven from its own foot and the band's wire from a cell in the band's rows.
proc buffer_channel_pins {direction master_name} {
  set block $::block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "place: no $master_name"
  }
  set strip_y ""
  foreach row [$block getRows] {
    if {[$row getName] eq "ROW_6"} {
      set strip_y [[$row getBBox] yMin]
    }
  }
  if {$strip_y eq ""} {
    error "place: no strip row ROW_6"
  }
  set name [string tolower $direction]
  set count 0
  foreach partition [instances_of pfu_port] {
    # the column's rows begin within a few um of the east edge that faces it; a channel has none
    set box [$partition getBBox]
    set faces_column 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] > [$box yMin] && [$row_box yMax] < [$box yMax] &&
          [$row_box xMin] >= [$box xMax] && [$row_box xMin] < [$box xMax] + [um 5.0]} {
        set faces_column 1
        break
      }
    }
    if {$faces_column} {
      continue
    }
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne $direction || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] < [$box xMax] - [um 0.5] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      # constants stay with their tie cells
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      incr count
      set buffer [odb::dbInst_create $block $master channel_${name}_buffer_$count]
      set channel_net [odb::dbNet_create $block channel_${name}_net_$count]
      $iterm disconnect
      $iterm connect $channel_net
      if {$direction eq "OUTPUT"} {
        [$buffer findITerm A] connect $channel_net
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $channel_net
      }
      $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $strip_y
      $buffer setPlacementStatus PLACED
    }
  }
  if {$count == 0} {
    error "place: no east-edge partition $name to buffer"
  }
  puts "place: $count east-edge partition ${name}s buffered in the strip below their pins"
}
buffer_channel_pins OUTPUT BUFx12f_ASAP7_75t_R
buffer_channel_pins INPUT BUFx4f_ASAP7_75t_R

# a tie cell for every few loads, legalised into the nearest rows; run top-9 had one that drove 270
# pins with 2 ns of slew. Tied at the floorplan, the cells stood beside partition pins outside any row.
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
