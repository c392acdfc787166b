# core clock at the shift rate, 200 MHz; times in ps, loads in fF
create_clock -name core_clk -period 5000 [get_ports core_clk]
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

# scan_en is left free, so that its paths to every scan flop's SE pin and every clock gate's test
# enable are timed within the shift period; the functional paths that it deselects are timed at the
# same rate

# drivers and loads of the top's wiring
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west edge: scan chains
set scan_ports_in [get_ports {scan_en scan_in}]
set scan_ports_out [get_ports {scan_out}]
set_input_delay {*}$outside -max 1500 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 1500 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# every other port at the same 30% of the shift period
set other_in [get_ports {rst_n in_valid in_hdr out_ready miss_ready fill_valid fill_slot fill_entry fill_fault fill_install inv_valid inv_kind inv_function inv_pasid cfg_req cfg_write cfg_addr cfg_wdata}]
set other_out [get_ports {in_ready out_valid out_hdr miss_valid miss_slot miss_function miss_pasid fill_ready inv_ready cfg_ack cfg_rdata}]
set_input_delay {*}$outside -max 1500 $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max 1500 $other_out
set_output_delay {*}$outside -min 0 $other_out
