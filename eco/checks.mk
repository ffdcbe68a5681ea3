# Release 1.2: the project's own checks on the ECO'd engine, included at the end of eco/eco.mk

# Proof against release 1.1
# The equivalence tool holds only top inputs at a constant, so parity_inject is held in a copy of the ECO netlist,
# where a tie cell takes the place of the flop.
ECO_ENGINE_NETLIST ?= $(ECO_ENGINE)/final.v
BASE_ENGINE_NETLIST ?= $(BUILD)/dpi_engine/final.v
ECO_PROOF_DIR := $(ECO_DIR)/proof
PARITY_INJECT := u_ring_node.parity_inject$$_SDFFE_PP0P_

# $(call eco_proof,OUT_DIR,VALUE): the ECO netlist with parity_inject held at VALUE against release 1.1's
eco_proof = mkdir -p $(1) && \
  python3 eco/hold_register.py $(BASE_ENGINE_NETLIST) $(1)/base.v --remove-output scan_out && \
  python3 eco/hold_register.py $(ECO_ENGINE_NETLIST) $(1)/eco.v --hold '$(PARITY_INJECT)=$(2)' --remove-output scan_out && \
  $(call prove_equal,dpi_engine,$(1)/base.v,$(1)/eco.v,$(1)/equiv)

.PHONY: eco-proof eco-proof-case
eco-proof: $(ECO_ENGINE_NETLIST) $(BASE_ENGINE_NETLIST)
	@$(call eco_proof,$(ECO_PROOF_DIR)/held_0,0)

# Failing case: with parity_inject held at 1 every class-map row is written with bit 20 inverted
eco-proof-case: $(ECO_ENGINE_NETLIST) $(BASE_ENGINE_NETLIST)
	@mkdir -p $(ECO_PROOF_DIR) && if ( $(call eco_proof,$(ECO_PROOF_DIR)/held_1,1) ) > $(ECO_PROOF_DIR)/held_1.log 2>&1; then \
	  cat $(ECO_PROOF_DIR)/held_1.log; echo "FAIL the proof passed with parity_inject held at 1"; exit 1; \
	fi; \
	cat $(ECO_PROOF_DIR)/held_1.log; \
	if grep -q "^forward: the netlists differ" $(ECO_PROOF_DIR)/held_1.log; then \
	  echo "PASS the proof found the difference with parity_inject held at 1"; \
	else \
	  echo "FAIL the proof with parity_inject held at 1 ended without a difference"; exit 1; \
	fi
