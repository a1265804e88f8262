# OpenROAD-flow-scripts synthesis of bte_top on ASAP7

export DESIGN_NAME = bte_top
export DESIGN_NICKNAME = bte
export PLATFORM = asap7

# Sources
DESIGN_JSON ?= design.json
export VERILOG_FILES := $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS := $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(abspath flow/synth.sdc)

# Macros, with their typical-only views in both corners
MACROS = fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Threshold flavours. LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT ?= LVT RVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic at 1 GHz, so adders go through ABC with the project's script.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(abspath flow/synth.tcl)
export SYNTH_ABC_SCRIPT = $(abspath flow/abc_map.script)
# The NCO's sine and cosine table (24 by 256) is a ROM that maps to gates.
export SYNTH_MEMORY_MAX_BITS = 8192
# Register arrays mapped to flops under their RTL names before the memory passes
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_canonicalize.tcl)

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
