# ============================================================================
# Makefile    Build of hanley_ref, synthesis through placement
# ============================================================================

SHELL  := /bin/bash
BUILD  ?= build
DESIGN := hanley_ref

# Settings of another implementation, flow/settings_$(FLOW_VARIANT).tcl
FLOW_VARIANT ?=
export FLOW_VARIANT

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
FLOW_TCL  := flow/settings.tcl flow/load.tcl flow/checks.tcl $(if $(FLOW_VARIANT),flow/settings_$(FLOW_VARIANT).tcl) \
             $(if $(filter compact,$(FLOW_VARIANT)),flow/settings_lp.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place equiv equiv-final check-floorplan check-floorplan-fails check-gating \
        check-gating-fails early ci

synth:           $(BUILD)/synth/$(DESIGN).v
floorplan:       $(BUILD)/floorplan/$(DESIGN).odb
place:           $(BUILD)/detail_place/$(DESIGN).odb
equiv:           $(BUILD)/equiv/pass
equiv-final:     $(BUILD)/equiv_final/pass
check-floorplan: $(BUILD)/check_floorplan/pass
check-gating:    $(BUILD)/check_gating/pass

# Release 1.5's sign-off of its sources and its placement come after release
# 1.1's, and the derivative's last, so that a miss of a patched copy stops
# none of the others. The sources of releases 1.2 and 1.4, which release
# 1.5's patched copy carries, keep their own targets outside CI.
ci: signoff-function place check-floorplan check-floorplan-fails check-gating check-gating-fails equiv early \
    proofs window-trials signoff-function-repair repair-place repair-early done-faults repair-faults \
    signoff-function-compact compact-place compact-check-floorplan compact-check-floorplan-fails

# The same targets in two lanes that share no build folder, which .ci/run
# runs side by side once the patched copies that both read are made.
.PHONY: ci-sources ci-function ci-layout

ci-sources: eco1-src eco2-src repair-src

ci-function: signoff-function proofs window-trials signoff-function-repair done-faults repair-faults \
             signoff-function-compact

ci-layout: place check-floorplan check-floorplan-fails check-gating check-gating-fails equiv early repair-place \
           repair-early compact-place compact-check-floorplan compact-check-floorplan-fails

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
                                  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/pin_places_r12.txt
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
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------

.PHONY: cts route eco final layout-views picture

VIEWS := $(addprefix $(BUILD)/views/$(DESIGN),.gds .lef _ss.lib _ff.lib .func.sdc .shift.sdc .v .spef)

cts:     $(BUILD)/cts/$(DESIGN).odb
route:   $(BUILD)/route/$(DESIGN).odb
eco:     $(BUILD)/eco/$(DESIGN).odb
final:   $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds
# The hand-off views are change 2's (make views); layout-views builds them
# for the layout of this build folder.
layout-views: $(VIEWS)
picture: $(BUILD)/final/$(DESIGN).png

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/detail_place/$(DESIGN).odb $(FLOW_TCL) flow/cts.tcl flow/scan_reorder.tcl \
                            flow/macro_launch.tcl
	mkdir -p $(@D)
	$(call lay_out,cts)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb $(FLOW_TCL) flow/route.tcl
	mkdir -p $(@D)
	$(call lay_out,route)

# The ECO stage sizes the macros' clock buffers and repairs hold on the
# route stage's extraction, and routes its changes. With ECO_EXTRACT=openroad
# the fast corner takes OpenROAD's extraction of the routed DEF instead.
ECO_EXTRACT   ?=
ECO_FAST_SPEF := $(if $(filter openroad,$(ECO_EXTRACT)),$(BUILD)/route/$(DESIGN).openroad.spef)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb $(ECO_FAST_SPEF) $(FLOW_TCL) flow/eco.tcl flow/macro_launch.tcl
	mkdir -p $(@D)
	$(if $(ECO_FAST_SPEF),ECO_FAST_SPEF=$(ECO_FAST_SPEF)) $(call lay_out,eco)

$(BUILD)/route/$(DESIGN).openroad.spef: $(BUILD)/route/$(DESIGN).odb flow/extract.tcl
	BUILD_DIR=$(BUILD) EXTRACT_DEF=$(BUILD)/route/$(DESIGN).def EXTRACT_SPEF=$@.part \
	    openroad -no_init -threads $(THREADS) -exit flow/extract.tcl > $(BUILD)/route/extract.log 2>&1 \
	    || { tail -20 $(BUILD)/route/extract.log; exit 1; }
	grep '^extract:' $(BUILD)/route/extract.log
	mv $@.part $@

# The final stage writes the DEF, netlist and SPEF with the database.
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb $(FLOW_TCL) flow/final.tcl
	mkdir -p $(@D)
	$(call lay_out,final)

$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef: \
    $(BUILD)/final/$(DESIGN).odb

LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef)
CELL_GDS  := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd top=$(DESIGN) -rd def_file=$< -rd gds_file=$@ \
	    -rd "lef_files=$(LEF_FILES)" -rd "cell_gds_files=$(CELL_GDS)" > $(@D)/stream_gds.log 2>&1 \
	    || { tail -20 $(@D)/stream_gds.log; exit 1; }
	grep '^stream_gds' $(@D)/stream_gds.log
	if grep -m 5 -E '^Warning: (Invalid|Unknown|Undefined)' $(@D)/stream_gds.log; then \
	    echo "stream_gds: the DEF names objects that no LEF defines"; rm -f $@; exit 1; fi

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) PICTURE_DEF=$< PICTURE_FILE=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -20 $(@D)/picture.log; exit 1; }

# Each timing model and each mode's constraints come from a run of their own.
VIEW_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(FLOW_TCL) flow/views.tcl

$(BUILD)/views/$(DESIGN)_ss.lib: $(VIEW_INPUTS) $(FUNC_SDC)
	mkdir -p $(@D)
	$(call write_view,slow)

$(BUILD)/views/$(DESIGN)_ff.lib: $(VIEW_INPUTS) $(FUNC_SDC)
	mkdir -p $(@D)
	$(call write_view,fast)

# The slow-corner run also writes the abstract.
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/$(DESIGN)_ss.lib

$(BUILD)/views/$(DESIGN).%.sdc: $(VIEW_INPUTS) constraints/$(DESIGN).%.sdc
	mkdir -p $(@D)
	$(call write_view,slow,$*)

$(BUILD)/views/$(DESIGN).gds $(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN).spef: $(BUILD)/views/%: $(BUILD)/final/%
	mkdir -p $(@D)
	cp $< $@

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

# The check must refuse a layout whose R1A macro is turned to R180 (S), and
# one whose die is 0.432 um taller than the frozen outline.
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
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/DIEAREA ( 0 0 ) ( \1 201312 ) ;/' \
	    $(BUILD)/detail_place/$(DESIGN).def > $(BUILD)/check_floorplan/taller.def
	grep -q '^DIEAREA ( 0 0 ) ( [0-9]* 201312 ) ;' $(BUILD)/check_floorplan/taller.def \
	    || { echo "taller.def has no taller die"; exit 1; }
	if $(call check_layout,$(BUILD)/check_floorplan/taller.def,$(BUILD)/check_floorplan/taller.txt); then \
	    echo "check-floorplan passed a die off the frozen outline"; exit 1; fi
	grep -q 'FAIL: die_height 201.312 um, frozen outline 200.880 um' $(BUILD)/check_floorplan/taller.txt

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

# The same proof on the final layout, after the tree stage's scan regrouping
# and every repair
$(BUILD)/equiv_final/pass: $(BUILD)/final/$(DESIGN).odb $(RTL_FILES) tools/equiv.yaml.in tools/equiv_netlist.tcl
	$(call prove_equal,$(@D),$(BUILD)/final/$(DESIGN).odb,$(RTL_FILES),$(BUILD)/synth/hints)
	touch $@

early: $(BUILD)/detail_place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail_place/$(DESIGN).def \
	    --out $(BUILD)/signoff_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of release 1.5, both modes at every corner, with the
# project's own checks on its layout beside it. Both always run, and the
# target fails when either fails. SIGNOFF_ARGS=--record writes the figures
# to runs/signoff.csv. The frozen check compares the ports, pins, outline
# and supply mesh with release 1.3's final DEF, whose pins release 1.4
# keeps.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-compact signoff-r14 signoff-r13 signoff-r12 checks

signoff: repair views lp
	status=0; \
	$(MAKE) repair-checks > $(REPAIR)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN)_repair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    || { echo "signoff: the sign-off of $(DESIGN)_repair failed"; status=1; }; \
	wait $$checks || { echo "signoff: an own check of the new layout failed"; status=1; }; \
	grep -E '^(PASS|FAIL|FIGURE|Gated|Floorplan check)|failed|rror' $(REPAIR)/checks.log; \
	exit $$status

# Change 4's derivative (release 2.0, not signed off), with its own checks.
# The frozen check compares its ports and pin order with release 1.3's.
signoff-compact: compact compact-views lp
	status=0; \
	$(MAKE) compact-checks > $(COMPACT)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    || { echo "signoff: the sign-off of $(DESIGN)_compact failed"; status=1; }; \
	wait $$checks || { echo "signoff: an own check of the derivative's layout failed"; status=1; }; \
	grep -E '^(PASS|FAIL|FIGURE|Gated|Floorplan check|Spare cluster ctrl:)|failed|rror' $(COMPACT)/checks.log; \
	exit $$status

# Release 1.4's sign-off: change 3's ECO on release 1.3's layout, with its
# own checks
signoff-r14: eco2 eco2-views
	status=0; \
	$(MAKE) eco2-checks > $(ECO2)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    || { echo "signoff: the sign-off of $(DESIGN)_eco2 failed"; status=1; }; \
	wait $$checks || { echo "signoff: an own check of the ECO's layout failed"; status=1; }; \
	grep -E '^(PASS|FAIL|FIGURE|Gated|Floorplan check|Cells|Nets)|failed|rror' $(ECO2)/checks.log; \
	exit $$status

