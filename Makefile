# ============================================================================
# Makefile    Build of hanley_ref, synthesis through placement
# ============================================================================

SHELL  := /bin/bash
BUILD  ?= build
DESIGN := hanley_ref

include tools/tools.mk

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design.json lists the RTL once it exists. Until then the package comes
# first, then the other files of rtl/.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
else
RTL_FILES := rtl/$(DESIGN)_pkg.sv $(filter-out rtl/$(DESIGN)_pkg.sv,$(wildcard rtl/*.sv))
endif

FUNC_SDC  := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
FLOW_TCL  := flow/settings.tcl flow/load.tcl flow/checks.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place equiv check-floorplan check-floorplan-fails check-gating \
        check-gating-fails early ci

synth:           $(BUILD)/synth/$(DESIGN).v
floorplan:       $(BUILD)/floorplan/$(DESIGN).odb
place:           $(BUILD)/detail_place/$(DESIGN).odb
equiv:           $(BUILD)/equiv/pass
check-floorplan: $(BUILD)/check_floorplan/pass
check-gating:    $(BUILD)/check_gating/pass

ci: signoff-function place check-floorplan check-floorplan-fails check-gating check-gating-fails equiv early

# Sign-off of the sources: lock, design, testbench, coverage and mutants.
# It runs in its own folder, since every sign-off run empties its folder.
SIGNOFF_JOBS ?= 8

.PHONY: signoff-function
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(RTL_FILES))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(FLOW_TCL) \
                                  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(@D)
	$(call lay_out,floorplan)

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_TCL) \
                                     flow/global_place.tcl flow/scan_stitch.tcl
	mkdir -p $(@D)
	$(call lay_out,global_place)

$(BUILD)/detail_place/$(DESIGN).odb: $(BUILD)/global_place/$(DESIGN).odb $(FLOW_TCL) \
                                     flow/detail_place.tcl
	mkdir -p $(@D)
	$(call lay_out,detail_place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(BUILD)/check_floorplan/pass: $(BUILD)/detail_place/$(DESIGN).odb flow/check_floorplan.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call check_layout,$(BUILD)/detail_place/$(DESIGN).def,$(@D)/report.txt) \
	    || { grep -E '^(FAIL|Floorplan check)|rror' $(@D)/report.txt; exit 1; }
	grep -E '^(PASS|Floorplan check)' $(@D)/report.txt
	touch $@

# The check must refuse a layout whose R1A macro is turned to R180 (S).
check-floorplan-fails: $(BUILD)/detail_place/$(DESIGN).odb flow/check_floorplan.tcl
	mkdir -p $(BUILD)/check_floorplan
	sed -E 's/^( +- [^ ]*[Rr]1[Aa][^ ]* fakeram[^ ]* \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/\1 S ;/' \
	    $(BUILD)/detail_place/$(DESIGN).def > $(BUILD)/check_floorplan/turned.def
	grep -qiE '^ +- [^ ]*r1a[^ ]* fakeram.* S ;' $(BUILD)/check_floorplan/turned.def \
	    || { echo "turned.def has no turned macro"; exit 1; }
	if $(call check_layout,$(BUILD)/check_floorplan/turned.def,$(BUILD)/check_floorplan/turned.txt); then \
	    echo "check-floorplan passed a turned macro"; exit 1; fi
	grep -E '^FAIL' $(BUILD)/check_floorplan/turned.txt
	grep -q 'FAIL: macro .*[Rr]1[Aa].* is R180' $(BUILD)/check_floorplan/turned.txt

$(BUILD)/check_gating/pass: $(BUILD)/detail_place/$(DESIGN).odb flow/check_gating.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call check_gating,GATING_DEF=$(BUILD)/detail_place/$(DESIGN).def,$(@D)/report.txt) \
	    || { grep -E '^(FAIL|Gat)|rror' $(@D)/report.txt; exit 1; }
	grep -E '^(PASS|Gated)' $(@D)/report.txt
	touch $@

# The check must refuse a netlist that synthesis built without leaf gates.
check-gating-fails: $(BUILD)/check_gating/ungated/$(DESIGN).v flow/check_gating.tcl
	if $(call check_gating,GATING_NETLIST=$<,$(BUILD)/check_gating/ungated.txt); then \
	    echo "check-gating passed an ungated netlist"; exit 1; fi
	grep -E '^(FAIL|Gated)' $(BUILD)/check_gating/ungated.txt
	grep -q '^FAIL: gated share' $(BUILD)/check_gating/ungated.txt

$(BUILD)/check_gating/ungated/$(DESIGN).v: export LEAF_GATES := off
$(BUILD)/check_gating/ungated/$(DESIGN).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(RTL_FILES))

$(BUILD)/equiv/pass: $(BUILD)/detail_place/$(DESIGN).odb $(RTL_FILES) tools/equiv.yaml.in
	$(call prove_equal,$(@D),$(BUILD)/detail_place/$(DESIGN).odb,$(RTL_FILES),$(BUILD)/synth/hints)
	touch $@

early: $(BUILD)/detail_place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail_place/$(DESIGN).def \
	    --out $(BUILD)/signoff_early
