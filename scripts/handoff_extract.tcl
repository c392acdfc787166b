set level_dir $::env(HANDOFF_LEVEL_DIR)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $level_dir/final.odb

# one corner: the cells of each threshold flavour in use, the SRAMs' single typical view and the
# hardened block's view of this corner
set flavours {}
set block_libs {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> flavour]} {
    lappend flavours $flavour
  }
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[file exists $lib_dir/$name.lib]} {
      lappend block_libs $lib_dir/$name.lib
    } else {
      lappend block_libs $::env(HANDOFF_BLOCK_VIEWS)/${name}_$corner.lib
    }
  }
}
if {![llength $flavours]} {
  error "no ASAP7 standard cell library in $level_dir/final.odb"
}

define_corners $corner
foreach flavour [lsort -unique $flavours] {
  foreach file [list \
      asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
    read_liberty -corner $corner $lib_dir/$file
  }
}
foreach file $block_libs {
  if {![file exists $file]} {
    error "no Liberty at $file"
  }
  read_liberty -corner $corner $file
}

if {[info exists ::env(HANDOFF_SPEF)]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
}

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
