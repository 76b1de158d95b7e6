# ORFS settings for ossining_chip, used for synthesis only

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ossining_chip
export DESIGN_NICKNAME = ossining
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(wildcard $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json)))
export SDC_FILE ?= $(PROJECT_DIR)/sdc/func.sdc

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# ABC maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Blackbox every Liberty cell in the slang frontend, the SRAMs among them
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_INSBUF = 0

# ABC would use input pads as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
