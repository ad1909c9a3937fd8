# ============================================================================
# tools.mk    Tool commands of the flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Results repeat exactly at a fixed thread count.
THREADS      ?= 8

export PLATFORM_DIR THREADS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_SL
LEAF_GATES      ?= on
SLVT_PRICE      ?= 0.04

export CLOCK_GATE_CELL LEAF_GATES SLVT_PRICE

# $(call synthesize,OUT_DIR,SDC,SOURCES)
define synthesize
	rm -rf $(1)/stages $(1)/hints $(1)/hanley_ref.v
	gatesyn --no-guess --run-record $(1)/run.json \
	    tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || { tail -40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|SEQ-011' $(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call lay_out,STAGE): runs flow/STAGE.tcl, with the stage's end checks
define lay_out
	BUILD_DIR=$(BUILD) FLOW_HOOK=tools/hooks/$(1).tcl \
	    laypnr --no-guess --run-record $(BUILD)/$(1)/run.json -exit flow/$(1).tcl \
	    > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { grep -E 'ERROR|Error|Check failed|Check [a-z_]+: fail' $(BUILD)/$(1)/$(1).log | tail -40; exit 1; }
	grep -E '^(Outline|Scan|Checks|Clock tree|Control tree|worst slack|tns)' $(BUILD)/$(1)/$(1).log || true
endef

# $(call write_view,CORNER[,MODE]): flow/views.tcl with one corner's Liberty
# alone, for the timing model or for the constraints of one mode
define write_view
	BUILD_DIR=$(BUILD) VIEW_CORNER=$(1) $(if $(2),VIEW_MODE=$(2)) FLOW_HOOK=tools/hooks/views.tcl \
	    laypnr --no-guess --run-record $(BUILD)/views/run_$(or $(2),$(1)).json -exit flow/views.tcl \
	    > $(BUILD)/views/views_$(or $(2),$(1)).log 2>&1 \
	    || { grep -E 'ERROR|Error|Check failed' $(BUILD)/views/views_$(or $(2),$(1)).log | tail -40; exit 1; }
endef

# $(call check_layout,DEF,REPORT): one command, which fails with the check
check_layout = BUILD_DIR=$(BUILD) CHECK_DEF=$(1) laypnr -exit flow/check_floorplan.tcl > $(2) 2>&1

# $(call check_gating,VARIABLE=DESIGN,REPORT): GATING_DEF or GATING_NETLIST
check_gating = BUILD_DIR=$(BUILD) $(1) laypnr -exit flow/check_gating.tcl > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)))

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIV_LIB_LIST = ["$(subst $(space),"$(comma)$(space)",$(strip $(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)))"]

# $(call prove_equal,OUT_DIR,NETLIST_DB,SOURCES,HINTS). eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top hanley_ref $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach lib,$(EQUIV_MACRO_LIBS),--lib $(lib)) \
	    --ignore-assertions --remove-port scan_out --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	BUILD_DIR=$(BUILD) EQUIV_DB=$(2) EQUIV_NETLIST=$(1)/in/net.v \
	    laypnr -exit tools/equiv_netlist.tcl > $(1)/net.log 2>&1 || { tail -20 $(1)/net.log; exit 1; }
	cp -r $(4) $(1)/in/hints
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|; s|@THREADS@|$(THREADS)|' tools/equiv.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; \
	    [ $$status -eq 0 ] || { echo "equivalence: eqcheck exit $$status"; exit 1; }
endef

# $(call prove_synthesis,OUT_DIR,NETLIST,SOURCES,HINTS): a synthesized
# netlist, before the scan chains are stitched, against the RTL
define prove_synthesis
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top hanley_ref $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach lib,$(EQUIV_MACRO_LIBS),--lib $(lib)) \
	    --ignore-assertions --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	cp -r $(4) $(1)/in/hints
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|; s|@THREADS@|$(THREADS)|' tools/equiv.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; \
	    [ $$status -eq 0 ] || { echo "equivalence: eqcheck exit $$status"; exit 1; }
