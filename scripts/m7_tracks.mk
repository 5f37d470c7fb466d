M7_TRACKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
M7_TRACKS_DB ?= $(M7_TRACKS_ROOT)/build/top/stages/6_final.odb
M7_TRACKS_OUT ?= $(M7_TRACKS_ROOT)/build/m7_tracks

.PHONY: m7-tracks

# The routed database is read where the flow left it and is never a prerequisite, so that this target never starts
# the flow. A missing database fails it.
m7-tracks: $(M7_TRACKS_ROOT)/scripts/m7_tracks.tcl
	PSE_M7_DB=$(M7_TRACKS_DB) PSE_M7_REPORT=$(M7_TRACKS_OUT)/tracks.tsv \
	  openroad -exit -no_init -no_splash -threads 1 $<
