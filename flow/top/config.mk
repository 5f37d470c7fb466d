export DESIGN_NAME = pse_top
export DESIGN_NICKNAME = top
export PLATFORM = asap7

export VERILOG_FILES = $(PSE_RTL_FILES)
export SDC_FILE = $(PSE_ROOT)/flow/constraints/top_func.sdc

# the partitions are hardened blocks, placed from their own views
export SYNTH_BLACKBOXES = pse_tile pse_condition

# the memories are only named, inside the partitions' sources, but every module must resolve
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64, \
                           $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include $(PSE_ROOT)/flow/synth.mk

export SYNTH_CANONICALIZE_TCL = $(PSE_ROOT)/flow/top/canonicalize.tcl

# the top's own units keep their names, so that the floorplan can give each its channel
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