# Release 1.3's sign-off: change 2's implementation with its own checks.
# Release 1.2's ECO is rebuilt as well, since the frozen check compares
# against its final DEF.
signoff-r13: lp lp-views eco1
	status=0; \
	$(MAKE) lp-checks > $(LP)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN)_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    || { echo "signoff: the sign-off of $(DESIGN)_lp failed"; status=1; }; \
	wait $$checks || { echo "signoff: an own check of the new layout failed"; status=1; }; \
	grep -E '^(PASS|FAIL|FIGURE|Gated|Floorplan check)|failed|rror' $(LP)/checks.log; \
	exit $$status

# Release 1.2's sign-off: release 1.1's layout and change 1's ECO on it,
# with the project's own checks on the ECO's layout
signoff-r12: final picture eco1 eco1-views
	status=0; \
	$(MAKE) eco1-checks > $(ECO1)/checks.log 2>&1 & checks=$$!; \
	for config in $(DESIGN) $(DESIGN)_eco1; do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	        || { echo "signoff: the sign-off of $$config failed"; status=1; }; \
	done; \
	wait $$checks || { echo "signoff: an own check of the ECO failed"; status=1; }; \
	grep -E '^(PASS|FAIL|FIGURE|Gated|Floorplan check)|failed|rror' $(ECO1)/checks.log; \
	exit $$status

# The project's own checks, each on the newest layout. The views check
# runs once the views are built, since it fails on a missing view.
checks: check-vt check-clock check-scan check-reset-x check-util check-overflow equiv-final power layout-views \
        hold-classes
	$(MAKE) check-views
	$(MAKE) figures

# ----------------------------------------------------------------------------
# Change 1: patched copy
# ----------------------------------------------------------------------------

# Release 1.1's sources stay as they are. Every change to its RTL, testbench,
# model and cases is a patch of eco/, applied in name order to a fresh copy.
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/0*.patch))
# eco/. stands for the folder, so that a removed patch renews the copy. The
# name eco alone is the layout stage's target.
ECO1_INPUTS  := design.json $(ECO1_PATCHES) $(wildcard eco/.) \
                $(shell find rtl tb model tests -name __pycache__ -prune -o -print)

# Patched RTL, once the copy exists
ECO1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(ECO1_SRC)/design.json)

.PHONY: eco1-src eco1-synth signoff-function-eco1

eco1-src:   $(ECO1_SRC)/design.json
eco1-synth: $(BUILD)/eco1/synth/$(DESIGN).v

# The copy is built beside its place and moved in whole. A patch must apply
# exactly, with no fuzz, so that it cannot land on the wrong lines.
$(ECO1_SRC)/design.json: $(ECO1_INPUTS)
	rm -rf $(ECO1_SRC).part && mkdir -p $(ECO1_SRC).part
	cp -r rtl tb model tests design.json $(ECO1_SRC).part
	find $(ECO1_SRC).part -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	    echo "eco1: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(ECO1_SRC).part < $$patch \
	        || { echo "eco1: $$patch does not apply exactly"; exit 1; }; \
	done
	python3 -c 'import json, sys; \
	    path, root = sys.argv[1:]; \
	    design = json.load(open(path)); \
	    bench = design["bench"]; \
	    move = lambda names: [f"{root}/{name}" for name in names]; \
	    design.update(files=move(design["files"]), inc=move(design["inc"])); \
	    design["model"] = design["model"] and root + "/" + design["model"]; \
	    bench.update(files=move(bench["files"]), inc=move(bench["inc"]), data=move(bench["data"])); \
	    bench["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in bench["plusargs"]]; \
	    json.dump(design, open(path, "w"), indent=2); \
	    open(path, "a").write("\n")' $(ECO1_SRC).part/design.json $(ECO1_SRC)
	rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).part $(ECO1_SRC)

# Checksums of the patched RTL. The file is rewritten only when they change,
# so that a new copy with the same RTL does not resynthesize.
$(BUILD)/eco1/rtl.sha256: $(ECO1_SRC)/design.json
	sha256sum $(ECO1_RTL) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Same script and constraints as the release's synthesis
$(BUILD)/eco1/synth/$(DESIGN).v: $(BUILD)/eco1/rtl.sha256 $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(ECO1_RTL))

# Sign-off of the patched sources, in a folder of its own
signoff-function-eco1: $(ECO1_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function_eco1

# ----------------------------------------------------------------------------
# Change 1: ECO on the released layout
# ----------------------------------------------------------------------------

# The ECO stage patches release 1.1's final database with the patched
# synthesis, places spare cells, routes the touched nets, repairs the
# changed logic on extracted wires and writes the results under eco1/final.
ECO1       := $(BUILD)/eco1
ECO1_FINAL := $(ECO1)/final/$(DESIGN)
ECO1_TCL   := flow/eco1.tcl flow/eco1_patch.py flow/eco1_spares.tcl

.PHONY: eco1 eco1-checks eco1-survey eco1-views

eco1-views: eco1
	$(ECO1_MAKE) layout-views

eco1: $(ECO1_FINAL).odb $(ECO1_FINAL).gds $(ECO1_FINAL).png $(ECO1_FINAL)_spares.png

$(ECO1_FINAL).odb: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(BUILD)/cts/scan_chains.txt \
                   $(ECO1)/synth/$(DESIGN).v $(FLOW_TCL) $(ECO1_TCL)
	rm -rf $(ECO1)/views $(ECO1)/checks $(ECO1)/equiv_final $(ECO1_FINAL).gds $(ECO1_FINAL).png
	mkdir -p $(@D)
	$(call lay_out,eco1)

$(ECO1_FINAL).def $(ECO1_FINAL).v $(ECO1_FINAL).spef $(ECO1)/cts/scan_chains.txt: $(ECO1_FINAL).odb

# The release's rules of GDS, picture, views and checks serve the ECO's
# layout from a make of their own, whose build folder is the ECO's. The
# ECO's results are never remade there.
ECO1_MAKE = $(MAKE) BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)" -o $(ECO1_FINAL).odb -o $(ECO1)/cts/scan_chains.txt

$(ECO1_FINAL).gds $(ECO1_FINAL).png: $(ECO1_FINAL).odb flow/stream_gds.py flow/picture.tcl
	$(ECO1_MAKE) $@

# Room, logic and global-route usage around the spare clusters, on the
# released layout, for the specification's table of spare cells, with the
# tightest gcells of a fresh global route. SURVEY_DB=$(ECO1_FINAL).odb
# surveys the ECO's layout instead.
SURVEY_DB ?= $(BUILD)/final/$(DESIGN).odb

SURVEY_DIR ?= $(ECO1)

eco1-survey: $(SURVEY_DB) flow/eco1_survey.tcl flow/eco1_spares.tcl
	mkdir -p $(SURVEY_DIR)
	$(call layout_check,flow/eco1_survey.tcl,ECO1_SURVEY_DB=$(SURVEY_DB),$(SURVEY_DIR)/survey.txt) \
	    || { tail -5 $(SURVEY_DIR)/survey.txt; exit 1; }
	grep -vE '^(read |generated-by|\[INFO)' $(SURVEY_DIR)/survey.txt
	grep 'GRT-9011' $(SURVEY_DIR)/survey.txt

# The ECO's picture with its spare clusters boxed, at the centres that the
# ECO stage printed
$(ECO1_FINAL)_spares.png: $(ECO1_FINAL).png flow/mark_picture.py
	places=$$(sed -nE 's/^Spare cluster ([a-z]+) \(place\): centre \(([0-9.]+), ([0-9.]+)\) um.*/\1:\2:\3/p' \
	    $(ECO1)/eco1.log); \
	test -n "$$places" || { echo "no spare clusters in $(ECO1)/eco1.log"; exit 1; }; \
	python3 flow/mark_picture.py $< $@ --die 299.376 200.880 $$places

# Own checks on the ECO's layout. Utilization and gating are checked on its
# DEF, hold delay cells are classed against the release's tree stage, and
# the four-state check runs on the ECO's netlist.
eco1-checks: eco1
	mkdir -p $(ECO1)/checks
	status=0; \
	$(call check_layout,$(ECO1_FINAL).def,$(ECO1)/checks/floorplan.txt) || status=1; \
	grep -E '^(PASS|FAIL|Floorplan check)' $(ECO1)/checks/floorplan.txt; \
	sed -nE 's/.*utilization ([0-9.]+)%.*/FIGURE placed_utilization_pct \1 (starting target 52%)/p' \
	    $(ECO1)/checks/floorplan.txt; \
	python3 flow/eco1_frozen.py $(ECO1)/patch.txt signoff/$(DESIGN)_eco1.toml --check || status=1; \
	$(call check_gating,GATING_DEF=$(ECO1_FINAL).def,$(ECO1)/checks/gating.txt) || status=1; \
	grep -E '^(PASS|FAIL|Gated)' $(ECO1)/checks/gating.txt; \
	$(ECO1_MAKE) -k check-vt check-clock check-scan check-reset-x check-overflow equiv-final power \
	    layout-views hold-classes ROUTE_LOG=$(ECO1)/eco1.log RESET_NETLIST=$(ECO1_FINAL).v \
	    HOLD_TREE_DEF=$(BUILD)/cts/$(DESIGN).def || status=1; \
	$(ECO1_MAKE) check-views || status=1; \
	$(ECO1_MAKE) figures || status=1; \
	exit $$status

