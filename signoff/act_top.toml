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

[[allow]]
what = "unread_input"
names = ["tx_data[57]", "tx_data[58]", "tx_data[59]", "tx_data[60]", "tx_data[61]", "tx_data[62]", "tx_data[63]",
         "rx_data[16]", "rx_data[17]", "rx_data[18]", "rx_data[19]", "rx_data[20]", "rx_data[21]", "rx_data[22]", "rx_data[23]",
         "rx_data[24]", "rx_data[25]", "rx_data[26]", "rx_data[27]", "rx_data[28]", "rx_data[29]", "rx_data[30]", "rx_data[31]",
         "rx_data[57]", "rx_data[58]", "rx_data[59]", "rx_data[60]", "rx_data[61]", "rx_data[62]", "rx_data[63]",
         "rt_data[16]", "rt_data[17]", "rt_data[18]", "rt_data[19]", "rt_data[20]", "rt_data[21]", "rt_data[22]", "rt_data[23]",
         "rt_data[24]", "rt_data[25]", "rt_data[26]", "rt_data[27]", "rt_data[28]", "rt_data[29]", "rt_data[30]", "rt_data[31]",
         "rt_data[57]", "rt_data[58]", "rt_data[59]", "rt_data[60]", "rt_data[61]", "rt_data[62]", "rt_data[63]"]
reason = "bits that the event formats leave unlisted, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "registers are 32-bit and decoded on address bits 11:2, and the protection type is ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
         "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "no writable register field occupies these bits (interface, AXI4-Lite registers)"

[[allow]]
what = "constant_output"
names = ["flrsp_data[2]", "flrsp_data[3]", "flrsp_data[4]", "flrsp_data[5]", "flrsp_data[6]", "flrsp_data[7]", "flrsp_data[8]"]
reason = "bits 8:2 of a flush response are zero (interface, Event formats)"
