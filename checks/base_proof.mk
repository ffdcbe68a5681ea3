# Release 1.3: the eight-engine top from rtl/ against release 1.1's, included by the Makefile after tools/tools.mk

BASE_RELEASE := 31c10a9
BASE_PROOF_DIR := $(BUILD)/base_proof
BASE_RTL := $(BASE_PROOF_DIR)/release/rtl
BASE_TOP := $(BASE_PROOF_DIR)/release/synth/synth.v
BASE_BOXES := $(BASE_PROOF_DIR)/boxes/ref.v.boxes
BASE_CASES := tests/cases/checks/base_proof
CURRENT_TOP := $(BUILD)/dpi_cluster/synth/synth.v
BASE_SDC := $(ROOT)/constraints/dpi_cluster.func.sdc

# Release 1.1's RTL from the history
# A shallow clone lacks the commit, and the proof is never made without it.
$(BASE_RTL)/.extracted:
	@git -C $(ROOT) rev-parse -q --verify '$(BASE_RELEASE)^{commit}' > /dev/null || \
	  { echo "base-top-proof: commit $(BASE_RELEASE) of release 1.1 is not in this clone's history"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@git -C $(ROOT) archive $(BASE_RELEASE) rtl | tar -x -C $(BASE_PROOF_DIR)/release
	@touch $@

# Synthesis of release 1.1's top with today's script and constraints, the engine a black box
$(BASE_PROOF_DIR)/stamps/synth.md5: $(BASE_RTL)/.extracted $(BASE_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D) && md5sum $(BASE_RTL)/*.sv $(BASE_SDC) tools/synth.tcl tools/tools.mk > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BASE_TOP): private RTL_DIR := $(BASE_RTL)
$(BASE_TOP): $(BASE_PROOF_DIR)/stamps/synth.md5
	@mkdir -p $(@D) && echo "dpi_cluster (release 1.1): synthesis"
	@$(call synthesize,dpi_cluster,$(@D),$(BASE_SDC),dpi_engine)

# The engine's ports, which both netlists connect
$(BASE_BOXES): $(BASE_PROOF_DIR)/stamps/synth.md5
	@$(call box_ports,dpi_cluster,$(BASE_RTL),dpi_engine,$(@D))

# $(call base_proof,CANDIDATE,OUT_DIR): a synthesized top against release 1.1's
base_proof = $(call prove_equal_boxed,dpi_cluster,$(BASE_TOP),$(1),$(2),$(BASE_BOXES))

.PHONY: base-top-proof base-top-proof-case
base-top-proof: $(BASE_TOP) $(CURRENT_TOP) $(BASE_BOXES)
	@$(call base_proof,$(CURRENT_TOP),$(BASE_PROOF_DIR)/equiv)
	@if cmp -s $(BASE_TOP) $(CURRENT_TOP); then echo "base-top-proof: the two netlists are also equal byte for byte"; \
	  else echo "base-top-proof: the two netlists differ in their text"; fi

# $(call base_proof_case,NAME): the proof must end in a difference, not in a pass or a refusal
base_proof_case = folder=$(BASE_PROOF_DIR)/cases/$(1); log=$$folder/proof.log; \
  if ( $(call base_proof,$$folder/synth/synth.v,$$folder/equiv) ) > $$log 2>&1; then \
    cat $$log; echo "FAIL $(1): the proof passed"; exit 1; \
  fi; \
  cat $$log; \
  if grep -q -E "^(forward|reverse): no proof" $$log; then \
    echo "FAIL $(1): a proof was refused or ran out of time"; exit 1; \
  fi; \
  if grep -q -E "^(forward|reverse): the netlists differ" $$log; then \
    echo "PASS $(1): the proof found the difference"; \
  else \
    echo "FAIL $(1): the proof ended without a difference"; exit 1; \
  fi

# One failing case: a copy of rtl/ with the case's patch, synthesized as the top is and proved against release 1.1's
# A patch that no longer applies fails the case.
define base_case_rules
.PHONY: base-top-proof-case-$(1)
base-top-proof-case-$(1): private RTL_DIR := $$(BASE_PROOF_DIR)/cases/$(1)/rtl
base-top-proof-case-$(1): $$(BASE_TOP) $$(BASE_BOXES)
	@rm -rf $$(BASE_PROOF_DIR)/cases/$(1) && mkdir -p $$(RTL_DIR) $$(BASE_PROOF_DIR)/cases/$(1)/synth
	@cp rtl/*.sv rtl/*.svh $$(RTL_DIR)/ && patch -s -p1 -d $$(BASE_PROOF_DIR)/cases/$(1) < $$(BASE_CASES)/$(1).patch
	@echo "dpi_cluster ($(1)): synthesis"
	@$$(call synthesize,dpi_cluster,$$(BASE_PROOF_DIR)/cases/$(1)/synth,$$(BASE_SDC),dpi_engine)
	@$$(call base_proof_case,$(1))
endef

# Slot 2's lane 0, which carries slot 3's link, tied; slots 5 and 6 swapped on the ring; dispatch never hits slot 7
BASE_CASE_NAMES := lane_tied ring_swapped slot_7_dropped
$(foreach name,$(BASE_CASE_NAMES),$(eval $(call base_case_rules,$(name))))

base-top-proof-case: $(addprefix base-top-proof-case-,$(BASE_CASE_NAMES))
