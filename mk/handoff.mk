# Hand-off views of pcu and pcu_tile, written from their final routed databases

HANDOFF_RUN ?= unnamed
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_TOP_DATABASE ?= $(BUILD)/pcu/results/asap7/pcu/base/6_final.odb
HANDOFF_TILE_DATABASE ?= $(BUILD)/pcu_tile/results/asap7/pcu_tile/base/6_final.odb
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The GDS, final netlist and SPEF are taken from beside each database
HANDOFF_STEM_pcu = $(basename $(HANDOFF_TOP_DATABASE))
HANDOFF_STEM_pcu_tile = $(basename $(HANDOFF_TILE_DATABASE))
HANDOFF_LEVELS = pcu=$(HANDOFF_STEM_pcu) pcu_tile=$(HANDOFF_STEM_pcu_tile)
handoff_level = $(notdir $(@D))
handoff_word = $(word $(1),$(subst _, ,$(basename $(@F))))
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _power.v .spef \
	$(addprefix _,$(addsuffix .sdc,$(HANDOFF_MODES)) $(addsuffix .lib,$(HANDOFF_CORNERS))))

# Flow sessions log under the hand-off folder, so nothing is written beside the databases. The top times its tiles
# with the tile's hand-off views.
HANDOFF_ORFS_pcu = $(TOP_ORFS) WORK_HOME=$(abspath $(HANDOFF_DIR)/work/pcu) NUM_CORES=4 \
	TILE_ABSTRACT=$(abspath $(HANDOFF_DIR)/pcu_tile)
HANDOFF_ORFS_pcu_tile = $(TILE_ORFS) WORK_HOME=$(abspath $(HANDOFF_DIR)/work/pcu_tile) NUM_CORES=4 \
	RESULTS_DIR=$(abspath $(dir $(HANDOFF_TILE_DATABASE)))

HANDOFF_LIBERTY_NOTE_pcu = constraints/pcu_func.sdc as the flow reads it (scan_en free) without input drivers, \
	clock tree propagated, one corner a session, tiles timed by $(HANDOFF_DIR)/pcu_tile/pcu_tile_CORNER.lib
HANDOFF_LIBERTY_NOTE_pcu_tile = flow/pcu_tile/flow.sdc (scan_en free) without input drivers, clock tree propagated, \
	one corner a session, by flow/pcu_tile/abstract.tcl
HANDOFF_BLOCKS_pcu = pcu_tile=$(HANDOFF_DIR)/pcu_tile/pcu_tile.gds
HANDOFF_LIST = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODES='$(HANDOFF_MODES)' \
	HANDOFF_PYTHON=$(HANDOFF_PYTHON) HANDOFF_BLOCKS_pcu='$(HANDOFF_BLOCKS_pcu)' \
	HANDOFF_LIBERTY_NOTE_pcu='$(HANDOFF_LIBERTY_NOTE_pcu)' HANDOFF_LIBERTY_NOTE_pcu_tile='$(HANDOFF_LIBERTY_NOTE_pcu_tile)' \
	scripts/handoff_list.sh

HANDOFF_READBACKS = $(foreach level,pcu_tile pcu,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback/$(level)/$(mode)_$(corner).log)))

.PHONY: handoff handoff-views handoff-readback

# Every view is written again from the named databases, so none is left over from another run
handoff:
	@$(HANDOFF_LIST) sources $(HANDOFF_RUN) $(HANDOFF_LEVELS)
	rm -rf $(HANDOFF_DIR)/pcu $(HANDOFF_DIR)/pcu_tile $(HANDOFF_DIR)/readback $(HANDOFF_DIR)/views.csv
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback
	@$(HANDOFF_LIST) views $(HANDOFF_RUN) $(HANDOFF_DIR)/views.csv $(HANDOFF_LEVELS)

handoff-views: $(call handoff_views,pcu_tile) $(call handoff_views,pcu)
handoff-readback: $(HANDOFF_READBACKS)

# GDS with the lower blocks merged, final netlist and parasitics, as the flow wrote them
$(HANDOFF_DIR)/%.gds:
	mkdir -p $(@D)
	cp $(HANDOFF_STEM_$(handoff_level)).gds $@

$(HANDOFF_DIR)/%.v:
	mkdir -p $(@D)
	cp $(HANDOFF_STEM_$(handoff_level)).v $@

$(HANDOFF_DIR)/%.spef:
	mkdir -p $(@D)
	cp $(HANDOFF_STEM_$(handoff_level)).spef $@

