FLAT_TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: flat-timing

# The routed netlists and parasitics are read from the sign-off runs of each level and are never prerequisites,
# so that this target never starts the flow. A missing input fails it.
flat-timing:
	PSE_FLAT_THREADS=4 $(FLAT_TIMING_ROOT)/scripts/flat_timing.sh