# Bad inputs of the own checks on the ECO's layout, from the results of
# eco1-checks, with the shift power and clock regions that those leave out.
# The ECO has no placed or routed stage of its own, so the scan case cuts
# its final netlist, the overflow case edits its log and the hold cases
# class against the release's tree stage. No database of the ECO lacks a
# clock tree, so the clock case takes release 1.1's placed database.
.PHONY: eco1-check-fails

eco1-check-fails:
	test -f $(ECO1)/checks/power/report.txt || { echo "eco1-check-fails: no power run, make eco1-checks first"; exit 1; }
	status=0; \
	test -f $(ECO1)/checks/shift_power/power.txt || $(ECO1_MAKE) shift-power || status=1; \
	for load in full_load idle partial_load; do \
	    test -f $(ECO1)/checks/power/$$load/clock_regions.txt || $(ECO1_MAKE) clock-regions CLOCK_LOAD=$$load || status=1; \
	done; \
	BUILD=$(ECO1) SOURCES=$(ECO1_SRC) CHAIN_NETLIST=$(ECO1_FINAL).v RESET_NETLIST=$(ECO1_FINAL).v \
	    ROUTE_LOG=$(ECO1)/eco1.log HOLD_TREE_DEF=$(BUILD)/cts/$(DESIGN).def ECO_REPORT=$(ECO1)/patch.txt \
	    PLACED_DB=$(BUILD)/detail_place/$(DESIGN).odb \
	    OLD_FILES="$(ECO1_FINAL).odb $(ECO1)/cts/scan_chains.txt" bash tests/bad_inputs.sh || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Change 3: patched copy
# ----------------------------------------------------------------------------

# Change 3's RTL, model and bench changes are the patches eco/1*.patch,
# applied in name order to a copy of change 1's patched copy, so that
# release 1.1, release 1.2's ECO and release 1.3 rebuild as they are.
ECO2_SRC     := $(BUILD)/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/1*.patch))

ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(ECO2_SRC)/design.json)

.PHONY: eco2-src eco2-synth signoff-function-eco2

eco2-src:   $(ECO2_SRC)/design.json
eco2-synth: $(BUILD)/eco2/synth/$(DESIGN).v

# The names in the copy's design.json point into change 1's copy, and are
# moved to change 3's.
$(ECO2_SRC)/design.json: $(ECO1_SRC)/design.json $(ECO2_PATCHES) $(wildcard eco/.)
	rm -rf $(ECO2_SRC).part && mkdir -p $(ECO2_SRC).part
	cp -r $(ECO1_SRC)/. $(ECO2_SRC).part
	find $(ECO2_SRC).part -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
	    echo "eco2: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(ECO2_SRC).part < $$patch \
	        || { echo "eco2: $$patch does not apply exactly"; exit 1; }; \
	done
	sed -i 's#$(ECO1_SRC)/#$(ECO2_SRC)/#g' $(ECO2_SRC).part/design.json
	rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).part $(ECO2_SRC)

$(BUILD)/eco2/rtl.sha256: $(ECO2_SRC)/design.json
	sha256sum $(ECO2_RTL) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Same script and constraints as the release's synthesis
$(BUILD)/eco2/synth/$(DESIGN).v: $(BUILD)/eco2/rtl.sha256 $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(ECO2_RTL))

