# ============================================================================
# analysis.mk    Power, stage-change and slack-gap analyses of a layout
# ============================================================================

.PHONY: analysis power-breakdown stage-changes slack-gap

# Layout under analysis: a build folder and its stage. Release 1.2's layout
# is the final stage of the ECO. Another implementation gives its own, such
# as ANALYSIS_BUILD=build/lp FLOW_VARIANT=lp.
ANALYSIS_BUILD   ?= $(BUILD)/eco1
ANALYSIS_STAGE   ?= $(ANALYSIS_BUILD)/final
ANALYSIS_LAYOUT  := $(ANALYSIS_STAGE)/$(DESIGN)
ANALYSIS_DIR     ?= $(ANALYSIS_BUILD)/analysis
ANALYSIS_THREADS ?= $(CHECK_THREADS)

# $(call analysis_run,SCRIPT,ENVIRONMENT,LOG): as layout_check, with the
# analysis folder as build folder. A run with two corners writes renamed
# macro libraries there, which must not land in the stage folders.
analysis_run = $(call layout_check_at,$(1),THREADS=$(ANALYSIS_THREADS) $(2),$(3),$(ANALYSIS_DIR))

analysis: power-breakdown stage-changes slack-gap

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Activity of each load, LOAD/window.saif, as the power check leaves it
BREAKDOWN_ACTIVITY ?= $(ANALYSIS_BUILD)/checks/power
BREAKDOWN_LOADS    ?= $(POWER_LOADS)
BREAKDOWN_DIR      := $(ANALYSIS_DIR)/power_breakdown

power-breakdown:
	for file in $(ANALYSIS_LAYOUT).odb $(ANALYSIS_LAYOUT).spef \
	    $(foreach load,$(BREAKDOWN_LOADS),$(BREAKDOWN_ACTIVITY)/$(load)/window.saif); do \
	    test -f $$file || { echo "power-breakdown: no $$file"; exit 1; }; \
	done
	mkdir -p $(BREAKDOWN_DIR)
	rm -f $(ANALYSIS_DIR)/power_breakdown.txt
	status=0; \
	for load in $(BREAKDOWN_LOADS); do \
	    $(call analysis_run,flow/power_breakdown.tcl,POWER_DB=$(ANALYSIS_LAYOUT).odb \
	        POWER_SPEF=$(ANALYSIS_LAYOUT).spef POWER_CLOCKS=propagated POWER_SCOPE=$(POWER_SCOPE) \
	        POWER_ACTIVITY=$(BREAKDOWN_ACTIVITY)/$$load/window.saif POWER_REPORT=$(BREAKDOWN_DIR)/$$load.power.txt \
	        BREAKDOWN_LOAD=$$load BREAKDOWN_REPORT=$(BREAKDOWN_DIR)/$$load.txt,$(BREAKDOWN_DIR)/$$load.log) \
	        || { status=1; grep -hE '^FAIL|rror' $(BREAKDOWN_DIR)/$$load.log; }; \
	    cat $(BREAKDOWN_DIR)/$$load.txt >> $(ANALYSIS_DIR)/power_breakdown.txt 2>/dev/null \
	        || echo "FAIL: no breakdown of $$load" >> $(ANALYSIS_DIR)/power_breakdown.txt; \
	    echo >> $(ANALYSIS_DIR)/power_breakdown.txt; \
	done; \
	grep -E '^(Power of|total|PASS|FAIL)' $(ANALYSIS_DIR)/power_breakdown.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Stage changes
# ----------------------------------------------------------------------------

# Stages from synthesis on. A build folder that holds no floorplan of its
# own, such as an ECO's, follows the release's stages with its own layout.
STAGE_ROOT    ?= $(if $(wildcard $(ANALYSIS_BUILD)/floorplan/$(DESIGN).odb),$(ANALYSIS_BUILD),$(BUILD))
STAGE_NETLIST ?= $(STAGE_ROOT)/synth/$(DESIGN).v
STAGE_FOLDERS ?= $(addprefix $(STAGE_ROOT)/,floorplan global_place detail_place cts route eco final) \
                 $(filter-out $(STAGE_ROOT)/final,$(ANALYSIS_STAGE))
CHANGES_DIR   := $(ANALYSIS_DIR)/stage_changes

