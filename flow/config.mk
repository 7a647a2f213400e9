PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
SRAM_VIEWS ?= $(BUILD_ROOT)/sram

export DESIGN_NAME = weser_vr
export DESIGN_NICKNAME = weser_vr
export PLATFORM = sky130hd

# sources in the order of design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# LANES 1 is the fallback size of the architecture
LANES ?= 2
export VERILOG_TOP_PARAMS = LANES $(LANES)

# run-time SRAM views, see flow/sram_views.tcl
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib)

# fast arithmetic: ABC's area script (abc_area.script), with Kogge-Stone carry
# chains and no full-adder cells, which map sums to slow ripple chains at the
# slow corner
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# keep module boundaries so that equal registers of the two lanes are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
