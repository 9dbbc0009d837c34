PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# DESIGN
export DESIGN_NAME = contrail_pss
export DESIGN_NICKNAME = contrail_pss
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_DIR)/flow/contrail_pss.sdc

# MACROS
SRAM_MASTERS = fakeram7_64x256 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# SYNTHESIS
# RVT comes first, so flops, ties and clock buffers are RVT
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
