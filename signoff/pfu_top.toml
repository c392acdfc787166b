include = "signoff/pfu_top.limits.toml"
design = "designs/pfu_top.json"

# the top's build folder; another one, such as a trial's, by -D build=FOLDER
[vars]
build = "build/pfu_top"
port_build = "build/pfu_port"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_top/shift.sdc"]

# memories inside the partition, then the top's own
[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the hardened partition, by the views that the top's build took: those written from the routed
# partition, one corner a session, once it exists, else those of its placed database
[[macro]]
name = "pfu_port"
lef = "$build/port/pfu_port.lef"
gds = "$port_build/final.gds"
lib = { slow = "$build/port/pfu_port_slow.lib", typical = "$build/port/pfu_port_typical.lib", fast = "$build/port/pfu_port_fast.lib" }

# walks read one aligned 8-byte beat each, as the interface manual's AXI4 table fixes
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every walk read is one 8-byte INCR beat at an aligned address: arlen 0, arsize 3, arburst 01"

# inputs that the interface manual marks as ignored
[[allow]]
what = "unread_input"
names = ["axi_rlast", "inv_data[32]", "inv_data[33]", "inv_data[34]", "inv_data[35]", "inv_data[36]",
         "inv_data[37]", "inv_data[38]", "inv_data[39]", "inv_data[40]", "inv_data[41]", "inv_data[42]",
         "inv_data[43]", "inv_data[44]", "inv_data[45]", "inv_data[46]", "inv_data[47]", "inv_data[48]",
         "inv_data[49]", "inv_data[50]", "inv_data[51]", "inv_data[52]", "inv_data[53]", "inv_data[54]",
         "inv_data[55]", "inv_data[56]", "inv_data[57]", "inv_data[58]", "inv_data[59]", "inv_data[60]",
         "inv_data[61]", "inv_data[62]", "inv_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "every read is one beat, so each beat is its last; invalidation bits 63:32 are reserved; registers are 32-bit words"

# register port, the request level into core_clk and the acknowledge and busy levels back
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_mgmt.request", "u_reg_core.ack", "u_reg_core.busy"]
reason = "four-phase handshake levels, each held until the other side answers"

# register port, fields that the sender holds from before its level rises until the answer is seen
[[crossing]]
scheme = "qualified"
from = ["u_reg_mgmt.request_write", "u_reg_mgmt.request_address", "u_reg_mgmt.request_wdata", "u_reg_core.rdata"]
reason = "captured only after the synchronised request or acknowledge level, and stable until the handshake moves on"

# bits 7:5 of a partition's miss function are tied low inside it, so its timing view gives them no arc
[[crossing]]
scheme = "static"
from = ["u_port*.miss_function"]
to = ["u_miss_arbiter.held_function"]
reason = "a miss carries only functions 0 to 31, so bits 7:5 are constant 0; the other bits are timed by the view's arcs"

# the functional mode leaves the scan inputs' setup untimed, which makes them asynchronous inputs here;
# inside each partition they reach only SI pins of scan flops (make scan-reach)
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan_en holds every scan flop's SI deselected in the functional mode, so the chains' inputs do not change the state; the shift mode times them"

# resets, asserted asynchronously and released through the reset synchronisers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
reason = "outside pins, asserted asynchronously"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and their chains stitched after global placement"
