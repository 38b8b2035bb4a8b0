include = "signoff/psb_partition.limits.toml"
design = "designs/psb_partition.json"

[files]
synth = "build/psb_partition/synth.v"
def = "build/psb_partition/final.def"
gds = "build/psb_partition/final.gds"

# The bench's model writes whole words; the kit's ORs them
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/psb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psb_partition_shift.sdc"]

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

# West edge: flop to flop through the top's wire, in every placement. The
# minimum of -15 ps comes from the designed clock band at FF (release 1.3)
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "prog_*"
modes = ["func"]
input_ns = [-0.015, 0.5]
output_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "free_*"
modes = ["func"]
output_ns = [-0.015, 0.5]
load_ff = 10

[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [-0.015, 0.5]
output_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"

# East edge: the top's channel budget and its port buffer
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports leave on the west edge beside the write bus
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.015, 0.5]
load_ff = 10

# Scan shift: the tester's clock, every port at 40% of it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The command word's column (bits 35:24) is zero for a whole page, and the
# three opcodes 80h, 11h and 10h leave bits 41, 42, 43, 45 and 46 low
[[allow]]
what = "constant_output"
names = ["ch0_cmd[24]", "ch0_cmd[25]", "ch0_cmd[26]", "ch0_cmd[27]", "ch0_cmd[28]", "ch0_cmd[29]", "ch0_cmd[30]", "ch0_cmd[31]", "ch0_cmd[32]", "ch0_cmd[33]", "ch0_cmd[34]", "ch0_cmd[35]", "ch0_cmd[41]", "ch0_cmd[42]", "ch0_cmd[43]", "ch0_cmd[45]", "ch0_cmd[46]", "ch1_cmd[24]", "ch1_cmd[25]", "ch1_cmd[26]", "ch1_cmd[27]", "ch1_cmd[28]", "ch1_cmd[29]", "ch1_cmd[30]", "ch1_cmd[31]", "ch1_cmd[32]", "ch1_cmd[33]", "ch1_cmd[34]", "ch1_cmd[35]", "ch1_cmd[41]", "ch1_cmd[42]", "ch1_cmd[43]", "ch1_cmd[45]", "ch1_cmd[46]"]
reason = "command word bits that the interface specification fixes at 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