# Sign-off of change 3's sources, in a folder of its own
signoff-function-eco2: $(ECO2_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function_eco2

# The derivative's lock and design groups. Its function is release 1.4's,
# whose bench, coverage and mutants run under change 3's configuration.
.PHONY: signoff-function-compact

signoff-function-compact: $(ECO2_SRC)/design.json
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function_compact

# Faults of the DONE logic and the revision that the patched bench must
# fail, run in the patched copy, since the sign-off's mutants drew none
# there. Change 1's refusal faults run the same way. Release 1.5's copy runs
# them with make done-faults.
.PHONY: done-faults-eco2 refusal-faults

done-faults-eco2: $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && bash tests/cases/done_faults.sh $(abspath $(BUILD))/done_faults_eco2

refusal-faults: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && bash tests/cases/refusal_faults.sh $(abspath $(BUILD))/refusal_faults

# ----------------------------------------------------------------------------
# Change 2: power and area recovery
# ----------------------------------------------------------------------------

# A new implementation of change 1's patched sources at release 1.2's
# floorplan, in a build folder of its own, with the settings of
# flow/settings_lp.tcl over the release's
LP       := $(BUILD)/lp
LP_FINAL := $(LP)/final/$(DESIGN)
LP_MAKE   = $(MAKE) BUILD=$(LP) FLOW_VARIANT=lp ECO_EXTRACT=openroad RTL_FILES="$(ECO1_RTL)" -o $(LP)/synth/$(DESIGN).v

.PHONY: lp lp-place lp-early lp-views

# The new implementation starts from the patched copy's synthesis, which is
# remade only when the patched RTL changes.
$(LP)/synth/$(DESIGN).v: $(ECO1)/synth/$(DESIGN).v
	rm -rf $(LP)/synth && mkdir -p $(LP) && cp -r $(ECO1)/synth $(LP)/synth

lp: eco1-src $(LP)/synth/$(DESIGN).v
	$(LP_MAKE) final picture

# Release 1.3's hand-off views, from change 2's layout
lp-views: lp
	$(LP_MAKE) layout-views

lp-place: eco1-src $(LP)/synth/$(DESIGN).v
	$(LP_MAKE) place check-floorplan

lp-early: eco1-src $(LP)/synth/$(DESIGN).v
	$(LP_MAKE) place
	signoff run signoff/$(DESIGN)_lp.toml --early $(LP)/detail_place/$(DESIGN).def --out $(LP)/signoff_early

# Own checks on the new layout. Utilization and gating are checked on its
# final DEF, the four-state check runs on its final netlist, and the power
# runs take the patched copy's testbench and cases.
LP_CHECKS = check-vt check-clock check-clock-fast check-scan check-reset-x check-overflow equiv-final power \
            shift-power scan-enable layout-views hold-classes

.PHONY: lp-checks lp-survey lp-check-fails

lp-checks: lp
	mkdir -p $(LP)/checks
	status=0; \
	$(call check_layout,$(LP_FINAL).def,$(LP)/checks/floorplan.txt) || status=1; \
	grep -E '^(PASS|FAIL|Floorplan check)' $(LP)/checks/floorplan.txt; \
	sed -nE 's/.*utilization ([0-9.]+)%.*/FIGURE placed_utilization_pct \1 (starting target 52%)/p' \
	    $(LP)/checks/floorplan.txt; \
	$(call check_gating,GATING_DEF=$(LP_FINAL).def,$(LP)/checks/gating.txt) || status=1; \
	grep -E '^(PASS|FAIL|Gated)' $(LP)/checks/gating.txt; \
	$(LP_MAKE) -k $(LP_CHECKS) POWER_SRC=$(ECO1_SRC) RESET_NETLIST=$(LP_FINAL).v || status=1; \
	$(LP_MAKE) check-views || status=1; \
	$(LP_MAKE) figures || status=1; \
	exit $$status

# Bad inputs of the own checks on the new layout, from the results of
# lp-checks. The reset and ring cases patch the patched copy's sources.
lp-check-fails:
	test -f $(LP)/checks/power/report.txt || { echo "lp-check-fails: no power run, make lp-checks first"; exit 1; }
	status=0; \
	for load in full_load idle partial_load; do \
	    test -f $(LP)/checks/power/$$load/clock_regions.txt || \
	        $(LP_MAKE) clock-regions CLOCK_LOAD=$$load POWER_SRC=$(ECO1_SRC) || status=1; \
	done; \
	BUILD=$(LP) SOURCES=$(ECO1_SRC) RESET_NETLIST=$(LP_FINAL).v ECO_REPORT=$(ECO1)/patch.txt FLOW_VARIANT=lp \
	    OLD_FILES="$(LP_FINAL).odb $(LP)/synth/$(DESIGN).v" bash tests/bad_inputs.sh || status=1; \
	exit $$status

# Spare clusters of the new layout, with the tightest gcells of a fresh
# global route
lp-survey: lp
	$(MAKE) eco1-survey SURVEY_DB=$(LP_FINAL).odb SURVEY_DIR=$(LP)

# ----------------------------------------------------------------------------
# Change 3: metal-only ECO on release 1.3's spare cells
# ----------------------------------------------------------------------------

ECO2       := $(BUILD)/eco2
ECO2_FINAL := $(ECO2)/final/$(DESIGN)
ECO2_EDITS := flow/eco2_edit.tcl flow/eco2_patch.tcl

.PHONY: eco2-survey

.PHONY: eco2 eco2-views views

# The ECO stage moves pins of release 1.3's final database onto its spare
# cells, routes the nets whose pins moved and times the changed paths on
# extracted wires. The release's rules of GDS, picture, views and checks
# then serve its layout from a make of their own.
ECO2_MAKE = $(MAKE) BUILD=$(ECO2) FLOW_VARIANT=lp RTL_FILES="$(ECO2_RTL)" -o $(ECO2_FINAL).odb \
                -o $(ECO2)/cts/scan_chains.txt

eco2: lp eco2-src $(ECO2_FINAL).odb
	$(ECO2_MAKE) $(ECO2_FINAL).gds $(ECO2_FINAL).png
	$(MAKE) $(ECO2_FINAL)_spares.png

# The ECO's picture with the spare cluster that it used boxed
$(ECO2_FINAL)_spares.png: $(ECO2_FINAL).png flow/mark_picture.py
	python3 flow/mark_picture.py $< $@ --die 299.376 200.880 ctrl:277.56:7.56

# Release 1.4's hand-off views, from the ECO's layout
eco2-views: eco2
	$(ECO2_MAKE) layout-views

$(ECO2_FINAL).odb: $(LP_FINAL).odb $(LP)/cts/scan_chains.txt $(ECO2)/synth/$(DESIGN).v $(FLOW_TCL) flow/eco2.tcl \
                   $(ECO2_EDITS)
	rm -rf $(ECO2)/views $(ECO2)/checks $(ECO2)/equiv_final $(ECO2_FINAL).gds $(ECO2_FINAL).png
	mkdir -p $(@D)
	ECO2_START_DB=$(LP_FINAL).odb ECO2_START_CHAINS=$(LP)/cts/scan_chains.txt $(call lay_out,eco2)

$(ECO2_FINAL).def $(ECO2_FINAL).v $(ECO2_FINAL).spef $(ECO2)/cts/scan_chains.txt: $(ECO2_FINAL).odb

# The ECO's netlist is proved equal to the patched RTL in two steps: the
# patched synthesis against the patched RTL with its hints, and the ECO's
# final netlist against the patched synthesis. The hints are the stages of
# one synthesis, and the ECO's layout comes from release 1.3's, so a single
# proof with either synthesis's hints did not conclude (run record 19).
ECO2_RENAMES = spare_ctrl_flop_0=u_status.done$$_DFFE_PP_

.PHONY: eco2-equiv

eco2-equiv: $(ECO2)/equiv_synth/pass $(ECO2)/equiv_layout/pass

$(ECO2)/equiv_synth/pass: $(ECO2)/synth/$(DESIGN).v tools/equiv.yaml.in
	$(call prove_synthesis,$(@D),$(ECO2)/synth/$(DESIGN).v,$(ECO2_RTL),$(ECO2)/synth/hints)
	touch $@

$(ECO2)/equiv_layout/pass: $(ECO2_FINAL).odb $(ECO2)/synth/$(DESIGN).v tools/equiv.yaml.in tools/equiv_netlist.tcl
	$(MAKE) eco2-equiv-layout
	touch $@

# The second step alone, with another golden netlist for its bad input
ECO2_EQUIV_GOLDEN ?= $(ECO2)/synth/$(DESIGN).v
ECO2_EQUIV_DIR    ?= $(ECO2)/equiv_layout

.PHONY: eco2-equiv-layout

eco2-equiv-layout:
	$(call prove_netlist,$(ECO2_EQUIV_DIR),$(ECO2_FINAL).odb,$(ECO2_EQUIV_GOLDEN),$(ECO2_RENAMES))

# Own checks on the ECO's layout, as on release 1.3's. The comparison with
# release 1.3's DEF lists the rerouted nets, the ECO has no repair step of
# global routing, and hold delay cells are classed against release 1.3's
# tree stage.
.PHONY: eco2-checks

eco2-checks: eco2-views
	mkdir -p $(ECO2)/checks
	status=0; \
	python3 flow/eco2_compare.py $(LP_FINAL).def $(ECO2_FINAL).def --touched $(ECO2)/touched.txt \
	    > $(ECO2)/checks/compare.txt || status=1; \
	grep -E '^(PASS|FAIL|Cells|Nets)' $(ECO2)/checks/compare.txt; \
	$(call check_layout,$(ECO2_FINAL).def,$(ECO2)/checks/floorplan.txt) || status=1; \
	grep -E '^(PASS|FAIL|Floorplan check)' $(ECO2)/checks/floorplan.txt; \
	sed -nE 's/.*utilization ([0-9.]+)%.*/FIGURE placed_utilization_pct \1 (starting target 52%)/p' \
	    $(ECO2)/checks/floorplan.txt; \
	$(call check_gating,GATING_DEF=$(ECO2_FINAL).def,$(ECO2)/checks/gating.txt) || status=1; \
	grep -E '^(PASS|FAIL|Gated)' $(ECO2)/checks/gating.txt; \
	$(MAKE) eco2-equiv || status=1; \
	$(MAKE) eco2-masks-check || status=1; \
	$(ECO2_MAKE) -k $(filter-out equiv-final,$(LP_CHECKS)) POWER_SRC=$(ECO2_SRC) RESET_NETLIST=$(ECO2_FINAL).v \
	    ROUTE_LOG=$(ECO2)/eco2.log OVERFLOW_STEPS=global_route HOLD_TREE_DEF=$(LP)/cts/$(DESIGN).def || status=1; \
	$(ECO2_MAKE) check-views || status=1; \
	$(ECO2_MAKE) figures || status=1; \
	exit $$status

# Bad inputs of the own checks on the ECO's layout, from the results of
# eco2-checks. The ECO has no placed or tree stage of its own, so the scan
# case cuts its final netlist, the clock case takes release 1.3's placed
# database and the hold cases class against release 1.3's tree stage.
.PHONY: eco2-check-fails

eco2-check-fails:
	test -f $(ECO2)/checks/power/report.txt || { echo "eco2-check-fails: no power run, make eco2-checks first"; exit 1; }
	status=0; \
	for load in full_load idle partial_load; do \
	    test -f $(ECO2)/checks/power/$$load/clock_regions.txt || \
	        $(ECO2_MAKE) clock-regions CLOCK_LOAD=$$load POWER_SRC=$(ECO2_SRC) || status=1; \
	done; \
	BUILD=$(ECO2) SOURCES=$(ECO2_SRC) CHAIN_NETLIST=$(ECO2_FINAL).v RESET_NETLIST=$(ECO2_FINAL).v \
	    ROUTE_LOG=$(ECO2)/eco2.log OVERFLOW_STEPS=global_route HOLD_TREE_DEF=$(LP)/cts/$(DESIGN).def \
	    PLACED_DB=$(LP)/detail_place/$(DESIGN).odb ECO_REPORT=$(ECO1)/patch.txt FLOW_VARIANT=lp \
	    ECO2_START_DEF=$(LP_FINAL).def ECO2_WRONG_GOLDEN=$(LP)/synth/$(DESIGN).v ECO2_TOP_BUILD=$(BUILD) \
	    OLD_FILES="$(ECO2_FINAL).odb $(ECO2)/cts/scan_chains.txt" bash tests/bad_inputs.sh || status=1; \
	exit $$status

# Masks that differ between release 1.3's GDS and the ECO's, every layer
# flat: only metal and via layers may (flow/eco2_masks.py). ECO2_MASKS_GDS
# gives another GDS in place of the ECO's, for the bad input.
ECO2_MASKS_GDS ?= $(ECO2_FINAL).gds
ECO2_MASKS_OUT ?= $(ECO2)/checks/masks.txt

.PHONY: eco2-masks eco2-masks-check

eco2-masks: eco2
	$(MAKE) eco2-masks-check

eco2-masks-check:
	mkdir -p $(dir $(ECO2_MASKS_OUT))
	python3 flow/eco2_masks.py $(LP_FINAL).gds $(ECO2_MASKS_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    > $(ECO2_MASKS_OUT) 2>&1 || { cat $(ECO2_MASKS_OUT); exit 1; }
	grep -E '^(Cells|Masks|PASS)' $(ECO2_MASKS_OUT)

# The same survey on the ECO's layout, without the trial: the slack of the
# tapped nets after the change, and the spares left in each cluster
.PHONY: eco2-spares

$(ECO2)/final/$(DESIGN).openroad.spef: $(ECO2_FINAL).def flow/extract.tcl
	BUILD_DIR=$(ECO2) EXTRACT_DEF=$< EXTRACT_SPEF=$@.part \
	    openroad -no_init -threads $(THREADS) -exit flow/extract.tcl > $(ECO2)/final/extract.log 2>&1 \
	    || { tail -20 $(ECO2)/final/extract.log; exit 1; }
	grep '^extract:' $(ECO2)/final/extract.log
	mv $@.part $@

eco2-spares: eco2 $(ECO2)/final/$(DESIGN).openroad.spef flow/eco2_survey.tcl
	mkdir -p $(ECO2)/checks
	$(call layout_check,flow/eco2_survey.tcl,ECO2_START_DB=$(ECO2_FINAL).odb ECO2_START_SPEF=$(ECO2_FINAL).spef \
	    ECO2_FAST_SPEF=$(ECO2)/final/$(DESIGN).openroad.spef ECO2_SURVEY_DIR=$(ECO2)/checks ECO2_SURVEY_TRIAL=0,\
	    $(ECO2)/checks/spares.txt) || { tail -20 $(ECO2)/checks/spares.txt; exit 1; }
	grep -vE '^(read |generated-by|\[INFO|\[WARNING)' $(ECO2)/checks/spares.txt

# Hold paths into R1A's and R1B's inputs at FF on release 1.3's layout, with
# launch and capture clocks, lead and delay cells for each pin (run record 19)
MACRO_HOLD_DIR ?= $(ECO2)/macro_hold

.PHONY: macro-hold-paths

macro-hold-paths: lp
	mkdir -p $(MACRO_HOLD_DIR)
	$(call layout_check_at,flow/macro_hold_paths.tcl,MACRO_HOLD_DB=$(LP_FINAL).odb MACRO_HOLD_SPEF=$(LP_FINAL).spef,\
	    $(MACRO_HOLD_DIR)/report.txt,$(LP)) || { tail -20 $(MACRO_HOLD_DIR)/report.txt; exit 1; }
	grep -E '^FIGURE' $(MACRO_HOLD_DIR)/report.txt

# OpenROAD's extraction of release 1.3's final DEF, for hold at FF
$(ECO2)/start/$(DESIGN).openroad.spef: $(LP_FINAL).def flow/extract.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(LP) EXTRACT_DEF=$< EXTRACT_SPEF=$@.part \
	    openroad -no_init -threads $(THREADS) -exit flow/extract.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }
	grep '^extract:' $(@D)/extract.log
	mv $@.part $@

# The nets that the change taps, the spares left, the spare flops' clock
# leaf, and a trial route and timing of the changed nets, on release 1.3's
# layout. Nothing is written back.
eco2-survey: lp $(ECO2)/start/$(DESIGN).openroad.spef flow/eco2_survey.tcl $(ECO2_EDITS)
	mkdir -p $(ECO2)/survey
	$(call layout_check,flow/eco2_survey.tcl,ECO2_START_DB=$(LP_FINAL).odb ECO2_START_SPEF=$(LP_FINAL).spef \
	    ECO2_FAST_SPEF=$(ECO2)/start/$(DESIGN).openroad.spef ECO2_SURVEY_DIR=$(ECO2)/survey,$(ECO2)/survey/survey.txt) \
	    || { tail -20 $(ECO2)/survey/survey.txt; exit 1; }
	grep -vE '^(read |generated-by|\[INFO|\[WARNING)' $(ECO2)/survey/survey.txt

# ----------------------------------------------------------------------------
# Change 4: compact derivative
# ----------------------------------------------------------------------------

# A new implementation of release 1.4's logic (change 3's patched sources)
# in the SoC's 240 by 200.88 um slot, in a build folder of its own, with
# the settings of flow/settings_compact.tcl over change 2's.
COMPACT       := $(BUILD)/compact
COMPACT_FINAL := $(COMPACT)/final/$(DESIGN)
COMPACT_MAKE   = $(MAKE) BUILD=$(COMPACT) FLOW_VARIANT=compact ECO_EXTRACT=openroad RTL_FILES="$(ECO2_RTL)" \
                     -o $(COMPACT)/synth/$(DESIGN).v

.PHONY: compact compact-place compact-route compact-views compact-budget

# It starts from change 3's synthesis, which is remade only when the
# patched RTL changes.
$(COMPACT)/synth/$(DESIGN).v: $(BUILD)/eco2/synth/$(DESIGN).v
	rm -rf $(COMPACT)/synth && mkdir -p $(COMPACT) && cp -r $(BUILD)/eco2/synth $(COMPACT)/synth

compact: eco2-src $(COMPACT)/synth/$(DESIGN).v
	$(COMPACT_MAKE) final picture

compact-place: eco2-src $(COMPACT)/synth/$(DESIGN).v
	$(COMPACT_MAKE) place

# Through the route stage, where a trial is judged by its global route
compact-route: eco2-src $(COMPACT)/synth/$(DESIGN).v
	$(COMPACT_MAKE) route

compact-views: compact
	$(COMPACT_MAKE) layout-views

# The derivative's floorplan check on its placed layout. It reads the
# derivative's settings whatever FLOW_VARIANT this make runs with.
.PHONY: compact-check-floorplan compact-check-floorplan-fails

COMPACT_PLACED := $(COMPACT)/detail_place/$(DESIGN).def
COMPACT_FAULTS := $(COMPACT)/check_floorplan

compact-check-floorplan: compact-place
	$(MAKE) $(COMPACT)/check_floorplan/pass

$(COMPACT)/check_floorplan/pass: $(COMPACT_PLACED) flow/check_floorplan.tcl flow/settings.tcl \
                                 flow/settings_lp.tcl flow/settings_compact.tcl
	mkdir -p $(@D)
	rm -f $@
	FLOW_VARIANT=compact $(call check_layout,$(COMPACT_PLACED),$(@D)/report.txt) \
	    || { grep -E '^(FAIL|Floorplan check)|rror' $(@D)/report.txt; exit 1; }
	grep -E '^(PASS|Floorplan check)' $(@D)/report.txt
	touch $@

# $(call compact_refuses,CASE,PATTERN): the check must fail on CASE.def,
# with a FAIL line that matches PATTERN
define compact_refuses
	if FLOW_VARIANT=compact $(call check_layout,$(COMPACT_FAULTS)/$(1).def,$(COMPACT_FAULTS)/$(1).txt); then \
	    echo "compact-check-floorplan passed $(1).def"; exit 1; fi
	grep -E '^FAIL' $(COMPACT_FAULTS)/$(1).txt
	grep -qE '^FAIL: $(2)' $(COMPACT_FAULTS)/$(1).txt \
	    || { echo "compact-check-floorplan refused $(1).def without its fault"; exit 1; }
endef

# The check must refuse the placed layout with a die of 244.080 by 197.400
# um (within the area limit, too wide for the slot) and one of 236.520 by
# 203.760 um, with a west and an east pin moved three M4 tracks along
# their edge, with the top 40 rows cut from the core, and with a copy of
# every standard cell, which takes utilization above the bound.
compact-check-floorplan-fails: compact-place
	mkdir -p $(COMPACT_FAULTS)

	sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;/DIEAREA ( 0 0 ) ( 244080 197400 ) ;/' \
	    $(COMPACT_PLACED) > $(COMPACT_FAULTS)/wide.def
	grep -q '^DIEAREA ( 0 0 ) ( 244080 197400 ) ;' $(COMPACT_FAULTS)/wide.def \
	    || { echo "wide.def has no wider die"; exit 1; }
	$(call compact_refuses,wide,die width 244.080 um exceeds the slot width 240.000 um)

	sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;/DIEAREA ( 0 0 ) ( 236520 203760 ) ;/' \
	    $(COMPACT_PLACED) > $(COMPACT_FAULTS)/tall.def
	grep -q '^DIEAREA ( 0 0 ) ( 236520 203760 ) ;' $(COMPACT_FAULTS)/tall.def \
	    || { echo "tall.def has no taller die"; exit 1; }
	$(call compact_refuses,tall,die height 203.760 um exceeds the slot height 200.880 um)

	awk -v prefix=tap_ -v step=144 -v record=$(COMPACT_FAULTS)/west.pin \
	    '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 } \
	     pins && name == "" && $$1 == "-" && index($$2, prefix) == 1 { name = $$2 } \
	     name != "" && !done && $$2 == "FIXED" { $$5 += step; done = 1; print name > record } { print }' \
	    $(COMPACT_PLACED) > $(COMPACT_FAULTS)/west.def
	test -s $(COMPACT_FAULTS)/west.pin || { echo "west.def has no moved pin"; exit 1; }
	$(call compact_refuses,west,1 west or east pins off their release 1.3 places)
	grep -qF "$$(cat $(COMPACT_FAULTS)/west.pin)" $(COMPACT_FAULTS)/west.txt

	awk -v prefix=ref_ -v step=-144 -v record=$(COMPACT_FAULTS)/east.pin \
	    '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 } \
	     pins && name == "" && $$1 == "-" && index($$2, prefix) == 1 { name = $$2 } \
	     name != "" && !done && $$2 == "FIXED" { $$5 += step; done = 1; print name > record } { print }' \
	    $(COMPACT_PLACED) > $(COMPACT_FAULTS)/east.def
	test -s $(COMPACT_FAULTS)/east.pin || { echo "east.def has no moved pin"; exit 1; }
	$(call compact_refuses,east,1 west or east pins off their release 1.3 places)
	grep -qF "$$(cat $(COMPACT_FAULTS)/east.pin)" $(COMPACT_FAULTS)/east.txt

	awk 'FNR == NR { if (/^ROW / && $$5 > top) top = $$5; next } \
	     /^ROW / && $$5 > top - 40 * 270 { next } { print }' \
	    $(COMPACT_PLACED) $(COMPACT_PLACED) > $(COMPACT_FAULTS)/short.def
	test $$(grep -c '^ROW' $(COMPACT_FAULTS)/short.def) -lt $$(grep -c '^ROW' $(COMPACT_PLACED)) \
	    || { echo "short.def has no rows cut"; exit 1; }
	$(call compact_refuses,short,core aspect [0-9.]+$(comma) target 1.20)

	awk 'FNR == 1 { pass++ } /^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	     pass == 1 { if (inside && $$1 == "-" && $$3 !~ /^fakeram/) copies++; next } \
	     /^COMPONENTS / { print "COMPONENTS", $$2 + copies, ";"; next } \
	     inside && $$1 == "-" && $$3 !~ /^fakeram/ { line = $$0; sub(/- /, "- copy_", line); copy[++made] = line } \
	     /^END COMPONENTS/ { for (i = 1; i <= made; i++) print copy[i] } { print }' \
	    $(COMPACT_PLACED) $(COMPACT_PLACED) > $(COMPACT_FAULTS)/copied.def
	grep -q '^ *- copy_' $(COMPACT_FAULTS)/copied.def || { echo "copied.def has no copied cells"; exit 1; }
	$(call compact_refuses,copied,utilization [0-9.]+% outside 62% to 76%)

# The hand-off views are release 1.5's; release 2.0's derivative has make
# compact-views and release 1.4's make eco2-views.
views: repair-views

# Own checks on the derivative's layout, as on release 1.3's, with the
# derivative's floorplan bounds, the spare survey with its ctrl cluster,
# the delay cells at each macro and the budget's figures on its layout
.PHONY: compact-checks compact-check-fails compact-survey

compact-checks: compact-views
	mkdir -p $(COMPACT)/checks
	status=0; \
	FLOW_VARIANT=compact $(call check_layout,$(COMPACT_FINAL).def,$(COMPACT)/checks/floorplan.txt) || status=1; \
	grep -E '^(PASS|FAIL|Floorplan check)' $(COMPACT)/checks/floorplan.txt; \
	sed -nE 's/.*utilization ([0-9.]+)%.*/FIGURE placed_utilization_pct \1 (derivative bounds 62% to 76%)/p' \
	    $(COMPACT)/checks/floorplan.txt; \
	$(call check_gating,GATING_DEF=$(COMPACT_FINAL).def,$(COMPACT)/checks/gating.txt) || status=1; \
	grep -E '^(PASS|FAIL|Gated)' $(COMPACT)/checks/gating.txt; \
	$(COMPACT_MAKE) -k $(LP_CHECKS) macro-delay-cells POWER_SRC=$(ECO2_SRC) RESET_NETLIST=$(COMPACT_FINAL).v || status=1; \
	$(MAKE) macro-delay-cells MACRO_CELLS_LAYOUT=$(LP_FINAL).def MACRO_CELLS_DIR=$(COMPACT)/checks/macro_cells_r13 \
	    || status=1; \
	$(COMPACT_MAKE) check-views || status=1; \
	$(COMPACT_MAKE) figures || status=1; \
	$(MAKE) compact-survey || status=1; \
	$(MAKE) compact-budget COMPACT_BUDGET_DEF=$(COMPACT_FINAL).def COMPACT_BUDGET_OUT=$(COMPACT)/checks/budget.txt \
	    || status=1; \
	exit $$status

# Spare clusters and a fresh global route of the derivative's layout
compact-survey: compact
	$(MAKE) eco1-survey FLOW_VARIANT=compact SURVEY_DB=$(COMPACT_FINAL).odb SURVEY_DIR=$(COMPACT)/checks

# Bad inputs of the own checks on the derivative's layout, from the results
# of compact-checks. Its frozen table has no exceptions, so change 1's
# exception case does not apply.
compact-check-fails:
	test -f $(COMPACT)/checks/power/report.txt || { echo "compact-check-fails: no power run, make compact-checks first"; exit 1; }
	status=0; \
	for load in full_load idle partial_load; do \
	    test -f $(COMPACT)/checks/power/$$load/clock_regions.txt || \
	        $(COMPACT_MAKE) clock-regions CLOCK_LOAD=$$load POWER_SRC=$(ECO2_SRC) || status=1; \
	done; \
	BUILD=$(COMPACT) SOURCES=$(ECO2_SRC) RESET_NETLIST=$(COMPACT_FINAL).v ECO_REPORT=none FLOW_VARIANT=compact \
	    OLD_FILES="$(COMPACT_FINAL).odb $(COMPACT)/synth/$(DESIGN).v" bash tests/bad_inputs.sh || status=1; \
	$(MAKE) compact-check-floorplan-fails || status=1; \
	$(COMPACT_MAKE) macro-delay-cells-fails -o $(COMPACT)/cts/$(DESIGN).odb || status=1; \
	exit $$status

# Gcell usage map of a fresh global route of a database (by default the
# route stage's), in tiles of CONGESTION_TILE um, to judge a trial
CONGESTION_DB   ?= $(COMPACT)/route/$(DESIGN).odb
CONGESTION_TILE ?= 8
CONGESTION_OUT  ?= $(dir $(CONGESTION_DB))congestion_map.txt

.PHONY: congestion-map

congestion-map: flow/congestion_map.tcl
	$(call layout_check,flow/congestion_map.tcl,FLOW_VARIANT=compact CONGESTION_DB=$(CONGESTION_DB) \
	    CONGESTION_TILE=$(CONGESTION_TILE),$(CONGESTION_OUT)) || { tail -20 $(CONGESTION_OUT); exit 1; }
	sed -n '/^Usage/,$$p' $(CONGESTION_OUT)
	grep 'GRT-9011' $(CONGESTION_OUT)

# The figures of the floorplan budget (specification, section 16.1), from
# release 1.4's final DEF
COMPACT_BUDGET_DEF ?= $(ECO2_FINAL).def

COMPACT_BUDGET_OUT ?= $(COMPACT)/budget.txt

compact-budget: flow/compact_budget.py
	mkdir -p $(dir $(COMPACT_BUDGET_OUT))
	python3 flow/compact_budget.py $(COMPACT_BUDGET_DEF) $(filter %.lef,$(LEF_FILES)) > $(COMPACT_BUDGET_OUT)
	cat $(COMPACT_BUDGET_OUT)

# ----------------------------------------------------------------------------
# Change 5: logic repairs, laid out afresh
# ----------------------------------------------------------------------------

# The repairs of the RTL, model and bench are the patches eco/2*.patch,
# applied in name order to a copy of change 3's patched copy. The repaired
# logic is implemented afresh with release 1.3's flow and floorplan, in a
# build folder of its own, since the ring repair does not fit the spares.
REPAIR         := $(BUILD)/repair
REPAIR_SRC     := $(REPAIR)/src
REPAIR_FINAL   := $(REPAIR)/final/$(DESIGN)
REPAIR_PATCHES := $(sort $(wildcard eco/2*.patch))

REPAIR_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(REPAIR_SRC)/design.json)

