include = "signoff/pfu_port.limits.toml"
design = "designs/pfu_port.json"

# the partition's build folder; another one, such as a trial's, by -D build=FOLDER
[vars]
build = "build/pfu_port"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfu_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_port/shift.sdc"]

# south edge: headers from the root port, 400 ps at the top and 20 ps of top wire; in_ready takes the same.
# Every input's minimum leaves 20 ps for the top's clock at FF after its trunk is balanced
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [-0.020, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset from the top's pipelined reset tree, beside the clock at the south centre
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.020, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north edge: headers to the mesh stop, 500 ps at the top and 20 ps of top wire; out_ready also
# crosses the north margin behind the top's port buffer
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [-0.020, 0.560]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east edge: the outermost instance's band wire sets the maximum, the innermost one's the minimum
[[timing.port]]
name = ["miss_*", "fill_*", "inv_*", "cfg_*"]
modes = ["func"]
input_ns = [-0.020, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports in functional mode, as at the top
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.020, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock: drive and load only
[[timing.port]]
name = ["core_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, at 30% of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the specification's utilization: cells, taps and macros over the core, as sign-off's placement check counts it
[[goal]]
figure = "utilisation_pct"
max = 52.0

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# the partition keys only functions 0 to 31, which is all that a miss can carry; the port keeps the
# interface's 8 bits so that the format stays that of the header
[[allow]]
what = "constant_output"
names = ["miss_function[5]", "miss_function[6]", "miss_function[7]"]
reason = "functions above 31 leave on the error path without a lookup, so a miss never carries one"

# bits 63:32 of a policy entry are reserved and must be zero; the fill carries the whole entry as read
[[allow]]
what = "unread_input"
names = ["fill_entry[32]", "fill_entry[33]", "fill_entry[34]", "fill_entry[35]", "fill_entry[36]",
         "fill_entry[37]", "fill_entry[38]", "fill_entry[39]", "fill_entry[40]", "fill_entry[41]",
         "fill_entry[42]", "fill_entry[43]", "fill_entry[44]", "fill_entry[45]", "fill_entry[46]",
         "fill_entry[47]", "fill_entry[48]", "fill_entry[49]", "fill_entry[50]", "fill_entry[51]",
         "fill_entry[52]", "fill_entry[53]", "fill_entry[54]", "fill_entry[55]", "fill_entry[56]",
         "fill_entry[57]", "fill_entry[58]", "fill_entry[59]", "fill_entry[60]", "fill_entry[61]",
         "fill_entry[62]", "fill_entry[63]"]
reason = "bits 63:32 of a policy entry are reserved; the walker's entry check faults an entry that sets them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and their chains stitched after global placement"
