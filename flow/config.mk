PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/..)
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = src_translator
export DESIGN_NICKNAME = src_translator
export PLATFORM = ihp-sg13g2
export PROJECT_FLOW = $(PROJECT)/flow
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_FLOW)/flow.sdc

# views
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# wire estimates
# The stock stages read the layer values from this file instead of the platform's, except detailed
# placement, which sources the platform's file itself but times nothing with it.
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW)/rc.tcl

include $(PROJECT_FLOW)/synth.mk
include $(PROJECT_FLOW)/floorplan.mk
include $(PROJECT_FLOW)/place.mk
include $(PROJECT_FLOW)/cts.mk
include $(PROJECT_FLOW)/route.mk
include $(PROJECT_FLOW)/detail.mk
