# rtmr_top synthesis (ORFS), with the hardened lane and the SRAMs as black boxes

export DESIGN_NAME = rtmr_top
export DESIGN_NICKNAME = rtmr_top
export PLATFORM = asap7

# Sources and constraints
# The lane's modules are read with the rest, but rtmr_lane itself comes from its Liberty view,
# which makes it a black box.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtmr_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
# LANE_VIEWS holds the lane's abstract and its slow-corner view, written from the placed lane.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/rtmr_top/lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(LANE_VIEWS)/rtmr_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(LANE_VIEWS)/rtmr_lane_slow.lib

# Library: slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping as in the lane
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat: the floorplan finds units by the register names, which keep their hierarchy.
export SYNTH_HIERARCHICAL = 0

# Register arrays are mapped to flip-flops ahead of synthesis, one word to a register
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/common/synth_names.tcl
