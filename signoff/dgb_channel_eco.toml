# Channel partition dgb_channel after the late ECO on the replay start, against its frozen database
include = ["signoff/dgb_channel.limits.toml", "build/dgb_channel_eco/frozen_except.toml"]
design = "designs/dgb_channel_eco.json"

[files]
synth = "build/dgb_channel_eco/results/asap7/dgb_channel/eco/1_2_yosys.v"
odb = "build/dgb_channel_eco/results/asap7/dgb_channel/eco/6_final.odb"
gds = "build/dgb_channel_eco/results/asap7/dgb_channel/eco/6_final.gds"

# The ECO keeps the partition's outline, pins and places: only the cells it removed or moved, and the
# clock tree's new sinks, may differ. make channel-eco-changes writes those names from the two databases.
[frozen]
start = "build/dgb_channel/results/asap7/dgb_channel/timing_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the gates of the cones that the patched RTL replaces, moves only cells that timing repair resized, and hangs its new registers on existing clock leaves"

[[mode]]
name = "func"
sdc = ["constraints/dgb_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgb_channel/shift.sdc"]

# Port budgets in the functional mode, as for the frozen partition: the PHY's 424 ps and the top's port
# strip (110 ps) on every port, tightened to 60% of the period on the west edge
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

# Scan flops and chains come from the flow after synthesis, and the ECO's new flops join the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches eight chains from scan_in to scan_out after global placement; the RTL leaves scan_in unread and ties scan_out low"

# The ECO's own target: the retry loop stays within the specification's 8 cycles in every run. The replay
# start two bursts back has no figure; the testbench's eco run checks it burst by burst.
[[goal]]
figure = "bench_max_retry_loop_cycles"
max = 8
