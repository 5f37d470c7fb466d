# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# the stock half and full adder map and abc's fast pass in synth are slow at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL ?= 0
