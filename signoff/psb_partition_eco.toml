include = "signoff/psb_partition.limits.toml"
# Release 1.2: the write-protect ECO on release 1.1's routed partition
design = "designs/psb_partition_eco.json"

[files]
synth = "build/psb_partition_eco/synth.v"
def = "build/psb_partition_eco/final.def"
gds = "build/psb_partition_eco/final.gds"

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

# West edge: flop to flop through the top's wire, in every placement
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "prog_*"
modes = ["func"]
input_ns = [-0.03, 0.5]
output_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "free_*"
modes = ["func"]
output_ns = [-0.03, 0.5]
load_ff = 10

[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [-0.03, 0.5]
output_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.03, 0.5]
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
input_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.03, 0.5]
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

# The ECO starts from release 1.1's routed partition. The patch removes the
# gates of the old cones that lost their last load: 61 cells, listed in
# build/psb_partition_eco/reports/1_function_changes.rpt and copied here.
[frozen]
start = "build/psb_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_11185_", "_11186_", "_11187_", "_11201_", "_11202_", "_11222_", "_14705_", "_14706_", "_14761_", "_14762_", "_14763_", "_14809_", "_14849_", "_14858_", "_14867_", "_14887_", "_14904_", "_14905_", "_14924_", "_14950_", "_14966_", "_14981_", "_15010_", "_15020_", "_15027_", "_15028_", "_15030_", "_15031_", "_15037_", "_15038_", "_15039_", "_15041_", "_15042_", "_15067_", "_15077_", "_15087_", "_15100_", "_15133_", "_15148_", "_15159_", "_15168_", "_15181_", "_15198_", "_15211_", "_15222_", "_15285_", "_15286_", "_15287_", "_15288_", "_15289_", "_15303_", "_15304_", "_15305_", "_15306_", "_15307_", "_15334_", "_15337_", "_15358_", "remap10929", "rebuffer4699", "rebuffer4702"]
reason = "gates of the released cones that the patched logic replaced, swept once they drove nothing"

# Targets of the ECO, set from the patch: 65 gates built for 35 changed
# endpoints, 61 swept, up to 35 buffers for the fixes around them, no
# released cell resized or moved. The router also rewires nets beside the
# changed ones, so the rerouted nets are bounded at 10% of the partition's
# 16,143 routed nets.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 61

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1600
