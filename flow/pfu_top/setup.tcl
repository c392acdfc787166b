# libraries, design, constraints and wire estimates for every stage
# (the caller sets build to its folder and stage_input to the synthesised netlist or the previous
# stage's database)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set port_views $build/port
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

if {[file extension $stage_input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_lef $port_views/pfu_port.lef
}

# slow corner for setup, fast corner for hold; the second-level macros have one typical view, read at both
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {L R} {
    foreach file [list \
        asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  read_liberty -corner $corner $port_views/pfu_port_$corner.lib
}

if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design pfu_top
} else {
  read_db $stage_input
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# scan_en changes only between shift and capture, within the 5 ns shift period after its 1.5 ns input
# delay. The top's sign-off holds it in both modes (constraints/pfu_top/shift.sdc), so it is timed here:
# the flow keeps it free so that shift paths get hold repair, and gives its setup four core cycles, the
# same 3.5 ns after the 500 ps input delay of this SDC, also into chain 35's registers on mgmt_clk.
# A partition's view gives each input one setup arc: the path behind the pin less the partition's own
# clock latency, so that it is negative where the latency is the longer (-51.5 ps at SS for inv_pasid[14]
# on run port-15). Flat timing applies the 5% variation to both (late on the path, early on the
# partition's tree), which the view can't: on run top-19 u_port3's east-edge inputs met the top's timing
# and missed by 6.0 ps flat. The flow asked 15% more of every setup arc until then, which eased the
# negative arcs instead. The flow (not sign-off) now asks 25 ps more setup at every partition clock pin:
# 5% of the 175 ps behind inv_pasid[14] and of the partition's 254 ps tree is 21 ps. The SDC gives every
# clock 30 ps of setup uncertainty; a pin's own value replaces it there, so the pins get 55.
proc read_constraints {} {
  read_sdc $::env(PROJECT_DIR)/constraints/pfu_top/func.sdc
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
  set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mgmt_clk]
  set_clock_uncertainty -setup 55 [get_pins u_port*/core_clk]
}
read_constraints

# the platform's layer values; clock wires are estimated on M5, not the platform's 51 ohm/um
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# setup and hold at each corner, worst slack and total negative slack in ps
proc report_slacks {} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts [format "%s %s: worst slack %.1f, tns %.1f" $corner [dict get {max setup min hold} $side] \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
}

# The port budgets count from the register that at_mean_arrival chooses. Sign-off loads one corner and
# finds one within a fraction of a ps of that corner's mean; with both corners loaded the flow takes
# the register nearest both, which on run top-13's final database stood 11.0 ps after the mean at slow
# and 8.1 ps after it at fast. Every port path then reads that much off in the flow: hold at the inputs
# 7.4 ps better than sign-off found (inv_data[20], +5.0 against -2.4 ps), and setup at the outputs as
# much better. The repairs add the offset of each corner to their margin: ps, 0 where it is early.
proc reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {slow 0.0 fast 0.0}
  foreach {key pin} [array get ::clock_arrival::chosen "$clock,*"] {
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name] {
      dict set offsets $corner [expr {max([dict get $offsets $corner], ($time - [dict get $means $corner]) * 1e12)}]
    }
  }
  puts [format "reference register of %s: %.1f ps after the mean at slow, %.1f ps at fast" $clock \
    [dict get $offsets slow] [dict get $offsets fast]]
  return $offsets
}