REPAIR_MAKE = $(MAKE) BUILD=$(REPAIR) FLOW_VARIANT=lp ECO_EXTRACT=openroad RTL_FILES="$(REPAIR_RTL)" \
                  -o $(REPAIR)/synth/$(DESIGN).v

.PHONY: repair-src repair-synth repair repair-place repair-early repair-views signoff-function-repair \
        repair-faults

repair-src:   $(REPAIR_SRC)/design.json
repair-synth: $(REPAIR)/synth/$(DESIGN).v

$(REPAIR_SRC)/design.json: $(ECO2_SRC)/design.json $(REPAIR_PATCHES) $(wildcard eco/.)
	rm -rf $(REPAIR_SRC).part && mkdir -p $(REPAIR_SRC).part
	cp -r $(ECO2_SRC)/. $(REPAIR_SRC).part
	find $(REPAIR_SRC).part -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REPAIR_PATCHES); do \
	    echo "repair: $$patch"; \
	    patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(REPAIR_SRC).part < $$patch \
	        || { echo "repair: $$patch does not apply exactly"; exit 1; }; \
	done
	sed -i 's#$(ECO2_SRC)/#$(REPAIR_SRC)/#g' $(REPAIR_SRC).part/design.json
	rm -rf $(REPAIR_SRC) && mv $(REPAIR_SRC).part $(REPAIR_SRC)

