# Top dgb_top with the late ECO's patches: function only, on the patched copy in build/eco/src
include = "signoff/dgb_top.limits.toml"
design = "designs/dgb_top_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/dgb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgb_top/shift.sdc"]

# The partition stands as its RTL here, with the retry RAM's model
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own eight chains through its registers after synthesis, and the partitions' chains come stitched in their layout"
