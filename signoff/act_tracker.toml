include = "signoff/act_tracker.limits.toml"
design = "designs/act_tracker.json"

[files]
synth = "build/tracker/synth/act_tracker.v"
odb = "build/tracker/final/act_tracker.odb"
gds = "build/tracker/final/act_tracker.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/act_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/act_tracker_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/act_tracker_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, and the RTL ties scan_out low"