$(REPAIR)/rtl.sha256: $(REPAIR_SRC)/design.json
	sha256sum $(REPAIR_RTL) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Same script and constraints as the release's synthesis
$(REPAIR)/synth/$(DESIGN).v: $(REPAIR)/rtl.sha256 $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(REPAIR_RTL))

repair: repair-src $(REPAIR)/synth/$(DESIGN).v
	$(REPAIR_MAKE) final picture

repair-place: repair-src $(REPAIR)/synth/$(DESIGN).v
	$(REPAIR_MAKE) place check-floorplan

repair-early: repair-src $(REPAIR)/synth/$(DESIGN).v
	$(REPAIR_MAKE) place
	signoff run signoff/$(DESIGN)_repair.toml --early $(REPAIR)/detail_place/$(DESIGN).def --out $(REPAIR)/signoff_early

# Release 1.5's hand-off views
repair-views: repair
	$(REPAIR_MAKE) layout-views

# Sign-off of the repaired sources, in a folder of its own
signoff-function-repair: $(REPAIR_SRC)/design.json
	signoff run signoff/$(DESIGN)_repair.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_function_repair

# The DONE faults of change 3 on the repaired copy, whose bench must fail
# each of them
.PHONY: done-faults

done-faults: $(REPAIR_SRC)/design.json
	cd $(REPAIR_SRC) && bash tests/cases/done_faults.sh $(abspath $(BUILD))/done_faults

# The repaired bench must fail release 1.4's RTL on each of the three faults
repair-faults: $(REPAIR_SRC)/design.json
	cd $(REPAIR_SRC) && bash tests/cases/repair_faults.sh $(abspath $(BUILD))/repair_faults $(abspath $(ECO2_SRC))/rtl

# Cycles of the interface specification's event table, from the repaired
# copy's bench with a cycle log bound in, at each value of BUTTERFLIES
.PHONY: event-timing

event-timing: $(REPAIR_SRC)/design.json tests/timing/event_timing.sv tests/timing/event_timing.py
	bash tests/timing/event_timing.sh $(abspath $(BUILD))/event_timing $(REPAIR_SRC)

# Own checks on the new layout, as on release 1.3's
.PHONY: repair-checks repair-check-fails repair-survey

repair-checks: repair-views
	mkdir -p $(REPAIR)/checks
	status=0; \
	$(call check_layout,$(REPAIR_FINAL).def,$(REPAIR)/checks/floorplan.txt) || status=1; \
	grep -E '^(PASS|FAIL|Floorplan check)' $(REPAIR)/checks/floorplan.txt; \
	sed -nE 's/.*utilization ([0-9.]+)%.*/FIGURE placed_utilization_pct \1 (starting target 52%)/p' \
	    $(REPAIR)/checks/floorplan.txt; \
	$(call check_gating,GATING_DEF=$(REPAIR_FINAL).def,$(REPAIR)/checks/gating.txt) || status=1; \
	grep -E '^(PASS|FAIL|Gated)' $(REPAIR)/checks/gating.txt; \
	$(REPAIR_MAKE) -k $(LP_CHECKS) POWER_SRC=$(REPAIR_SRC) RESET_NETLIST=$(REPAIR_FINAL).v || status=1; \
	$(REPAIR_MAKE) check-views || status=1; \
	$(REPAIR_MAKE) figures || status=1; \
	$(MAKE) repair-survey || status=1; \
	exit $$status

# Spare clusters and a fresh global route of the new layout
repair-survey: repair
	$(MAKE) eco1-survey SURVEY_DB=$(REPAIR_FINAL).odb SURVEY_DIR=$(REPAIR)/checks

# Bad inputs of the own checks on the new layout, from the results of
# repair-checks. Its frozen table has no exceptions, so change 1's
# exception case does not apply.
repair-check-fails:
	test -f $(REPAIR)/checks/power/report.txt || { echo "repair-check-fails: no power run, make repair-checks first"; exit 1; }
	status=0; \
	for load in full_load idle partial_load; do \
	    test -f $(REPAIR)/checks/power/$$load/clock_regions.txt || \
	        $(REPAIR_MAKE) clock-regions CLOCK_LOAD=$$load POWER_SRC=$(REPAIR_SRC) || status=1; \
	done; \
	BUILD=$(REPAIR) SOURCES=$(REPAIR_SRC) RESET_NETLIST=$(REPAIR_FINAL).v ECO_REPORT=none FLOW_VARIANT=lp \
	    OLD_FILES="$(REPAIR_FINAL).odb $(REPAIR)/synth/$(DESIGN).v" bash tests/bad_inputs.sh || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Project checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

