# the partition's database timed as its views are written: one corner, no input driver, the views'
# input slew
set stage_input $::env(LIBERTY_CHECK_ODB)
set ::clock_tree_built 1
set corner $::env(LIBERTY_CHECK_CORNER)
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::env(PORT_TIMING_VIEWS) 1
source $::env(PORT_FLOW)/setup.tcl

# extract_parasitics alone leaves every driver unannotated in the timer, so the wires are read
# back from a SPEF
set work $::env(LIBERTY_CHECK_WORK)
file mkdir $work
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $work/pfu_port.spef
read_spef $work/pfu_port.spef
report_parasitic_annotation -report_unannotated
file delete $work/pfu_port.spef

# the east-edge inputs at the slew at which the views time them (flow/view_limits.tcl), as
# flow/pfu_port/views.tcl sets it before write_timing_model; at no slew their setup arcs read up to
# 39.6 ps below the views' on run port-23
source [file dirname $::env(PORT_FLOW)]/view_limits.tcl
set_view_input_slew

# worst path of each arc and transition, with the SDC's derates and then without them, as the
# timing model is made without them
foreach derates {derated underated} {
  if {$derates eq "underated"} {
    unset_timing_derate
  }
  foreach output $::env(LIBERTY_CHECK_OUTPUTS) {
    set tag [string map {[ _ ] _} $output]
    foreach edge {rise fall} {
      report_checks -${edge}_to [get_ports $output] -path_delay max -format json \
        > $work/${derates}_output_${tag}_$edge.json
    }
  }
  foreach input $::env(LIBERTY_CHECK_INPUTS) {
    set tag [string map {[ _ ] _} $input]
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        report_checks -${edge}_from [get_ports $input] -path_delay $side -format json \
          > $work/${derates}_${check}_${tag}_$edge.json
      }
    }
  }
}
puts "liberty check: session done"
