# core clock, 1.0 GHz; times in ps, loads in fF
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry 10%
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# scan_en is left free in the flow, so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: no flop shifts and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
} else {
  # the enable only has to settle within a 5 ns shift cycle, so the flow gives its tree five core cycles
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# drivers and loads of the top's wiring; the partition's timing views are written without the
# drivers, because the top times its own driver into every arc of the views
if {![info exists ::env(PORT_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets outside the partition count from the mean clock arrival at the registers. Every input's
# minimum is -20 ps: after the top's trunk is balanced at both corners, a partition's registers can still
# stand up to 20 ps after the top's at FF, and the partition repairs that much hold itself
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set early_input -20

# south edge: headers from the root port; 400 ps at the top and 20 ps of top wire
set south_in [get_ports {in_valid in_hdr}]
set south_out [get_ports {in_ready}]
set_input_delay {*}$outside -max 420 $south_in
set_input_delay {*}$outside -min $early_input $south_in
set_output_delay {*}$outside -max 420 $south_out
set_output_delay {*}$outside -min 0 $south_out

# reset from the top's pipelined reset tree, at the south centre with the clock
set_input_delay {*}$outside -max 420 [get_ports rst_n]
set_input_delay {*}$outside -min $early_input [get_ports rst_n]

# north edge: headers to the mesh stop, 500 ps at the top. out_ready also crosses the north margin
# behind the top's port buffer, 60 ps at SS in the flat run
set north_in [get_ports {out_ready}]
set north_out [get_ports {out_valid out_hdr}]
set_input_delay {*}$outside -max 560 $north_in
set_input_delay {*}$outside -min $early_input $north_in
set_output_delay {*}$outside -max 520 $north_out
set_output_delay {*}$outside -min 0 $north_out

# east edge: miss, fill, invalidation and configuration channels to the centre column;
# the maximum covers the outermost instance's band wire, the minimum the innermost one's
set east_in [get_ports {miss_ready fill_valid fill_slot fill_entry fill_fault fill_install inv_valid inv_kind inv_function inv_pasid cfg_req cfg_write cfg_addr cfg_wdata}]
set east_out [get_ports {miss_valid miss_slot miss_function miss_pasid fill_ready inv_ready cfg_ack cfg_rdata}]
set_input_delay {*}$outside -max 550 $east_in
set_input_delay {*}$outside -min $early_input $east_in
set_output_delay {*}$outside -max 550 $east_out
set_output_delay {*}$outside -min 0 $east_out

# west edge: scan chains, quiet in this mode but still clocked
set scan_ports_in [get_ports {scan_en scan_in}]
set scan_ports_out [get_ports {scan_out}]
set_input_delay {*}$outside -max 500 $scan_ports_in
set_input_delay {*}$outside -min $early_input $scan_ports_in
set_output_delay {*}$outside -max 500 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# The scan inputs reach only SI pins of scan flops whose SE follows scan_en (make scan-reach-port), and
# SI is deselected unless the chains shift, which the shift mode times at 200 MHz. Their setup at the
# core clock is therefore not a real path; hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
