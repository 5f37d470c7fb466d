export DESIGN_NAME = pse_tile
export DESIGN_NICKNAME = tile
export PLATFORM = asap7

export VERILOG_FILES = $(PSE_RTL_FILES)
export SDC_FILE = $(PSE_ROOT)/flow/constraints/tile_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PSE_ROOT)/flow/synth.mk