.PHONY: check-clock-fast
.PHONY: power clock-regions shift-power scan-enable power-report pin-table check-vt check-clock hold-classes \
        check-scan check-reset-x check-util check-overflow check-views check-fails figures

CHECKS := $(BUILD)/checks

# Newest layout stage that exists
LATEST := $(firstword $(foreach stage,final route cts detail_place,\
              $(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).odb),$(BUILD)/$(stage))))

GATE_MODELS := $(CHECKS)/cells.v tests/gates/ICGx1_ASAP7_75t_SL.sv tests/gates/ICGx3_ASAP7_75t_L.sv tests/gates/TAPCELL_ASAP7_75t_L.sv \
               tb/models/ICGx4_ASAP7_75t_SL.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv

$(CHECKS)/cells.v: tests/gates/cell_models.tcl
	mkdir -p $(@D)
	$(call make_cell_models,$@)

# Power of the three loads, each over one symbol period of its run, on the
# newest netlist and the database written with it
POWER_STAGE   ?= $(firstword $(foreach stage,final detail_place,\
                     $(if $(wildcard $(BUILD)/$(stage)/$(DESIGN).v),$(BUILD)/$(stage))))
POWER_NETLIST ?= $(POWER_STAGE)/$(DESIGN).v
POWER_DB      ?= $(POWER_STAGE)/$(DESIGN).odb
POWER_SPEF    ?= $(wildcard $(basename $(POWER_DB)).spef)
POWER_CLOCKS  ?= $(if $(findstring /detail_place/,$(POWER_DB)),ideal,propagated)
POWER_DIR     ?= $(CHECKS)/power
POWER_LOADS   := full_load idle partial_load
# Testbench and cases of the runs: the release's, or a patched copy's
POWER_SRC     ?= .

power: $(CHECKS)/cells.v
	for file in $(POWER_NETLIST) $(POWER_DB); do test -f $$file || { echo "power: no $$file"; exit 1; }; done
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(POWER_SRC)/rtl/$(DESIGN)_pkg.sv $(GATE_MODELS) $(POWER_NETLIST) \
	    $(addprefix $(POWER_SRC)/,$(filter-out tb/models/% tb/ring_entry_check.sv,$(shell cat $(POWER_SRC)/tb/bench.f))) \
	    tests/power/power_harness.sv > $(POWER_DIR)/files.f
	$(call build_power_harness,$(POWER_DIR)/files.f,$(POWER_DIR)/bench)
	for load in $(POWER_LOADS); do \
	    rm -rf $(POWER_DIR)/$$load && mkdir -p $(POWER_DIR)/$$load; \
	    $(call run_power_harness,$(POWER_DIR)/bench,$$load +cases=$(POWER_SRC)/tests/cases,$(POWER_DIR)/$$load) & \
	done; wait
	for load in $(POWER_LOADS); do \
	    python3 tests/power/saif_window.py $(POWER_DIR)/$$load/activity.start.saif \
	        $(POWER_DIR)/$$load/activity.end.saif $(POWER_DIR)/$$load/window.saif \
	    && $(call layout_check,flow/power.tcl,POWER_DB=$(POWER_DB) POWER_CLOCKS=$(POWER_CLOCKS) \
	        $(if $(POWER_SPEF),POWER_SPEF=$(POWER_SPEF)) POWER_SCOPE=$(POWER_SCOPE) \
	        POWER_ACTIVITY=$(POWER_DIR)/$$load/window.saif POWER_REPORT=$(POWER_DIR)/$$load/power.txt,\
	        $(POWER_DIR)/$$load/power.log) \
	    || echo "$$load: no power report"; \
	done
	python3 flow/power_shares.py --netlist $(POWER_NETLIST) --database $(POWER_DB) \
	    $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load)) > $(POWER_DIR)/report.txt; \
	    status=$$?; cat $(POWER_DIR)/report.txt; exit $$status

# Clock-cell power below each root gate, for one load of the last power run
CLOCK_LOAD ?= partial_load

clock-regions:
	test -f $(POWER_DIR)/$(CLOCK_LOAD)/window.saif || { echo "clock-regions: no activity of $(CLOCK_LOAD)"; exit 1; }
	$(call layout_check,flow/clock_regions.tcl,POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(POWER_DIR)/$(CLOCK_LOAD)/window.saif,\
	    $(POWER_DIR)/$(CLOCK_LOAD)/clock_regions.txt) || { tail -5 $(POWER_DIR)/$(CLOCK_LOAD)/clock_regions.txt; exit 1; }
	grep -E '^cg_' $(POWER_DIR)/$(CLOCK_LOAD)/clock_regions.txt

# Power in scan shift at 100 MHz, over 1,000 cycles of the shift testbench
SHIFT_POWER_DIR ?= $(CHECKS)/shift_power

shift-power: $(CHECKS)/cells.v
	for file in $(POWER_NETLIST) $(POWER_DB); do test -f $$file || { echo "shift-power: no $$file"; exit 1; }; done
	rm -rf $(SHIFT_POWER_DIR) && mkdir -p $(SHIFT_POWER_DIR)
	printf '%s\n' $(GATE_MODELS) $(POWER_NETLIST) tests/scan/scan_shift_tb.sv tests/scan/shift_power_harness.sv \
	    > $(SHIFT_POWER_DIR)/files.f
	$(call build_shift_harness,$(SHIFT_POWER_DIR)/files.f,$(SHIFT_POWER_DIR)/bench)
	$(call run_shift_harness,$(SHIFT_POWER_DIR)/bench,$(SHIFT_POWER_DIR)) || { tail -20 $(SHIFT_POWER_DIR)/sim.log; exit 1; }
	python3 tests/power/saif_window.py $(SHIFT_POWER_DIR)/activity.start.saif $(SHIFT_POWER_DIR)/activity.end.saif \
	    $(SHIFT_POWER_DIR)/window.saif
	$(call layout_check,flow/power.tcl,POWER_DB=$(POWER_DB) POWER_CLOCKS=$(POWER_CLOCKS) POWER_SDC=$(SHIFT_SDC) \
	    $(if $(POWER_SPEF),POWER_SPEF=$(POWER_SPEF)) POWER_SCOPE=$(SHIFT_POWER_SCOPE) \
	    POWER_ACTIVITY=$(SHIFT_POWER_DIR)/window.saif POWER_REPORT=$(SHIFT_POWER_DIR)/power.txt,\
	    $(SHIFT_POWER_DIR)/power.log) || { tail -5 $(SHIFT_POWER_DIR)/power.log; exit 1; }
	python3 flow/shift_power.py $(SHIFT_POWER_DIR) --netlist $(POWER_NETLIST) > $(SHIFT_POWER_DIR)/report.txt; \
	    status=$$?; cat $(SHIFT_POWER_DIR)/report.txt; exit $$status

# Timing of scan_en at the shift clock, which neither mode's constraints time
SCAN_EN_DIR ?= $(CHECKS)/scan_enable

scan-enable:
	test -f $(BUILD)/final/$(DESIGN).spef || { echo "scan-enable: no final layout"; exit 1; }
	mkdir -p $(SCAN_EN_DIR)
	$(call layout_check,flow/scan_enable.tcl,SCAN_EN_DB=$(BUILD)/final/$(DESIGN).odb \
	    SCAN_EN_SPEF=$(BUILD)/final/$(DESIGN).spef,$(SCAN_EN_DIR)/report.txt) \
	    || { tail -5 $(SCAN_EN_DIR)/report.txt; exit 1; }
	grep -E '^(scan_en:|FIGURE)' $(SCAN_EN_DIR)/report.txt

# Power tables of the documents, from the last power and shift-power runs.
# LAYOUT_RUN names the run that made the layout, for the tables' text, and
# TABLE_TAG the tables of another layout (NAME.TAG), such as compact.
power-report:
	test -n "$(LAYOUT_RUN)" || { echo "power-report: name the layout's run, as LAYOUT_RUN=NUMBER"; exit 1; }
	for load in $(POWER_LOADS); do $(MAKE) -s clock-regions CLOCK_LOAD=$$load || exit 1; done
	python3 flow/power_report.py --power $(POWER_DIR) --shift $(SHIFT_POWER_DIR) --netlist $(POWER_NETLIST) \
	    --spef $(POWER_SPEF) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --layout-run $(LAYOUT_RUN) \
	    $(if $(TABLE_TAG),--tag $(TABLE_TAG)) doc/power.rst doc/integration.rst

# Pin and scan chain tables of the integration notes, from the final layout
# and the last scan check
pin-table:
	test -n "$(LAYOUT_RUN)" || { echo "pin-table: name the layout's run, as LAYOUT_RUN=NUMBER"; exit 1; }
	python3 flow/pin_table.py --def $(BUILD)/final/$(DESIGN).def --chains $(SCAN_REPORT) \
	    --shift-log $(SCAN_DIR)/sim.log --layout-run $(LAYOUT_RUN) $(if $(TABLE_TAG),--tag $(TABLE_TAG)) \
	    doc/integration.rst

# SLVT share of the newest layout
VT_DEF ?= $(LATEST)/$(DESIGN).def

check-vt:
	mkdir -p $(CHECKS)
	python3 flow/check_vt.py $(VT_DEF) > $(CHECKS)/vt.txt; status=$$?; cat $(CHECKS)/vt.txt; exit $$status

