# ============================================================================
# proofs.mk    Proofs of the surviving mutants
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
PROOF_SRC   := tests/proofs
PROOF_DIR   := $(BUILD)/proofs
PROOF_TIME  ?= 300
PROOF_RUN   := $(PROOF_SRC)/run_proof.sh $(PROOF_DIR)

PROOF_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv \
                tb/models/ICGx4_ASAP7_75t_SL.sv

RING_FILES := hanley_ref_pkg.sv clock_gate.sv reset_sync.sv ifft_block_counter.sv \
              complex_multiply.sv ifft_butterfly.sv sram_256x128.sv sram_256x256.sv \
              fakeram_256x128.sv fakeram7_256x256.sv ICGx4_ASAP7_75t_SL.sv \
              symbol_ring.sv ifft_engine.sv

RING_BOXES := fakeram_256x128 fakeram7_256x256 ICGx4_ASAP7_75t_SL ifft_butterfly

ARMED_FILES := hanley_ref_pkg.sv clock_gate.sv ICGx4_ASAP7_75t_SL.sv complex_multiply.sv \
               playout.sv playout_reset.sv event_status.sv

.PHONY: proofs proofs-fail proofs-prepare proofs-prepare-eco1 proofs-prepare-repair

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Yosys refuses the implications in the RTL's own assertions, so the RTL is
# copied without them, as the mutant draw also reads it.
define strip_rtl
	rm -rf $(2)
	mkdir -p $(2)
	for file in $(1)/*.sv; do \
	    perl -0pe 's/^[ \t]*(?:\w+:[ \t]*)?(?:assert|cover) property\b.*?\);[ \t]*$$//gms' \
	        $$file > $(2)/$$(basename $$file) || exit 1; \
	done
	! grep -l 'assert property\|cover property' $(2)/*.sv
endef

proofs-prepare:
	$(call strip_rtl,rtl,$(PROOF_DIR)/rtl)
	cp $(PROOF_MODELS) $(PROOF_DIR)/rtl/
	cp $(PROOF_SRC)/*.sv $(PROOF_SRC)/*.sby $(PROOF_SRC)/*.ys $(PROOF_SRC)/ungate.py $(PROOF_DIR)/

# Change 1's patched RTL, with the playout copy that carries the mutant
proofs-prepare-eco1: proofs-prepare $(ECO1_SRC)/design.json
	$(call strip_rtl,$(ECO1_SRC)/rtl,$(PROOF_DIR)/eco1_rtl)
	cp $(ECO1_SRC)/tb/models/ICGx4_ASAP7_75t_SL.sv $(PROOF_DIR)/eco1_rtl/
	python3 $(PROOF_SRC)/armed_reset_mutant.py $(PROOF_DIR)/eco1_rtl/playout.sv \
	    $(PROOF_DIR)/eco1_rtl/playout_reset.sv

# Release 1.5's repaired RTL
proofs-prepare-repair: proofs-prepare $(REPAIR_SRC)/design.json
	$(call strip_rtl,$(REPAIR_SRC)/rtl,$(PROOF_DIR)/repair_rtl)

# $(call ring_model,BAD): flat ring and engine model on the core clock alone.
# Registers behind a root gate take the gate enable, which the latch of the
# gate cell holds through the high phase, so one step is one core cycle.
define ring_model
	mkdir -p $(PROOF_DIR)/ring_model_$(1)
	cd $(PROOF_DIR)/ring_model_$(1) && yosys -q -l model.log -p \
	    "read_slang -G BAD=$(1) --top ring_engine $(foreach box,$(RING_BOXES),--blackboxed-module $(box)) \
	     $(addprefix ../rtl/,$(RING_FILES)) ../ring_engine.sv; script ../ring_model.ys"
	python3 $(PROOF_DIR)/ungate.py $(PROOF_DIR)/ring_model_$(1)/ring_gated.il \
	    $(PROOF_DIR)/ring_$(1).il ICGx4_ASAP7_75t_SL
endef

# $(call armed_model,TASK,PARAMETERS): miter of change 1's playout and its
# mutant, each with the refusal register and their root gates. A width
# mismatch is an error, so that a miscounted state vector cannot drop bits.
define armed_model
	mkdir -p $(PROOF_DIR)/armed_model_$(1)
	cd $(PROOF_DIR)/armed_model_$(1) && yosys -q -l model.log -p \
	    "read_slang -Werror=width-trunc -Werror=width-expand $(2) --top armed_reset \
	     --blackboxed-module ICGx4_ASAP7_75t_SL $(addprefix ../eco1_rtl/,$(ARMED_FILES)) \
	     ../armed_reset.sv; script ../armed_reset.ys"
	python3 $(PROOF_DIR)/ungate.py $(PROOF_DIR)/armed_model_$(1)/armed_gated.il \
	    $(PROOF_DIR)/armed_$(1).il ICGx4_ASAP7_75t_SL
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

proofs: proofs-prepare proofs-prepare-eco1 proofs-prepare-repair
	$(call ring_model,0)
	$(call armed_model,proof,)
	$(PROOF_RUN) retire_lane  proof PASS $(PROOF_TIME)
	$(PROOF_RUN) shift_sample proof PASS $(PROOF_TIME)
	$(PROOF_RUN) land_lane    proof PASS $(PROOF_TIME)
	$(PROOF_RUN) ring_engine  proof PASS $(PROOF_TIME)
	$(PROOF_RUN) armed_reset  proof PASS $(PROOF_TIME)
	$(PROOF_RUN) drop_open    proof PASS $(PROOF_TIME)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

proofs-fail: proofs-prepare proofs-prepare-eco1 proofs-prepare-repair
	$(call ring_model,1)
	$(call ring_model,2)
	$(call armed_model,valid,-G VALID_RESET=0)
	$(call armed_model,open,-G LOAD_ALWAYS=1)
	$(call armed_model,start,-G FIRST_RESET=0)
	$(PROOF_RUN) retire_lane  unit  FAIL $(PROOF_TIME)
	$(PROOF_RUN) shift_sample free  FAIL $(PROOF_TIME)
	$(PROOF_RUN) land_lane    free  FAIL $(PROOF_TIME)
	$(PROOF_RUN) land_lane    late  FAIL $(PROOF_TIME)
	$(PROOF_RUN) ring_engine  start FAIL $(PROOF_TIME)
	$(PROOF_RUN) ring_engine  data  FAIL $(PROOF_TIME)
	$(PROOF_RUN) armed_reset  valid FAIL $(PROOF_TIME)
	$(PROOF_RUN) armed_reset  open  FAIL $(PROOF_TIME)
	$(PROOF_RUN) armed_reset  start FAIL $(PROOF_TIME)
	$(PROOF_RUN) drop_open    late  FAIL $(PROOF_TIME)