# A stage takes its folder's name, or its build folder's where that is
# taken already (eco1 for build/eco1/final). A stage that saved no DEF gets
# one written from its database into the analysis folder.
stage-changes:
	test -f $(STAGE_NETLIST) || { echo "stage-changes: no $(STAGE_NETLIST)"; exit 1; }
	mkdir -p $(CHANGES_DIR)
	$(call analysis_run,flow/stage_changes_hold.tcl,HOLD_DB=$(ANALYSIS_LAYOUT).odb HOLD_SPEF=$(ANALYSIS_LAYOUT).spef \
	    HOLD_TREE_DEF=$(STAGE_ROOT)/cts/$(DESIGN).def HOLD_CELL_LIST=$(CHANGES_DIR)/hold_cells.txt,\
	    $(CHANGES_DIR)/hold_classes.txt) || { grep -E '^(Unclassed|FAIL)|rror' $(CHANGES_DIR)/hold_classes.txt; exit 1; }
	names=""; stages=""; \
	for folder in $(STAGE_FOLDERS); do \
	    name=$$(basename $$folder); \
	    case " $$names " in *" $$name "*) name=$$(basename $$(dirname $$folder));; esac; \
	    names="$$names $$name"; \
	    def=$$folder/$(DESIGN).def; \
	    if [ ! -f $$def ]; then \
	        test -f $$folder/$(DESIGN).odb || { echo "stage-changes: no layout in $$folder"; exit 1; }; \
	        def=$(CHANGES_DIR)/$$name.def; \
	        $(call analysis_run,flow/stage_changes_def.tcl,STAGE_DB=$$folder/$(DESIGN).odb STAGE_DEF=$$def,\
	            $(CHANGES_DIR)/$$name.log) || { tail -5 $(CHANGES_DIR)/$$name.log; exit 1; }; \
	    fi; \
	    stages="$$stages $$name=$$def"; \
	done; \
	python3 flow/stage_changes.py --netlist $(STAGE_NETLIST) --hold-cells $(CHANGES_DIR)/hold_cells.txt $$stages \
	    > $(ANALYSIS_DIR)/stage_changes.txt; \
	    status=$$?; cat $(ANALYSIS_DIR)/stage_changes.txt; exit $$status

# ----------------------------------------------------------------------------
# Slack gap
# ----------------------------------------------------------------------------

# Sign-off folder of the layout's configuration, as `make signoff` leaves it
GAP_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_eco1
GAP_COUNT   ?= 100
GAP_DIR     := $(ANALYSIS_DIR)/slack_gap
GAP_THREADS  = $(shell expr \( $(ANALYSIS_THREADS) + 1 \) / 2)

# Setup at the slow corner and hold at the fast one, side by side, each
# with half the threads
slack-gap:
	for file in $(ANALYSIS_LAYOUT).odb $(ANALYSIS_LAYOUT).spef; do \
	    test -f $$file || { echo "slack-gap: no $$file"; exit 1; }; \
	done
	test -d $(GAP_SIGNOFF) || { echo "slack-gap: no sign-off folder $(GAP_SIGNOFF)"; exit 1; }
	mkdir -p $(GAP_DIR)
	python3 flow/slack_gap.py endpoints --signoff $(GAP_SIGNOFF) --count $(GAP_COUNT) --out $(GAP_DIR)
	status=0; \
	$(call analysis_run,flow/slack_gap.tcl,GAP_CORNER=slow GAP_CHECK=max GAP_DB=$(ANALYSIS_LAYOUT).odb \
	    GAP_SPEF=$(ANALYSIS_LAYOUT).spef GAP_ENDPOINTS=$(GAP_DIR)/setup_SS.txt GAP_TIMING=$(GAP_DIR)/setup_slow.tsv \
	    THREADS=$(GAP_THREADS),$(GAP_DIR)/setup_slow.log) & setup=$$!; \
	$(call analysis_run,flow/slack_gap.tcl,GAP_CORNER=fast GAP_CHECK=min GAP_DB=$(ANALYSIS_LAYOUT).odb \
	    GAP_SPEF=$(ANALYSIS_LAYOUT).spef GAP_ENDPOINTS=$(GAP_DIR)/hold_FF.txt GAP_TIMING=$(GAP_DIR)/hold_fast.tsv \
	    THREADS=$(GAP_THREADS),$(GAP_DIR)/hold_fast.log) || status=1; \
	wait $$setup || status=1; \
	[ $$status -eq 0 ] || { grep -hE '^FAIL|rror' $(GAP_DIR)/setup_slow.log $(GAP_DIR)/hold_fast.log; exit 1; }
	python3 flow/slack_gap.py report --out $(GAP_DIR) > $(ANALYSIS_DIR)/slack_gap.txt; \
	    status=$$?; grep -E '^(Setup|Hold|Gap|The own|Correlation|FIGURE|PASS|FAIL)' $(ANALYSIS_DIR)/slack_gap.txt; exit $$status
