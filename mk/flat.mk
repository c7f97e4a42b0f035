# Flat timing of the whole unit, with every tile linked to the tile's own netlist and parasitics

FLAT_TIMING_DIR := $(BUILD)/flat_timing
FLAT_TIMING_TILE_NETLIST ?= $(BUILD)/pcu_tile/results/asap7/pcu_tile/base/6_final.v
FLAT_TIMING_TILE_SPEF ?= $(BUILD)/pcu_tile/results/asap7/pcu_tile/base/6_final.spef
FLAT_TIMING_TOP_NETLIST ?= $(BUILD)/pcu/results/asap7/pcu/base/6_final.v
FLAT_TIMING_TOP_SPEF ?= $(BUILD)/pcu/results/asap7/pcu/base/6_final.spef
# Checks of the bank read and cross-lane classes at every corner (setup, hold). Empty takes setup at SS and hold at FF.
FLAT_TIMING_CLASS_CHECKS ?=
FLAT_TIMING_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
FLAT_TIMING_STA = sta -no_splash -threads 4 -exit $(abspath scripts/flat_timing.tcl)

# The development switch for a top without SPEF must never reach the sessions that make starts.
unexport FLAT_DEV_NO_TOP_SPEF

# Standard-cell libraries of each corner as the platform lists them (WC for ss, BC for ff)
FLAT_TIMING_PLATFORM_LIBS = $(shell MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/pcu_tile/config.mk) print-$(1) | sed -n 's/^$(1): //p')

# Sessions of one level, one for each corner and mode, then the summary. The arguments are the level, which also
# names its SDC files, the corners, the modes and the summary file.
# Every session runs before the summary decides, so one failure does not hide another.
define FLAT_TIMING_RUN
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/$(1)_*.result $(4)
	@ss_libs="$(call FLAT_TIMING_PLATFORM_LIBS,WC_NLDM_LIB_FILES)"; \
	ff_libs="$(call FLAT_TIMING_PLATFORM_LIBS,BC_NLDM_LIB_FILES)"; \
	test -n "$$ss_libs" -a -n "$$ff_libs" || { echo "flat timing: no platform libraries"; exit 1; }; \
	for corner in $(2); do \
	  libs=$$([ $$corner = ss ] && echo $$ss_libs || echo $$ff_libs); \
	  for mode in $(3); do \
	    log=$(FLAT_TIMING_DIR)/$(1)_$${corner}_$$mode.log; \
	    result=$(FLAT_TIMING_DIR)/$(1)_$${corner}_$$mode.result; \
	    echo "flat timing: $(1) $$corner $$mode ($$log)"; \
	    FLAT_LEVEL=$(1) FLAT_DIR=$(abspath $(FLAT_TIMING_DIR)) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_CLASS_CHECKS="$(FLAT_TIMING_CLASS_CHECKS)" \
	      FLAT_SDC=$(abspath constraints)/$(1)_$$mode.sdc FLAT_LIBS="$$libs $(FLAT_TIMING_MACRO_LIB)" \
	      FLAT_TILE_NETLIST=$(abspath $(FLAT_TIMING_TILE_NETLIST)) FLAT_TILE_SPEF=$(abspath $(FLAT_TIMING_TILE_SPEF)) \
	      FLAT_TOP_NETLIST=$(abspath $(FLAT_TIMING_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TIMING_TOP_SPEF)) \
	      $(FLAT_TIMING_STA) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 -a ! -s $$result ]; then \
	      echo "$$corner $$mode session - - error {sta exit status $$status}" > $$result; \
	    fi; \
	  done; \
	done
	@sessions=""; for corner in $(2); do for mode in $(3); do sessions="$$sessions $$corner/$$mode"; done; done; \
	FLAT_STEP=summary FLAT_LEVEL=$(1) FLAT_DIR=$(abspath $(FLAT_TIMING_DIR)) FLAT_SESSIONS="$$sessions" \
	  FLAT_SUMMARY=$(abspath $(4)) $(FLAT_TIMING_STA)
endef

.PHONY: flat-timing flat-timing-tile

# The whole unit in both modes
flat-timing:
	$(call FLAT_TIMING_RUN,pcu,ss ff,func shift,$(FLAT_TIMING_DIR)/summary.txt)

# One tile alone in functional mode, for the bank read paths before the top is routed
flat-timing-tile:
	$(call FLAT_TIMING_RUN,pcu_tile,ss ff,func,$(FLAT_TIMING_DIR)/pcu_tile_summary.txt)
