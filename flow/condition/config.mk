export DESIGN_NAME = pse_condition
export DESIGN_NICKNAME = condition
export PLATFORM = asap7

export VERILOG_FILES = $(PSE_RTL_FILES)
export SDC_FILE = $(PSE_ROOT)/flow/constraints/condition_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

include $(PSE_ROOT)/flow/synth.mk
