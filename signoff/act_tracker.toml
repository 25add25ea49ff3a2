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

# partition port budgets, derived from the spine's timing (Pambiche-ACT integration notes, Port budgets)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A chain's last flop drives its scan_out pin, and outside shift mode that path reaches the top's
# scan_out port, which has 590 ps of output delay, so the partition keeps 341 ps of it.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["credit_return*", "ret_valid", "ret_data*", "init_done", "proto_err*", "stale*", "ecc_corr*", "ecc_uncorr*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, and the RTL ties scan_out low"
