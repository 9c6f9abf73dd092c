# Sign-off of dgb_top with the partition of the late ECO on the replay start, against the closed top
include = ["signoff/dgb_top.limits.toml", "$frozen_except"]
design = "designs/dgb_top_eco.json"
patience = 4

# The ECO'd partition's abstract, and the cells that the top's timing stage moved. make top-eco-signoff
# passes the list that top-eco wrote; the default file names none, which holds while that stage has not run.
[vars]
channel_views = "build/dgb_channel_eco/views"
frozen_except = "signoff/dgb_top_eco.except.toml"

[files]
synth = "build/dgb_top/synth.v"
odb = "build/dgb_top_eco/final.odb"
gds = "build/dgb_top_eco/final.gds"

# The top keeps its ports, pins, cells and clock tree as closed; only the timing stage may add buffers,
# resize cells and move the resized ones
[frozen]
start = "build/dgb_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the partition keeps its outline and pins, so the top only relinks its eight instances to the new views; hold, slew and capacitance repair runs where those views leave more misses than the frozen ones"

[[mode]]
name = "func"
sdc = ["constraints/dgb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgb_top/shift.sdc"]

# Hardened partition after the ECO, placed eight times; its views come from its ECO database, and its
# sign-off is the ECO's own run
[[macro]]
name = "dgb_channel"
lef = "$channel_views/dgb_channel.lef"
gds = "$channel_views/dgb_channel.gds"
lib = { slow = "$channel_views/dgb_channel_slow.lib", typical = "$channel_views/dgb_channel_typ.lib", fast = "$channel_views/dgb_channel_fast.lib" }
report = "build/signoff/dgb_channel_eco/report.json"

# Retry RAM inside each partition, with the project's model in place of the kit's
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own eight chains through its registers after synthesis, and the partitions' chains come stitched in their layout"

