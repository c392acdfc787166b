# every clock shifts at 200 MHz (times in ps, loads in fF)
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]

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

# Every scan flop takes its scan input for the whole mode. scan_en also enables chain 35 on mgmt_clk,
# and left free here its paths there fall under the one-period bound of the core to management
# crossings below, which they can't meet, while a bound or cut of their own matches no path before scan
# is inserted. The flow times them instead (flow/pfu_top/setup.tcl), and the partition's shift mode
# times its own.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# scan: chain 35 runs on mgmt_clk, the others and the enable on core_clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max 1500 [get_ports {scan_in[35]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$mgmt -max 1500 [get_ports {scan_out[35]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[35]}]

# functional ports on core_clk
set core_in [get_ports {rp*_in_valid rp*_in_hdr[*] rp*_out_ready axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast inv_valid inv_data[*]}]
set core_out [get_ports {rp*_in_ready rp*_out_valid rp*_out_hdr[*] axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready inv_ready}]
set_input_delay {*}$core -max 1500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 1500 $core_out
set_output_delay {*}$core -min 0 $core_out

# register port, on mgmt_clk
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mgmt -max 1500 $reg_in
set_input_delay {*}$mgmt -min 0 $reg_in
set_output_delay {*}$mgmt -max 1500 $reg_out
set_output_delay {*}$mgmt -min 0 $reg_out

# resets: asserted asynchronously and released through the reset synchronisers, so the raw input has no
# clock; it is held to one core period so that the release reaches both synchronisers within a cycle
set resets [get_ports {core_rst_n mgmt_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port, management to core: the tester's clocks have no fixed phase, and the request level and
# held fields cross as in functional mode, through a two-stage synchroniser and capture after it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# register port, core to management: the acknowledge and idle levels cross through two-stage
# synchronisers, and the read data is held until the synchronised acknowledge takes it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
