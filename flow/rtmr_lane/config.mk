# rtmr_lane synthesis (ORFS)

export DESIGN_NAME = rtmr_lane
export DESIGN_NICKNAME = rtmr_lane
export PLATFORM = asap7

# Sources and constraints
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/rtmr_lane.json
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtmr_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Library: slow corner, LVT first so that flops and clock buffers are LVT. SLVT is left to
# timing repair, which keeps it under its 25% share of cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# ABC maps for clk_core, the fastest clock. Set here, not read from the SDC, so that constraint
# edits leave the netlist alone.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Mapping for speed at this size. The stock full- and half-adder map leaves slow carry chains at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every unit keeps its module, so cells carry the unit's name into timing reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register arrays are mapped to flip-flops ahead of synthesis, one word to a register
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/common/synth_names.tcl