# Bumps on M9: each rail's bumps 50 um apart in both directions, VSS offset from VDD by half a pitch,
# 16 um pads. Each bump feeds the M9 straps of its rail under its pad (scripts/top_power_sources.tcl).
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.540, 25.000],
  ["M9", 30.540, 25.000],
  ["M9", 70.540, 25.000],
  ["M9", 78.540, 25.000],
  ["M9", 118.540, 25.000],
  ["M9", 126.540, 25.000],
  ["M9", 174.540, 25.000],
  ["M9", 182.540, 25.000],
  ["M9", 222.540, 25.000],
  ["M9", 230.540, 25.000],
  ["M9", 270.540, 25.000],
  ["M9", 278.540, 25.000],
  ["M9", 22.540, 75.000],
  ["M9", 30.540, 75.000],
  ["M9", 70.540, 75.000],
  ["M9", 78.540, 75.000],
  ["M9", 118.540, 75.000],
  ["M9", 126.540, 75.000],
  ["M9", 174.540, 75.000],
  ["M9", 182.540, 75.000],
  ["M9", 222.540, 75.000],
  ["M9", 230.540, 75.000],
  ["M9", 270.540, 75.000],
  ["M9", 278.540, 75.000],
  ["M9", 22.540, 125.000],
  ["M9", 30.540, 125.000],
  ["M9", 70.540, 125.000],
  ["M9", 78.540, 125.000],
  ["M9", 118.540, 125.000],
  ["M9", 126.540, 125.000],
  ["M9", 174.540, 125.000],
  ["M9", 182.540, 125.000],
  ["M9", 222.540, 125.000],
  ["M9", 230.540, 125.000],
  ["M9", 270.540, 125.000],
  ["M9", 278.540, 125.000],
  ["M9", 22.540, 175.000],
  ["M9", 30.540, 175.000],
  ["M9", 70.540, 175.000],
  ["M9", 78.540, 175.000],
  ["M9", 118.540, 175.000],
  ["M9", 126.540, 175.000],
  ["M9", 174.540, 175.000],
  ["M9", 182.540, 175.000],
  ["M9", 222.540, 175.000],
  ["M9", 230.540, 175.000],
  ["M9", 270.540, 175.000],
  ["M9", 278.540, 175.000],
  ["M9", 22.540, 225.000],
  ["M9", 30.540, 225.000],
  ["M9", 70.540, 225.000],
  ["M9", 78.540, 225.000],
  ["M9", 118.540, 225.000],
  ["M9", 126.540, 225.000],
  ["M9", 174.540, 225.000],
  ["M9", 182.540, 225.000],
  ["M9", 222.540, 225.000],
  ["M9", 230.540, 225.000],
  ["M9", 270.540, 225.000],
  ["M9", 278.540, 225.000],
  ["M9", 22.540, 275.000],
  ["M9", 30.540, 275.000],
  ["M9", 70.540, 275.000],
  ["M9", 78.540, 275.000],
  ["M9", 118.540, 275.000],
  ["M9", 126.540, 275.000],
  ["M9", 174.540, 275.000],
  ["M9", 182.540, 275.000],
  ["M9", 222.540, 275.000],
  ["M9", 230.540, 275.000],
  ["M9", 270.540, 275.000],
  ["M9", 278.540, 275.000],
  ["M9", 22.540, 325.000],
  ["M9", 30.540, 325.000],
  ["M9", 70.540, 325.000],
  ["M9", 78.540, 325.000],
  ["M9", 118.540, 325.000],
  ["M9", 126.540, 325.000],
  ["M9", 174.540, 325.000],
  ["M9", 182.540, 325.000],
  ["M9", 222.540, 325.000],
  ["M9", 230.540, 325.000],
  ["M9", 270.540, 325.000],
  ["M9", 278.540, 325.000],
  ["M9", 22.540, 375.000],
  ["M9", 30.540, 375.000],
  ["M9", 70.540, 375.000],
  ["M9", 78.540, 375.000],
  ["M9", 118.540, 375.000],
  ["M9", 126.540, 375.000],
  ["M9", 174.540, 375.000],
  ["M9", 182.540, 375.000],
  ["M9", 222.540, 375.000],
  ["M9", 230.540, 375.000],
  ["M9", 270.540, 375.000],
  ["M9", 278.540, 375.000],
  ["M9", 22.540, 425.000],
  ["M9", 30.540, 425.000],
  ["M9", 70.540, 425.000],
  ["M9", 78.540, 425.000],
  ["M9", 118.540, 425.000],
  ["M9", 126.540, 425.000],
  ["M9", 174.540, 425.000],
  ["M9", 182.540, 425.000],
  ["M9", 222.540, 425.000],
  ["M9", 230.540, 425.000],
  ["M9", 270.540, 425.000],
  ["M9", 278.540, 425.000],
  ["M9", 22.540, 475.000],
  ["M9", 30.540, 475.000],
  ["M9", 70.540, 475.000],
  ["M9", 78.540, 475.000],
  ["M9", 118.540, 475.000],
  ["M9", 126.540, 475.000],
  ["M9", 174.540, 475.000],
  ["M9", 182.540, 475.000],
  ["M9", 222.540, 475.000],
  ["M9", 230.540, 475.000],
  ["M9", 270.540, 475.000],
  ["M9", 278.540, 475.000],
  ["M9", 22.540, 525.000],
  ["M9", 30.540, 525.000],
  ["M9", 70.540, 525.000],
  ["M9", 78.540, 525.000],
  ["M9", 118.540, 525.000],
  ["M9", 126.540, 525.000],
  ["M9", 174.540, 525.000],
  ["M9", 182.540, 525.000],
  ["M9", 222.540, 525.000],
  ["M9", 230.540, 525.000],
  ["M9", 270.540, 525.000],
  ["M9", 278.540, 525.000],
  ["M9", 22.540, 575.000],
  ["M9", 30.540, 575.000],
  ["M9", 70.540, 575.000],
  ["M9", 78.540, 575.000],
  ["M9", 118.540, 575.000],
  ["M9", 126.540, 575.000],
  ["M9", 174.540, 575.000],
  ["M9", 182.540, 575.000],
  ["M9", 222.540, 575.000],
  ["M9", 230.540, 575.000],
  ["M9", 270.540, 575.000],
  ["M9", 278.540, 575.000],
  ["M9", 22.540, 625.000],
  ["M9", 30.540, 625.000],
  ["M9", 70.540, 625.000],
  ["M9", 78.540, 625.000],
  ["M9", 118.540, 625.000],
  ["M9", 126.540, 625.000],
  ["M9", 174.540, 625.000],
  ["M9", 182.540, 625.000],
  ["M9", 222.540, 625.000],
  ["M9", 230.540, 625.000],
  ["M9", 270.540, 625.000],
  ["M9", 278.540, 625.000],
  ["M9", 22.540, 675.000],
  ["M9", 30.540, 675.000],
  ["M9", 70.540, 675.000],
  ["M9", 78.540, 675.000],
  ["M9", 118.540, 675.000],
  ["M9", 126.540, 675.000],
  ["M9", 174.540, 675.000],
  ["M9", 182.540, 675.000],
  ["M9", 222.540, 675.000],
  ["M9", 230.540, 675.000],
  ["M9", 270.540, 675.000],
  ["M9", 278.540, 675.000],
  ["M9", 22.540, 725.000],
  ["M9", 30.540, 725.000],
  ["M9", 70.540, 725.000],
  ["M9", 78.540, 725.000],
  ["M9", 118.540, 725.000],
  ["M9", 126.540, 725.000],
  ["M9", 174.540, 725.000],
  ["M9", 182.540, 725.000],
  ["M9", 222.540, 725.000],
  ["M9", 230.540, 725.000],
  ["M9", 270.540, 725.000],
  ["M9", 278.540, 725.000],
]
sources.VSS = [
  ["M9", 42.540, 50.000],
  ["M9", 50.540, 50.000],
  ["M9", 98.540, 50.000],
  ["M9", 106.540, 50.000],
  ["M9", 146.540, 50.000],
  ["M9", 154.540, 50.000],
  ["M9", 194.540, 50.000],
  ["M9", 202.540, 50.000],
  ["M9", 242.540, 50.000],
  ["M9", 250.540, 50.000],
  ["M9", 298.540, 50.000],
  ["M9", 306.540, 50.000],
  ["M9", 42.540, 100.000],
  ["M9", 50.540, 100.000],
  ["M9", 98.540, 100.000],
  ["M9", 106.540, 100.000],
  ["M9", 146.540, 100.000],
  ["M9", 154.540, 100.000],
  ["M9", 194.540, 100.000],
  ["M9", 202.540, 100.000],
  ["M9", 242.540, 100.000],
  ["M9", 250.540, 100.000],
  ["M9", 298.540, 100.000],
  ["M9", 306.540, 100.000],
  ["M9", 42.540, 150.000],
  ["M9", 50.540, 150.000],
  ["M9", 98.540, 150.000],
  ["M9", 106.540, 150.000],
  ["M9", 146.540, 150.000],
  ["M9", 154.540, 150.000],
  ["M9", 194.540, 150.000],
  ["M9", 202.540, 150.000],
  ["M9", 242.540, 150.000],
  ["M9", 250.540, 150.000],
  ["M9", 298.540, 150.000],
  ["M9", 306.540, 150.000],
  ["M9", 42.540, 200.000],
  ["M9", 50.540, 200.000],
  ["M9", 98.540, 200.000],
  ["M9", 106.540, 200.000],
  ["M9", 146.540, 200.000],
  ["M9", 154.540, 200.000],
  ["M9", 194.540, 200.000],
  ["M9", 202.540, 200.000],
  ["M9", 242.540, 200.000],
  ["M9", 250.540, 200.000],
  ["M9", 298.540, 200.000],
  ["M9", 306.540, 200.000],
  ["M9", 42.540, 250.000],
  ["M9", 50.540, 250.000],
  ["M9", 98.540, 250.000],
  ["M9", 106.540, 250.000],
  ["M9", 146.540, 250.000],
  ["M9", 154.540, 250.000],
  ["M9", 194.540, 250.000],
  ["M9", 202.540, 250.000],
  ["M9", 242.540, 250.000],
  ["M9", 250.540, 250.000],
  ["M9", 298.540, 250.000],
  ["M9", 306.540, 250.000],
  ["M9", 42.540, 300.000],
  ["M9", 50.540, 300.000],
  ["M9", 98.540, 300.000],
  ["M9", 106.540, 300.000],
  ["M9", 146.540, 300.000],
  ["M9", 154.540, 300.000],
  ["M9", 194.540, 300.000],
  ["M9", 202.540, 300.000],
  ["M9", 242.540, 300.000],
  ["M9", 250.540, 300.000],
  ["M9", 298.540, 300.000],
  ["M9", 306.540, 300.000],
  ["M9", 42.540, 350.000],
  ["M9", 50.540, 350.000],
  ["M9", 98.540, 350.000],
  ["M9", 106.540, 350.000],
  ["M9", 146.540, 350.000],
  ["M9", 154.540, 350.000],
  ["M9", 194.540, 350.000],
  ["M9", 202.540, 350.000],
  ["M9", 242.540, 350.000],
  ["M9", 250.540, 350.000],
  ["M9", 298.540, 350.000],
  ["M9", 306.540, 350.000],
  ["M9", 42.540, 400.000],
  ["M9", 50.540, 400.000],
  ["M9", 98.540, 400.000],
  ["M9", 106.540, 400.000],
  ["M9", 146.540, 400.000],
  ["M9", 154.540, 400.000],
  ["M9", 194.540, 400.000],
  ["M9", 202.540, 400.000],
  ["M9", 242.540, 400.000],
  ["M9", 250.540, 400.000],
  ["M9", 298.540, 400.000],
  ["M9", 306.540, 400.000],
  ["M9", 42.540, 450.000],
  ["M9", 50.540, 450.000],
  ["M9", 98.540, 450.000],
  ["M9", 106.540, 450.000],
  ["M9", 146.540, 450.000],
  ["M9", 154.540, 450.000],
  ["M9", 194.540, 450.000],
  ["M9", 202.540, 450.000],
  ["M9", 242.540, 450.000],
  ["M9", 250.540, 450.000],
  ["M9", 298.540, 450.000],
  ["M9", 306.540, 450.000],
  ["M9", 42.540, 500.000],
  ["M9", 50.540, 500.000],
  ["M9", 98.540, 500.000],
  ["M9", 106.540, 500.000],
  ["M9", 146.540, 500.000],
  ["M9", 154.540, 500.000],
  ["M9", 194.540, 500.000],
  ["M9", 202.540, 500.000],
  ["M9", 242.540, 500.000],
  ["M9", 250.540, 500.000],
  ["M9", 298.540, 500.000],
  ["M9", 306.540, 500.000],
  ["M9", 42.540, 550.000],
  ["M9", 50.540, 550.000],
  ["M9", 98.540, 550.000],
  ["M9", 106.540, 550.000],
  ["M9", 146.540, 550.000],
  ["M9", 154.540, 550.000],
  ["M9", 194.540, 550.000],
  ["M9", 202.540, 550.000],
  ["M9", 242.540, 550.000],
  ["M9", 250.540, 550.000],
  ["M9", 298.540, 550.000],
  ["M9", 306.540, 550.000],
  ["M9", 42.540, 600.000],
  ["M9", 50.540, 600.000],
  ["M9", 98.540, 600.000],
  ["M9", 106.540, 600.000],
  ["M9", 146.540, 600.000],
  ["M9", 154.540, 600.000],
  ["M9", 194.540, 600.000],
  ["M9", 202.540, 600.000],
  ["M9", 242.540, 600.000],
  ["M9", 250.540, 600.000],
  ["M9", 298.540, 600.000],
  ["M9", 306.540, 600.000],
  ["M9", 42.540, 650.000],
  ["M9", 50.540, 650.000],
  ["M9", 98.540, 650.000],
  ["M9", 106.540, 650.000],
  ["M9", 146.540, 650.000],
  ["M9", 154.540, 650.000],
  ["M9", 194.540, 650.000],
  ["M9", 202.540, 650.000],
  ["M9", 242.540, 650.000],
  ["M9", 250.540, 650.000],
  ["M9", 298.540, 650.000],
  ["M9", 306.540, 650.000],
  ["M9", 42.540, 700.000],
  ["M9", 50.540, 700.000],
  ["M9", 98.540, 700.000],
  ["M9", 106.540, 700.000],
  ["M9", 146.540, 700.000],
  ["M9", 154.540, 700.000],
  ["M9", 194.540, 700.000],
  ["M9", 202.540, 700.000],
  ["M9", 242.540, 700.000],
  ["M9", 250.540, 700.000],
  ["M9", 298.540, 700.000],
  ["M9", 306.540, 700.000],
]
