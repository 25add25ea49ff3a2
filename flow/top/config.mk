export DESIGN_NAME = act_top
export PLATFORM = asap7

export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/act_top.json"))["files"]))')
export SDC_FILE = constraints/act_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# register file macros and the hardened partition, whose liberty view keeps its RTL out of synthesis
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/act_tracker.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/act_tracker_SS.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

include flow/top/floorplan.mk
include flow/top/place.mk
