# ------------------------------------------------------------------------------
# config.mk   OpenROAD-flow-scripts settings for Jonquil-CCU
# ------------------------------------------------------------------------------

CONFIG_DIR                 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR                := $(abspath $(CONFIG_DIR)/..)

export DESIGN_NAME          = jonquil_ccu
export DESIGN_NICKNAME      = jonquil_ccu
export PLATFORM             = asap7

# ==============================================================================
# Sources and views
# ==============================================================================

RTL_FILES                  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES        = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
# The flow repairs both modes from one merged file. Sign-off reads the mode
# files of flow/sdc.
export SDC_FILE             = $(PROJECT_DIR)/flow/sdc/jonquil_ccu_flow.sdc

PLL_VIEWS                   = $(PROJECT_DIR)/views
RAM_LEF                     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RAM_LIB                     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS      = $(RAM_LEF) $(PLL_VIEWS)/ccu_pll.lef
export ADDITIONAL_LIBS      = $(RAM_LIB) $(PLL_VIEWS)/ccu_pll_ss.lib

# The SRAM has a typical view only, so it sits in both corner lists.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(PLL_VIEWS)/ccu_pll_ss.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(PLL_VIEWS)/ccu_pll_ff.lib

# ==============================================================================
# Synthesis
# ==============================================================================

COMPRESS_BYTES             ?= 32
export COMPRESS_BYTES
export VERILOG_TOP_PARAMS   = COMPRESS_BYTES $(COMPRESS_BYTES)

export SYNTH_HDL_FRONTEND   = slang
export CORNER               = WC
export ABC_CLOCK_PERIOD_IN_PS = 909

# LVT comes first, so flops, ties and clock cells are LVT, and ABC may take
# RVT or SLVT where that serves a path.
export ASAP7_USE_VT         = LVT RVT SLVT

# The stock full and half adder map gives slow carry chains at this clock, so
# adders are left to ABC.
export ADDER_MAP_FILE       =
# State machines keep the RTL's encoding (-nofsm): a recoded state register
# has no partner in the RTL, and every register that reads it then fails the
# comparison with the RTL.
export SYNTH_ARGS           = -noabc -nofsm
