# Release 1.2: the project's own checks on the ECO'd engine, included at the end of eco/eco.mk

# Proof against release 1.1
# The equivalence tool holds only top inputs at a constant, so parity_inject is held in a copy of the ECO netlist,
# where a tie cell takes the place of the flop.
ECO_ENGINE_NETLIST ?= $(ECO_ENGINE)/final.v
BASE_ENGINE_NETLIST ?= $(BUILD)/dpi_engine/final.v
ECO_PROOF_DIR := $(ECO_DIR)/proof
PARITY_INJECT := u_ring_node.parity_inject$$_SDFFE_PP0P_

# $(call eco_proof,OUT_DIR,EDITS): a copy of the ECO netlist with EDITS (eco/edit_netlist.py) against release 1.1's
eco_proof = mkdir -p $(1) && \
  python3 eco/edit_netlist.py $(BASE_ENGINE_NETLIST) $(1)/base.v --remove-output scan_out && \
  python3 eco/edit_netlist.py $(ECO_ENGINE_NETLIST) $(1)/eco.v $(2) --remove-output scan_out && \
  $(call prove_equal,dpi_engine,$(1)/base.v,$(1)/eco.v,$(1)/equiv)

.PHONY: eco-proof eco-proof-case
eco-proof: $(ECO_ENGINE_NETLIST) $(BASE_ENGINE_NETLIST)
	@$(call eco_proof,$(ECO_PROOF_DIR)/held_0,--hold '$(PARITY_INJECT)=0')

# $(call eco_proof_case,NAME,EDITS): the proof must end in a difference, not in a pass or a refusal
eco_proof_case = if ( $(call eco_proof,$(ECO_PROOF_DIR)/$(1),$(2)) ) > $(ECO_PROOF_DIR)/$(1).log 2>&1; then \
    cat $(ECO_PROOF_DIR)/$(1).log; echo "FAIL $(1): the proof passed"; exit 1; \
  fi; \
  cat $(ECO_PROOF_DIR)/$(1).log; \
  if grep -q "^forward: the netlists differ" $(ECO_PROOF_DIR)/$(1).log; then \
    echo "PASS $(1): the proof found the difference"; \
  else \
    echo "FAIL $(1): the proof ended without a difference"; exit 1; \
  fi

# Failing cases: parity_inject held at 1, so every class-map row is written with bit 20 inverted, and parity_inject
# held at 0 with the patch's one XOR2 (the inversion of bit 20) made an XNOR2
eco-proof-case: $(ECO_ENGINE_NETLIST) $(BASE_ENGINE_NETLIST)
	@mkdir -p $(ECO_PROOF_DIR)
	@$(call eco_proof_case,held_1,--hold '$(PARITY_INJECT)=1')
	@xor=$$(grep -o -E '^ *XOR2[A-Za-z0-9_]* eco_[0-9]+ ' $(ECO_ENGINE_NETLIST) | awk '{print $$2 "=" $$1}'); \
	  if [ $$(echo "$$xor" | grep -c .) -ne 1 ]; then echo "FAIL xnor: the patch holds no single XOR2 ($$xor)"; exit 1; fi; \
	  $(call eco_proof_case,xnor,--hold '$(PARITY_INJECT)=0' --master $$(echo $$xor | sed 's/=XOR2/=XNOR2/'))

# Release 1.1's rules run again on the ECO's files, each in a make of its own with the inputs overridden
ECO_MAKE_ARGS := -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF_ENGINE := $(SIGNOFF_OUT)/dpi_engine_eco
ECO_SIGNOFF_CLUSTER := $(SIGNOFF_OUT)/dpi_cluster_eco

# Netlists and parasitics as the ECO's sign-off runs export them
ECO_EXPORTS := ENGINE_NETLIST=$(ECO_SIGNOFF_ENGINE)/layout/final.v CLUSTER_NETLIST=$(ECO_SIGNOFF_CLUSTER)/layout/final.v \
  ENGINE_SPEF_slow=$(ECO_SIGNOFF_ENGINE)/parasitics/SS.spef ENGINE_SPEF_fast=$(ECO_SIGNOFF_ENGINE)/parasitics/FF.spef \
  CLUSTER_SPEF_slow=$(ECO_SIGNOFF_CLUSTER)/parasitics/SS.spef CLUSTER_SPEF_fast=$(ECO_SIGNOFF_CLUSTER)/parasitics/FF.spef