endef

# $(call prove_netlist,OUT_DIR,NETLIST_DB,GOLDEN_NETLIST,RENAMES): a layout's
# netlist against the synthesized netlist that it implements, without hints.
# RENAMES (OLD=NEW ...) names spare cells after the registers they stand for.
define prove_netlist
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top hanley_ref $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach lib,$(EQUIV_MACRO_LIBS),--lib $(lib)) \
	    --ignore-assertions --remove-port scan_out --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	BUILD_DIR=$(BUILD) EQUIV_DB=$(2) EQUIV_NETLIST=$(1)/in/net.v EQUIV_RENAME='$(4)' \
	    laypnr -exit tools/equiv_netlist.tcl > $(1)/net.log 2>&1 || { tail -20 $(1)/net.log; exit 1; }
	sed -e 's|@LIBS@|$(EQUIV_LIB_LIST)|; s|@THREADS@|$(THREADS)|' -e '/^hints:/d' tools/equiv.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -15 eqcheck.log; \
	    [ $$status -eq 0 ] || { echo "equivalence: eqcheck exit $$status"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

CHECK_THREADS ?= 4

# $(call make_cell_models,OUT): the kit's cells as Verilog, from Liberty
make_cell_models = CELL_MODELS=$(1) yosys -q -c tests/gates/cell_models.tcl > $(1).log 2>&1 \
    || { tail -20 $(1).log; exit 1; }

# $(call shift_simulation,FILES,LOG): four-state netlist run of the scan shift
shift_simulation = poppy sim -f $(1) --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) \
    --timescale 1ns/1ps -nospecify > $(2) 2>&1

# $(call reset_simulation,FILES,LOG): four-state run from unknown state, with
# the RTL's assertions, which hold off until their domain's reset is known 0
reset_simulation = poppy sim -f $(1) --top reset_x_tb --seed 1 --threads $(CHECK_THREADS) \
    --timescale 1ns/1ps -nospecify > $(2) 2>&1

# Line of the simulator's log for each failed assertion
SIM_ASSERTION_FAILED = \[ProcAssertFail\]

# $(call build_power_harness,FILES,DIR): the testbench on a netlist, compiled,
# with activity files
build_power_harness = rm -rf $(2) && poppy verilate --cc --exe --build --timing --trace-saif \
    --trace-underscore -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module power_harness -f $(1) tests/power/power_harness.cpp --Mdir $(2) -o power_harness \
    > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# $(call run_power_harness,DIR,RUN,OUT): one run, activity over its power window
run_power_harness = $(1)/power_harness +test=$(2) +period_ns=0.941 +activity=$(3)/activity > $(3)/sim.log 2>&1

# $(call build_shift_harness,FILES,DIR): the shift testbench on a netlist,
# compiled under the power harness's model name so that its main serves both
build_shift_harness = rm -rf $(2) && poppy verilate --cc --exe --build --timing --trace-saif \
    --trace-underscore -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module shift_power_harness --prefix Vpower_harness -f $(1) tests/power/power_harness.cpp \
    --Mdir $(2) -o shift_harness > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# $(call run_shift_harness,DIR,OUT): the shift, activity over its window
run_shift_harness = $(1)/shift_harness +activity=$(2)/activity > $(2)/sim.log 2>&1

# $(call layout_check,SCRIPT,ENVIRONMENT,LOG): an OpenROAD script of the checks
layout_check = $(2) BUILD_DIR=$(BUILD) laypnr -exit $(1) > $(3) 2>&1

# $(call layout_check_at,SCRIPT,ENVIRONMENT,LOG,BUILD_FOLDER): as layout_check,
# with another build folder
layout_check_at = $(2) BUILD_DIR=$(4) laypnr -exit $(1) > $(3) 2>&1

# Place of the design in the simulator's activity files
POWER_SCOPE       = TOP/power_harness/bench/dut
SHIFT_POWER_SCOPE = TOP/shift_power_harness/bench/dut
