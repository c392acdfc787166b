source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# the previous stage's database, named by the calling stage
read_db $stage_input

# slow corner for setup, fast corner for hold, unless the calling stage names its own; the macros
# have one typical view, read at every corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
set macro_libs {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> flavour]} {
    lappend flavours $flavour
  }
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_libs $lib_dir/[$master getName].lib
    }
  }
}
if {![llength $flavours]} {
  error "no ASAP7 standard cell library in $stage_input"
}

if {![info exists corners]} {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
  foreach flavour $flavours {
    foreach file [list \
        asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
  foreach file $macro_libs {
    read_liberty -corner $corner $file
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# the functional constraints, or a deliberately broken copy to show that the gates fail
source $::env(PORT_FLOW)/checks.tcl
set sdc_file constraints/pfu_port/func.sdc
if {[info exists ::env(PORT_SDC)]} {
  set sdc_file $::env(PORT_SDC)
}
read_constraints $sdc_file

# the platform's layer values; clock wires are estimated on M5, not the platform's 51 ohm/um
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
check_constraints $block

# With both corners loaded, extract_parasitics left wires out of one corner's timing, and the flow read
# hold up to 15 ps worse than sign-off, which times one corner a session. The extraction is written out
# and read back for each corner, as sign-off's parasitics are.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $spef
  }
}
