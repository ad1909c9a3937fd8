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
	grep -E '^(Outline|Scan|Checks|worst slack|tns)' $(BUILD)/$(1)/$(1).log || true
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
