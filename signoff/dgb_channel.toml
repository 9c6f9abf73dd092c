# Channel partition dgb_channel: implementation files, modes and port budgets
include = "signoff/dgb_channel.limits.toml"
design = "designs/dgb_channel.json"

[files]
synth = "build/dgb_channel/results/asap7/dgb_channel/base/1_2_yosys.v"
odb = "build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.odb"
gds = "build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dgb_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgb_channel/shift.sdc"]

# Port budgets in the functional mode: the PHY's 424 ps and the top's port strip (110 ps) on every port,
# tightened to 60% of the period on the west edge, where a top station can stand 90 um away
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.534]
output_ns = [0.0, 0.534]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

# Scan shift: 30% of the 10 ns period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Retry RAM, with a model that has the LEF's ports
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Scan flops and chains come from the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches eight chains from scan_in to scan_out after global placement; the RTL leaves scan_in unread and ties scan_out low"
