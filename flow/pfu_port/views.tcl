# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set stage_input $::env(PORT_BUILD)/final.odb
set ::clock_tree_built 1
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner [dict get {slow SS typical TT fast FF} $view_corner]]
set ::env(PORT_TIMING_VIEWS) 1
source $::env(PORT_FLOW)/setup.tcl

set views $::env(PORT_BUILD)/views
file mkdir $views
extract_routed $views/$view_corner.spef
source [file dirname $::env(PORT_FLOW)]/view_limits.tcl
set_view_input_slew
write_timing_model -library_name pfu_port_$view_corner $views/pfu_port_$view_corner.lib

# the registers' mean clock arrival from the pin, which the top's trunk balances against; the view's
# clock tree paths give only the earliest and latest sink
set latency [open $views/pfu_port_$view_corner.latency w]
puts $latency [format %.1f [mean_clock_arrival core_clk]]
close $latency
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pfu_port.lef
}

write_view_limits $views/pfu_port_$view_corner.lib
