# Channel partition dgb_channel with the late ECO's patches: function only, on the patched copy in build/eco/src
include = "signoff/dgb_channel.limits.toml"
design = "designs/dgb_channel_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/dgb_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgb_channel/shift.sdc"]

# Retry RAM, with a model that has the LEF's ports
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/macros/fakeregfile_64x64.v"]

# Scan flops and chains come from the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches eight chains from scan_in to scan_out after global placement; the RTL leaves scan_in unread and ties scan_out low"
