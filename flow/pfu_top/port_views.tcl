set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]

foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib]
}
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(PORT_ODB)

# A partition with its clock tree is read with propagated clocks, as its own views.tcl does, so that the
# arcs include the tree's latency, counted from its mean arrival, and the clock pin loads only the
# tree's root. Without a tree the pin carries the whole clock net (2.2 pF at SS), which no trunk can
# drive as the routed partition will be driven.
set clock_loads [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]
set ::clock_tree_built [expr {[llength $clock_loads] < 50}]

# the partition's own constraints, without drivers: the view would otherwise count the clock port's
# driving cell into every arc
proc set_driving_cell {args} {}
source $::env(PROJECT_DIR)/constraints/pfu_port/func.sdc
source $platform/setRC.tcl

# parasitics of the partition's own stage: extracted once it is routed, from the guides once it is
# globally routed, else from the placement
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef pfu_port_$corner.spef
  read_spef pfu_port_$corner.spef
} elseif {$guided} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# one corner a session: with several loaded, every view would get the slow clock-to-output
source $::env(PROJECT_DIR)/flow/view_limits.tcl
set_view_input_slew
write_timing_model -library_name pfu_port_$corner pfu_port_$corner.lib
set latency [open pfu_port_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival core_clk]]
close $latency
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers pfu_port.lef
}

write_view_limits pfu_port_$corner.lib