# Skew and insertion delay of the clock tree
CLOCK_DB   ?= $(LATEST)/$(DESIGN).odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_DIR  ?= $(CHECKS)/clock

check-clock:
	test -f $(CLOCK_DB) || { echo "check-clock: no clock tree database $(CLOCK_DB)"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	$(call layout_check,flow/check_clock.tcl,CLOCK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	    $(if $(CLOCK_CORNER),CLOCK_CORNER=$(CLOCK_CORNER)),\
	    $(CLOCK_DIR)/report.txt) || { grep -E '^(Clock|clock|core_clk|ctrl_clk|FIGURE|FAIL)|rror' $(CLOCK_DIR)/report.txt; exit 1; }
	grep -E '^(Clock|clock|core_clk|ctrl_clk|FIGURE|PASS)' $(CLOCK_DIR)/report.txt

# The same at the fast corner, where skew is held to the limit and the
# insertion and the macros' lead are reported
check-clock-fast:
	$(MAKE) check-clock CLOCK_CORNER=fast CLOCK_DIR=$(CHECKS)/clock_ff CLOCK_DB=$(CLOCK_DB)

# Hold delay cells of the newest layout by the class of endpoint they serve,
# and by the stage that added them
HOLD_DB       ?= $(LATEST)/$(DESIGN).odb
HOLD_SPEF     ?= $(basename $(HOLD_DB)).spef
HOLD_TREE_DEF ?= $(BUILD)/cts/$(DESIGN).def
HOLD_DIR      ?= $(CHECKS)/hold

hold-classes:
	mkdir -p $(HOLD_DIR)
	$(call layout_check,flow/hold_classes.tcl,HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_TREE_DEF=$(HOLD_TREE_DEF),\
	    $(HOLD_DIR)/report.txt) || { grep -E '^(Hold|Unclassed|FAIL)|rror' $(HOLD_DIR)/report.txt; exit 1; }
	grep -vE '^(read |generated-by|\[INFO)' $(HOLD_DIR)/report.txt

# Hold delay cells in front of each macro input, by macro and pin group,
# on the DEF or database of any stage (newest layout unless named)
MACRO_CELLS_LAYOUT ?= $(LATEST)/$(DESIGN).odb
MACRO_CELLS_DIR    ?= $(CHECKS)/macro_cells

.PHONY: macro-delay-cells macro-delay-cells-fails

macro-delay-cells:
	mkdir -p $(MACRO_CELLS_DIR)
	$(call layout_check,flow/macro_delay_cells.tcl,MACRO_CELLS_LAYOUT=$(MACRO_CELLS_LAYOUT),\
	    $(MACRO_CELLS_DIR)/report.txt) || { grep -E '^FAIL|rror' $(MACRO_CELLS_DIR)/report.txt; exit 1; }
	grep -vE '^(read |generated-by|\[INFO|\[WARNING|FIGURE)' $(MACRO_CELLS_DIR)/report.txt

# The count must refuse a missing layout and a DEF cut short.

macro-delay-cells-fails: $(BUILD)/cts/$(DESIGN).odb
	mkdir -p $(MACRO_CELLS_DIR)
	if $(call layout_check,flow/macro_delay_cells.tcl,MACRO_CELLS_LAYOUT=$(MACRO_CELLS_DIR)/none.def,\
	    $(MACRO_CELLS_DIR)/none.txt); then echo "macro-delay-cells passed a missing layout"; exit 1; fi
	grep -q '^FAIL: no layout file' $(MACRO_CELLS_DIR)/none.txt
	head -c 5000000 $(BUILD)/cts/$(DESIGN).def > $(MACRO_CELLS_DIR)/cut.def
	if $(call layout_check,flow/macro_delay_cells.tcl,MACRO_CELLS_LAYOUT=$(MACRO_CELLS_DIR)/cut.def,\
	    $(MACRO_CELLS_DIR)/cut.txt); then echo "macro-delay-cells passed a DEF cut short"; exit 1; fi
	grep -q '^FAIL: DEF .* not read' $(MACRO_CELLS_DIR)/cut.txt
	grep -E '^FAIL' $(MACRO_CELLS_DIR)/none.txt $(MACRO_CELLS_DIR)/cut.txt

# Shift through each scan chain of the stitched netlist
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(BUILD)/detail_place/$(DESIGN).v)
SCAN_REPORT  ?= $(BUILD)/cts/scan_chains.txt
SCAN_DIR     ?= $(CHECKS)/scan

check-scan: $(CHECKS)/cells.v
	for file in $(SCAN_NETLIST) $(SCAN_REPORT); do test -f $$file || { echo "check-scan: no $$file"; exit 1; }; done
	mkdir -p $(SCAN_DIR)
	printf '%s\n' $(GATE_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call shift_simulation,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log) || { tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	python3 tests/scan/check_chains.py $(SCAN_DIR)/sim.log $(SCAN_REPORT) $(SCAN_NETLIST) > $(SCAN_DIR)/report.txt; \
	    status=$$?; cat $(SCAN_DIR)/report.txt; exit $$status

# Control outputs after both resets, from unknown state, with the RTL's
# assertions
RESET_RTL     ?= $(RTL_FILES)
RESET_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
RESET_DIR     ?= $(CHECKS)/reset_x

check-reset-x: $(CHECKS)/cells.v
	test -f $(RESET_NETLIST) || { echo "check-reset-x: no $(RESET_NETLIST)"; exit 1; }
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(RESET_RTL) tb/models/*.sv tests/reset/reset_x_tb.sv > $(RESET_DIR)/rtl.f
	printf '%s\n' $(GATE_MODELS) $(RESET_NETLIST) tests/reset/reset_x_tb.sv > $(RESET_DIR)/netlist.f
	status=0; \
	for view in rtl netlist; do \
	    $(call reset_simulation,$(RESET_DIR)/$$view.f,$(RESET_DIR)/$$view.log) || status=1; \
	    grep -q '^reset check:' $(RESET_DIR)/$$view.log || status=1; \
	    echo "$$view: $$(grep -E '^(reset check|unknown)' $(RESET_DIR)/$$view.log || tail -3 $(RESET_DIR)/$$view.log)"; \
	    echo "$$view: $$(grep -c '$(SIM_ASSERTION_FAILED)' $(RESET_DIR)/$$view.log) assertion failures"; \
	done; exit $$status

# Placed utilization, from the floorplan check, which holds its limits
check-util: check-floorplan
	sed -nE 's/.*utilization ([0-9.]+)%.*/FIGURE placed_utilization_pct \1 (starting target 52%)/p' \
	    $(BUILD)/check_floorplan/report.txt | grep FIGURE

# Global-route overflow before and after the repairs of the route stage
ROUTE_LOG      ?= $(BUILD)/route/route.log
OVERFLOW_STEPS ?= global_route repair

check-overflow:
	test -f $(ROUTE_LOG) || { echo "check-overflow: no $(ROUTE_LOG)"; exit 1; }
	status=0; \
	for step in $(OVERFLOW_STEPS); do \
	    edges=$$(sed -nE "s/^Overflow after $${step/_/ }: ([0-9]+) gcell edges$$/\1/p" $(ROUTE_LOG) | tail -n 1); \
	    if [ -z "$$edges" ]; then echo "FAIL: no overflow count after $$step in $(ROUTE_LOG)"; status=1; continue; fi; \
	    echo "FIGURE overflow_after_$$step $$edges gcell edges"; \
	    [ "$$edges" -eq 0 ] || { echo "FAIL: overflow after $$step"; status=1; }; \
	done; exit $$status

# Hand-off views against the block's ports and pins, and the timing models
# against flat timing of the final layout at their own corner, with ideal
# port edges and with edges of 40 ps
VIEWS_DIR    ?= $(BUILD)/views
VIEWS_REPORT ?= $(CHECKS)/views/report.txt
FLAT_REPORTS := $(foreach corner,slow fast,$(foreach slew,0 40,$(CHECKS)/views/flat_$(corner)_$(slew).txt))

$(CHECKS)/views/flat_%.txt: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(FUNC_SDC) \
                            $(FLOW_TCL) flow/check_views.tcl
	mkdir -p $(@D)
	$(call layout_check,flow/check_views.tcl,VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	    FLAT_SLEW=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$(@D)/flat_$*.part,$(@D)/flat_$*.log) \
	    || { tail -20 $(@D)/flat_$*.log; exit 1; }
	mv $(@D)/flat_$*.part $@

check-views: $(FLAT_REPORTS)
	mkdir -p $(dir $(VIEWS_REPORT))
	python3 flow/check_views.py --views $(VIEWS_DIR) --flat $(FLAT_REPORTS) \
	    --layout $(BUILD)/final/$(DESIGN).def > $(VIEWS_REPORT); \
	    status=$$?; cat $(VIEWS_REPORT); exit $$status

# Each check above on an input that it must refuse, on release 1.1's
# layout, on change 2's and on change 3's ECO
check-fails:
	bash tests/bad_inputs.sh
	$(MAKE) proofs-fail
	$(MAKE) lp-check-fails
	$(MAKE) eco2-check-fails

figures:
	python3 flow/collect_figures.py $(CHECKS) --power $(POWER_DIR) > $(CHECKS)/figures.txt; status=$$?; cat $(CHECKS)/figures.txt; exit $$status

# ----------------------------------------------------------------------------
# Proofs of the surviving mutants
# ----------------------------------------------------------------------------

include tests/proofs/proofs.mk

# ----------------------------------------------------------------------------
# Later-trigger trials of the window run
# ----------------------------------------------------------------------------

include tests/cases/trials.mk

# ----------------------------------------------------------------------------
# Power, stage-change and slack-gap analyses of a layout
# ----------------------------------------------------------------------------

include flow/analysis.mk