.PHONY: eco-flat-timing eco-clock-skew eco-routed-check eco-latency-check eco-scan-shift eco-scan-paths eco-reset-x \
  eco-internal-checks
eco-flat-timing:
	@$(MAKE) $(ECO_MAKE_ARGS) flat-timing $(ECO_EXPORTS) FLAT_DIR=$(ECO_DIR)/flat

eco-clock-skew:
	@$(MAKE) $(ECO_MAKE_ARGS) clock-skew $(ECO_EXPORTS) FLAT_DIR=$(ECO_DIR)/flat

# The start of placement is release 1.1's, since the ECO was placed into its routed engine. The cluster keeps every
# cell and wire, and its netlist is the one that its sign-off run exports.
eco-routed-check:
	@$(MAKE) $(ECO_MAKE_ARGS) routed-check ROUTED_ENGINE=$(ECO_ENGINE) ROUTED_CLUSTER=$(ECO_CLUSTER) \
	  ROUTED_CLUSTER_NETLIST=$(ECO_SIGNOFF_CLUSTER)/layout/final.v \
	  ROUTED_INPUTS='$(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.gds $(ECO_CLUSTER)/final.gds'

# The ECO engine is never synthesized into the layout, so its latency is read from the netlist that the proof reads
eco-latency-check:
	@$(MAKE) $(ECO_MAKE_ARGS) latency-check LATENCY_ENGINE=$(ECO_ENGINE_NETLIST)

eco-scan-shift: eco-rtl
	@$(MAKE) $(ECO_MAKE_ARGS) scan-shift SCAN_ENGINE_NETLIST=$(ECO_SIGNOFF_ENGINE)/layout/final.v \
	  SCAN_CLUSTER_NETLIST=$(ECO_SIGNOFF_CLUSTER)/layout/final.v SCAN_ENGINE_LEF=$(ECO_ENGINE)/views/dpi_engine.lef \
	  RTL_DIR=$(ECO_RTL) CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-scan-paths:
	@$(MAKE) $(ECO_MAKE_ARGS) scan-paths SCAN_PATHS_ENGINE=$(ECO_SIGNOFF_ENGINE)/layout/final.v \
	  SCAN_PATHS_CLUSTER=$(ECO_SIGNOFF_CLUSTER)/layout/final.v

eco-reset-x: eco-rtl
	@$(MAKE) $(ECO_MAKE_ARGS) reset-x RTL_DIR=$(ECO_RTL) CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-internal-checks: eco-rtl
	@$(MAKE) $(ECO_MAKE_ARGS) internal-checks RTL_DIR=$(ECO_RTL) CHECKS_DIR=$(ECO_CHECKS_DIR)

# The internal assertions on the engines' decoders around the ECO's cluster bench
.PHONY: eco-mutant-probe eco-mutant-probe-case
eco-mutant-probe: eco-rtl eco-tb
	@$(MAKE) $(ECO_MAKE_ARGS) mutant-probe RTL_DIR=$(ECO_RTL) PROBE_TB=$(ECO_TB) CHECKS_DIR=$(ECO_CHECKS_DIR)

# Both cluster mutant survivors on the patched RTL, each of which the probe's own assertion must catch
eco-mutant-probe-case: CASE_LOGS = $(ECO_DIR)/cases
eco-mutant-probe-case: eco-rtl eco-tb
	@$(call expect_failure,probe_survivors,$(MAKE) $(ECO_MAKE_ARGS) mutant-probe-case RTL_DIR=$(ECO_RTL) \
	  PROBE_TB=$(ECO_TB) CHECKS_DIR=$(CASE_LOGS)/checks,internal assertions on the decoders)
	@$(call probe_caught,$(CASE_LOGS)/checks/probe_case)

# make signoff runs these after release 1.1's steps
ECO_SIGNOFF_STEPS += eco-flat-timing eco-clock-skew eco-routed-check eco-latency-check eco-scan-shift eco-scan-paths \
  eco-reset-x eco-internal-checks eco-mutant-probe eco-proof eco-tb-netlist
