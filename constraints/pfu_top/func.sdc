# core clock (times in ps, loads in fF)
create_clock -name core_clk -period 1000 [get_ports core_clk]

# management clock
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the second-level and directory-pointer macros have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# scan shift is off in this mode; the flow leaves the enable free so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# root ports, south: headers in
set rp_in [get_ports {rp*_in_valid rp*_in_hdr[*]}]
set_input_delay {*}$core -max 400 $rp_in
set_input_delay {*}$core -min 0 $rp_in
set_output_delay {*}$core -max 400 [get_ports rp*_in_ready]
set_output_delay {*}$core -min 0 [get_ports rp*_in_ready]

# root ports, north: headers out
set rp_out [get_ports {rp*_out_valid rp*_out_hdr[*]}]
set_output_delay {*}$core -max 500 $rp_out
set_output_delay {*}$core -min 0 $rp_out
set_input_delay {*}$core -max 500 [get_ports rp*_out_ready]
set_input_delay {*}$core -min 0 [get_ports rp*_out_ready]

# axi4 read port for walks
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core -max 550 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 550 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# iommu invalidations
set inv_in [get_ports {inv_valid inv_data[*]}]
set_input_delay {*}$core -max 450 $inv_in
set_input_delay {*}$core -min 0 $inv_in
set_output_delay {*}$core -max 450 [get_ports inv_ready]
set_output_delay {*}$core -min 0 [get_ports inv_ready]

# register port, on mgmt_clk
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mgmt -max 1800 $reg_in
set_input_delay {*}$mgmt -min 0 $reg_in
set_output_delay {*}$mgmt -max 1800 $reg_out
set_output_delay {*}$mgmt -min 0 $reg_out

# scan: chain 35 runs on mgmt_clk, the others on core_clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max 500 [get_ports {scan_in[35]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$mgmt -max 500 [get_ports {scan_out[35]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[35]}]

# The scan inputs reach only SI pins of scan flops, here and inside each partition, whose SE follows
# scan_en (make scan-reach-top and scan-reach-port), and SI is deselected unless the chains shift,
# which the shift mode times at 200 MHz. Their setup in this mode is therefore not a real path; hold
# stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# resets: asserted asynchronously and released through the reset synchronisers, so the raw input has no
# clock; it is held to one core period so that the release reaches both synchronisers within a cycle
set resets [get_ports {core_rst_n mgmt_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port, management to core: the request level enters a two-stage synchroniser, and the held
# write, address and data fields are captured only once that synchronised request is seen, so they are
# stable for at least two core cycles; one core period keeps their skew inside the synchroniser's delay
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# register port, core to management: the acknowledge and idle levels enter two-stage synchronisers, and
# the read data is held from before the acknowledge until the request falls; one core period keeps the
# data ahead of the synchronised acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
