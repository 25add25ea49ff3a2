include = ["signoff/act_top.limits.toml", "signoff/act_top_bumps.toml"]
design = "designs/act_top.json"

[files]
synth = "build/top/synth/act_top.v"
odb = "build/top/final/act_top.odb"
gds = "build/top/final/act_top.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "act_tracker"
lef = "build/tracker/views/act_tracker.lef"
gds = "build/tracker/final/act_tracker.gds"
lib = { SS = "build/tracker/views/act_tracker_SS.lib", TT = "build/tracker/views/act_tracker_TT.lib", FF = "build/tracker/views/act_tracker_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/act_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/act_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/act_top_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, and the RTL ties scan_out low"
