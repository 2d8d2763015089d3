# hopeite_acq on IHP SG13G2: settings for the OpenROAD flow scripts, by stage
BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_LIB_DIR := $(abspath $(BLOCK_DIR)/../lib)

export DESIGN_NAME = hopeite_acq
export DESIGN_NICKNAME = hopeite_acq
export PLATFORM = ihp-sg13g2

# SRAM views, slow and fast for timing, typical for power
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Setup and hold are repaired at both corners
export CORNERS = slow fast

include $(BLOCK_DIR)/synth.mk
include $(BLOCK_DIR)/floorplan.mk
include $(BLOCK_DIR)/place.mk
include $(BLOCK_DIR)/cts.mk
include $(BLOCK_DIR)/route.mk
include $(BLOCK_DIR)/final.mk