# Netlist with supply pins
$(HANDOFF_DIR)/%_power.v:
	mkdir -p $(@D)
	HANDOFF_DATABASE=$(HANDOFF_STEM_$(handoff_level)).odb HANDOFF_OUTPUT=$@ \
	  openroad -exit -no_splash $(abspath scripts/handoff_netlist.tcl)

# Constraints by mode, at both corners
# SIGNOFF_MODE makes pcu_func.sdc hold scan_en low, as sign-off reads it.
$(HANDOFF_DIR)/%.sdc: scripts/handoff_mode.tcl
	mkdir -p $(@D)
	$(HANDOFF_ORFS_$(handoff_level)) run RUN_SCRIPT=$(abspath scripts/handoff_mode.tcl) RUN_LOG_NAME_STEM=$(basename $(@F)) \
	  HANDOFF_DATABASE=$(abspath $(HANDOFF_STEM_$(handoff_level)).odb) HANDOFF_SPEF=$(abspath $(HANDOFF_STEM_$(handoff_level)).spef) \
	  HANDOFF_SDC=$(abspath constraints/$(@F)) HANDOFF_OUTPUT=$(abspath $@) SIGNOFF_MODE=$(subst $(handoff_level)_,,$(basename $(@F)))

$(addprefix $(HANDOFF_DIR)/pcu/pcu_,$(addsuffix .sdc,$(HANDOFF_MODES))): $(addprefix $(HANDOFF_DIR)/pcu_tile/pcu_tile_,$(addsuffix .lib,$(HANDOFF_CORNERS)))

# Liberty and LEF, one corner a session
$(HANDOFF_DIR)/pcu_tile/pcu_tile_%.lib: flow/pcu_tile/abstract.tcl
	mkdir -p $(@D)
	$(HANDOFF_ORFS_pcu_tile) run RUN_SCRIPT=$(abspath flow/pcu_tile/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_DATABASE=$(notdir $(HANDOFF_TILE_DATABASE)) ABSTRACT_CORNER=$* ABSTRACT_DIR=$(abspath $(@D))

$(HANDOFF_DIR)/pcu/pcu_%.lib: $(HANDOFF_DIR)/pcu_tile/pcu_tile_%.lib scripts/handoff_model.tcl
	mkdir -p $(@D)
	$(HANDOFF_ORFS_pcu) run RUN_SCRIPT=$(abspath scripts/handoff_model.tcl) RUN_LOG_NAME_STEM=model_$* CORNERS=$* \
	  HANDOFF_DATABASE=$(abspath $(HANDOFF_TOP_DATABASE)) HANDOFF_SPEF=$(abspath $(HANDOFF_STEM_pcu)).spef \
	  HANDOFF_SDC=$(abspath constraints/pcu_func.sdc) HANDOFF_VIEW_DIR=$(abspath $(@D))

# Both sessions write the LEF, so the fast one waits for the slow one
$(HANDOFF_DIR)/pcu_tile/pcu_tile_fast.lib: | $(HANDOFF_DIR)/pcu_tile/pcu_tile_slow.lib
$(HANDOFF_DIR)/pcu/pcu_fast.lib: | $(HANDOFF_DIR)/pcu/pcu_slow.lib

$(HANDOFF_DIR)/%.lef: $(HANDOFF_DIR)/%_slow.lib $(HANDOFF_DIR)/%_fast.lib
	test -s $@

# Read back
# Netlist, SDC and SPEF of each level are linked against the hand-off Liberty and LEF, at each corner and mode. Any
# object that one view names and another lacks fails the target.
$(HANDOFF_DIR)/readback/%.log:
	mkdir -p $(@D)
	$(HANDOFF_ORFS_$(handoff_level)) run RUN_SCRIPT=$(abspath scripts/handoff_readback.tcl) \
	  RUN_LOG_NAME_STEM=readback_$(basename $(@F)) CORNERS=$(call handoff_word,2) \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(handoff_level)/$(handoff_level).v) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/$(handoff_level)/$(handoff_level)_$(call handoff_word,1).sdc) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(handoff_level)/$(handoff_level).spef) > $@.new 2>&1 \
	  || { tail -20 $@.new; echo "handoff: $(handoff_level) read back failed in $(basename $(@F))"; exit 1; }
	if grep -E "not found|black box|ERROR|Error" $@.new; then \
	  echo "handoff: $(handoff_level) views disagree in $(basename $(@F)), see $@.new"; exit 1; fi
	grep -E "unannotated|^worst slack" $@.new | sed "s|^|$(handoff_level) $(basename $(@F)): |"
	mv $@.new $@
