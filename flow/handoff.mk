# Hand-off views of the engine and a cluster, included at the end of the Makefile

# Routed levels to hand off: $(HANDOFF_SOURCE)/LEVEL/final.odb and final.gds, or HANDOFF_SOURCE_LEVEL/LEVEL/ for a
# level that lies in another build folder
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?= handoff
HANDOFF_SOURCE_RUN ?=

# Flat timing tables to hand on, as make flat-timing and clock-skew leave them
HANDOFF_FLAT_DIR ?= $(FLAT_DIR)
FLAT_RUN ?=

HANDOFF_LEVELS ?= dpi_engine dpi_cluster
HANDOFF_SUPPLY_dpi_engine := M5
HANDOFF_SUPPLY_dpi_cluster := M8,M9
HANDOFF_SUPPLY_dpi_cluster6 := M8,M9

# Engine instances that each cluster's GDS must hold
HANDOFF_SLOTS_dpi_cluster := 8
HANDOFF_SLOTS_dpi_cluster6 := 6

# Both clusters read the same constraints, which count the engines from the scan ports
handoff_sdc_name = $(if $(filter dpi_cluster%,$(1)),dpi_cluster,$(1))
handoff_source = $(or $(HANDOFF_SOURCE_$(1)),$(HANDOFF_SOURCE))

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Commit of the work tree that ran a step, marked dirty where tracked files differ from it, for the manifest
# $(call record_commit,FILE)
record_commit = echo "$$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' dirty')" > $(1)

# $(call handoff_session,LEVEL,SCRIPT,LOG,SETTINGS)
handoff_session = @mkdir -p $(HANDOFF_DIR)/$(1)/logs && echo "$(1): hand-off $(3)" && \
  LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_DB=$(call handoff_source,$(1))/$(1)/final.odb $(4) \
  $(call layout,$(ROOT)/flow/$(2),$(HANDOFF_DIR)/$(1)/logs/$(3).log) && \
  $(call record_commit,$(HANDOFF_DIR)/$(1)/logs/$(3).commit)

# The cluster times every slot by the engine's hand-off model of the same corner
handoff_engine_lib = $(if $(filter dpi_cluster%,$(1)),ENGINE_LIB=$(HANDOFF_DIR)/dpi_engine/dpi_engine_$(2).lib)
HANDOFF_ENGINE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dpi_engine/dpi_engine_$(corner).lib)

# $(1) level, $(2) extra inputs of its sessions
define handoff_level
$(1)_HANDOFF := $$(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_DB := $$(call handoff_source,$(1))/$(1)
$(1)_HANDOFF_INPUTS := $$($(1)_HANDOFF_DB)/final.odb $$(FLOW_HOOKS) $$(LATE_HOOKS) $(2)
$(1)_HANDOFF_SDC := $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1)_$$(mode).sdc)
$(1)_SDC_NAME := $$(call handoff_sdc_name,$(1))
$(1)_HANDOFF_SOURCE_SDC := $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_HANDOFF)/constraints/$$($(1)_SDC_NAME).$$(mode).sdc)
$(1)_HANDOFF_FILES := $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).lef \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).lib) \
  $$($(1)_HANDOFF)/$(1)_lvs.v $$($(1)_HANDOFF)/$(1)_sim.v $$($(1)_HANDOFF)/$(1)_SS.spef $$($(1)_HANDOFF)/$(1)_FF.spef \
  $$($(1)_HANDOFF_SDC) $$($(1)_HANDOFF_SOURCE_SDC)

# Views, one corner a session; the slow session also writes the abstract and the netlists
$$($(1)_HANDOFF)/stamps/views.md5: $$($(1)_HANDOFF_INPUTS) constraints/$$($(1)_SDC_NAME).func.sdc flow/handoff_views.tcl FORCE
	@$$(update_stamp)
$$($(1)_HANDOFF)/$(1).lef $$($(1)_HANDOFF)/$(1)_lvs.v $$($(1)_HANDOFF)/$(1)_sim.v $$($(1)_HANDOFF)/$(1)_SS.spef \
  $$($(1)_HANDOFF)/$(1)_slow.lib &: $$($(1)_HANDOFF)/stamps/views.md5
	$$(call handoff_session,$(1),handoff_views.tcl,views_slow,HANDOFF_CORNER=slow \
	  SDC=$$(ROOT)/constraints/$$($(1)_SDC_NAME).func.sdc $$(call handoff_engine_lib,$(1),slow))
$$($(1)_HANDOFF)/$(1)_typical.lib: $$($(1)_HANDOFF)/stamps/views.md5
	$$(call handoff_session,$(1),handoff_views.tcl,views_typical,HANDOFF_CORNER=typical \
	  SDC=$$(ROOT)/constraints/$$($(1)_SDC_NAME).func.sdc $$(call handoff_engine_lib,$(1),typical))
$$($(1)_HANDOFF)/$(1)_FF.spef $$($(1)_HANDOFF)/$(1)_fast.lib &: $$($(1)_HANDOFF)/stamps/views.md5
	$$(call handoff_session,$(1),handoff_views.tcl,views_fast,HANDOFF_CORNER=fast \
	  SDC=$$(ROOT)/constraints/$$($(1)_SDC_NAME).func.sdc $$(call handoff_engine_lib,$(1),fast))

# Constraints of each mode, resolved on the routed level, and as written
$$($(1)_HANDOFF)/stamps/sdc.md5: $$($(1)_HANDOFF_INPUTS) \
  $$(foreach mode,$$(HANDOFF_MODES),constraints/$$($(1)_SDC_NAME).$$(mode).sdc) \
  flow/handoff_sdc.tcl FORCE
	@$$(update_stamp)
$$($(1)_HANDOFF_SDC): $$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_HANDOFF)/stamps/sdc.md5
	$$(call handoff_session,$(1),handoff_sdc.tcl,sdc_$$*,SDC=$$(ROOT)/constraints/$$($(1)_SDC_NAME).$$*.sdc HANDOFF_SDC=$$@ \
	  $$(call handoff_engine_lib,$(1),slow))
$$($(1)_HANDOFF_SOURCE_SDC): $$($(1)_HANDOFF)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D) $$($(1)_HANDOFF)/logs && cp $$< $$@ && $$(call record_commit,$$($(1)_HANDOFF)/logs/copy_$$*.commit)

# Layout, copied so that a later run of the flow leaves the hand-off as it is
$$($(1)_HANDOFF)/$(1).gds: $$($(1)_HANDOFF_DB)/final.gds
	@mkdir -p $$(@D)/logs && echo "$(1): hand-off gds" && cp $$< $$@ && $$(call record_commit,$$(@D)/logs/copy_gds.commit)
endef

$(eval $(call handoff_level,dpi_engine,))
$(eval $(call handoff_level,dpi_cluster,$(HANDOFF_ENGINE_LIBS)))
$(eval $(call handoff_level,dpi_cluster6,$(HANDOFF_ENGINE_LIBS)))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES))
HANDOFF_LEFS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef)
HANDOFF_LIBS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))

# Every abstract and model read back into the router
.PHONY: handoff handoff-flat handoff-readback handoff-compare handoff-case handoff-readback-case handoff-gds-case \
  handoff-stamps-case
handoff-readback: $(HANDOFF_LEFS) $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_DIR)/logs && echo "hand-off: read-back of every abstract and model"
	@READBACK_LEFS="$(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_DIR)/$(level)/$(level).lef=$(HANDOFF_SUPPLY_$(level)))" \
	  READBACK_LIBS="$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)=$(corner)=$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))" \
	  $(call layout,$(ROOT)/flow/handoff_readback.tcl,$(HANDOFF_DIR)/logs/readback.log)
	@grep -E '^(PASS|FAIL)' $(HANDOFF_DIR)/logs/readback.log

# Flat timing tables and reports go in as they lie in HANDOFF_FLAT_DIR; handoff-flat makes them first
$(HANDOFF_DIR)/manifest.toml: $(HANDOFF_FILES) flow/handoff_manifest.py handoff-readback FORCE
	@rm -rf $(HANDOFF_DIR)/flat && mkdir -p $(HANDOFF_DIR)/flat
	@for table in $(HANDOFF_FLAT_DIR)/timing_*.txt $(HANDOFF_FLAT_DIR)/skew_*.txt $(HANDOFF_FLAT_DIR)/reports/*.rpt; do \
	  if [ -f $$table ]; then cp $$table $(HANDOFF_DIR)/flat/ && echo "hand-off: flat report $$table"; fi; \
	done
	@ls $(HANDOFF_DIR)/flat | grep -q . || echo "hand-off: no flat timing tables in $(HANDOFF_FLAT_DIR)"
	python3 flow/handoff_manifest.py write --handoff $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(call handoff_source,$(level)) \
	    $(if $(HANDOFF_SLOTS_$(level)),--slots $(level)=$(HANDOFF_SLOTS_$(level))) \
	    --constraints $(level)=$(call handoff_sdc_name,$(level))) \
	  --source-run "$(HANDOFF_SOURCE_RUN)" --flat-run "$(FLAT_RUN)"

handoff: handoff-readback $(HANDOFF_DIR)/manifest.toml

handoff-flat:
	$(MAKE) --no-print-directory flat-timing clock-skew
	$(MAKE) --no-print-directory handoff

# The six-engine derivative, in a folder of its own: release 1.2's engine from the ECO's layouts, and dpi_cluster6
# The inner make runs without the hooks that this one exports. eco/eco.mk names LATE_HOOKS among the ECO's inputs
# before the Makefile sets it, so a make that inherits it sees other stamps than one started by hand and would lay
# out the ECO engine again.
HANDOFF6_DIR ?= $(BUILD)/handoff6
HANDOFF6_FLAT_DIR ?= $(BUILD)/cluster6/flat
handoff6_make = env -u LATE_HOOKS -u ECO_HOOKS $(MAKE) --no-print-directory HANDOFF_LEVELS="dpi_engine dpi_cluster6" \
  HANDOFF_DIR=$(HANDOFF6_DIR) HANDOFF_SOURCE_dpi_engine=$(ECO_HANDOFF_SOURCE) HANDOFF_FLAT_DIR=$(HANDOFF6_FLAT_DIR)

.PHONY: handoff6 handoff6-compare handoff6-flat
handoff6:
	$(handoff6_make) handoff

handoff6-compare:
	$(handoff6_make) handoff-compare

handoff6-flat:
	$(MAKE) --no-print-directory cluster6-flat-timing cluster6-clock-skew
	$(handoff6_make) handoff

# Each level's model against flat timing at each functional port: the engine against its netlist, a cluster
# against both netlists with the engine's in every slot
COMPARE_DIR := $(HANDOFF_DIR)/compare
COMPARE_CORNERS := slow fast
COMPARE_SDC_dpi_engine := constraints/dpi_engine.compare.sdc
COMPARE_SDC_dpi_cluster := constraints/dpi_cluster.compare.sdc constraints/dpi_cluster.flat.sdc
COMPARE_SDC_dpi_cluster6 := $(COMPARE_SDC_dpi_cluster)
COMPARE_NETLISTS_dpi_engine := $(HANDOFF_DIR)/dpi_engine/dpi_engine_sim.v
COMPARE_NETLISTS_dpi_cluster := $(HANDOFF_DIR)/dpi_engine/dpi_engine_sim.v $(HANDOFF_DIR)/dpi_cluster/dpi_cluster_sim.v
COMPARE_NETLISTS_dpi_cluster6 := $(HANDOFF_DIR)/dpi_engine/dpi_engine_sim.v $(HANDOFF_DIR)/dpi_cluster6/dpi_cluster6_sim.v
COMPARE_TABLES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(COMPARE_CORNERS),\
  $(COMPARE_DIR)/$(level)_flat_$(corner).txt $(COMPARE_DIR)/$(level)_model_$(corner).txt))

# $(call compare_session,LEVEL,SIDE,CORNER,SETTINGS)
compare_session = @mkdir -p $(COMPARE_DIR)/logs && echo "$(1): hand-off compare, $(2) at $(3)" && \
  LEVEL=$(1) COMPARE_SIDE=$(2) COMPARE_CORNER=$(3) COMPARE_TABLE=$(COMPARE_DIR)/$(1)_$(2)_$(3).txt $(4) \
  $(call layout,$(ROOT)/flow/handoff_compare.tcl,$(COMPARE_DIR)/logs/$(1)_$(2)_$(3).log)

# $(1) level, $(2) corner, $(3) extraction corner
define compare_corner
$$(COMPARE_DIR)/$(1)_flat_$(2).txt: $$(COMPARE_NETLISTS_$(1)) $$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $$(if $$(filter dpi_cluster%,$(1)),$$(HANDOFF_DIR)/dpi_engine/dpi_engine_$(3).spef) $$(COMPARE_SDC_$(1)) \
  flow/handoff_compare.tcl
	$$(call compare_session,$(1),flat,$(2),COMPARE_SDC="$$(addprefix $$(ROOT)/,$$(COMPARE_SDC_$(1)))" \
	  COMPARE_NETLISTS="$$(COMPARE_NETLISTS_$(1))" COMPARE_SPEF=$$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	  $$(if $$(filter dpi_cluster%,$(1)),SLOT_SPEF=$$(HANDOFF_DIR)/dpi_engine/dpi_engine_$(3).spef \
	    COMPARE_SLOTS=$$(HANDOFF_SLOTS_$(1))))
$$(COMPARE_DIR)/$(1)_model_$(2).txt: $$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $$(COMPARE_DIR)/$(1)_model.v \
  $$(firstword $$(COMPARE_SDC_$(1))) flow/handoff_compare.tcl
	$$(call compare_session,$(1),model,$(2),COMPARE_SDC=$$(ROOT)/$$(firstword $$(COMPARE_SDC_$(1))) COMPARE_MODEL=$$< \
	  COMPARE_NETLISTS=$$(COMPARE_DIR)/$(1)_model.v)
endef

define compare_wrapper
$$(COMPARE_DIR)/$(1)_model.v: $$(HANDOFF_DIR)/$(1)/$(1)_sim.v flow/handoff_compare.py
	@mkdir -p $$(@D)
	python3 flow/handoff_compare.py wrapper --netlist $$< --top $(1) --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call compare_wrapper,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call compare_corner,$(level),slow,SS)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call compare_corner,$(level),fast,FF)))

handoff-compare: $(COMPARE_TABLES)
	python3 flow/handoff_compare.py join $^ | tee $(COMPARE_DIR)/compare.txt

# Failing cases: bad views must fail the read-back, a cluster GDS without an engine in every slot or under another
# cluster's name the manifest, and a stamp whose input has changed since its sessions ran the manifest too
HANDOFF_CASES := tests/cases/checks/handoff

handoff-readback-case:
	@mkdir -p $(HANDOFF_DIR)/cases
	@if ( READBACK_LEFS="dpi_engine=$(ROOT)/$(HANDOFF_CASES)/engine_supply.lef=M5 \
	  dpi_cluster6=$(ROOT)/$(HANDOFF_CASES)/cluster6_named_dpi_cluster.lef=M8,M9" \
	  READBACK_LIBS="dpi_engine=slow=$(ROOT)/$(HANDOFF_CASES)/engine_cut.lib dpi_engine=fast=$(ROOT)/$(HANDOFF_CASES)/engine_pins.lib" \
	  $(call layout,$(ROOT)/flow/handoff_readback.tcl,$(HANDOFF_DIR)/cases/readback.log) ) > /dev/null 2>&1; then \
	  echo "FAIL the bad views passed the read-back"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_DIR)/cases/readback.log
	@while read -r fault; do \
	  grep -q -F -- "$$fault" $(HANDOFF_DIR)/cases/readback.log || { echo "FAIL the read-back did not report: $$fault"; exit 1; }; \
	done < $(HANDOFF_CASES)/readback_faults.txt
	@echo "PASS the read-back failed on the bad views with every listed fault"

# Each line of gds_faults.txt is CASE TOP SLOTS FAULT: the check of CASE.gds as TOP with SLOTS engines must fail
# with FAULT
handoff-gds-case:
	@mkdir -p $(HANDOFF_DIR)/cases
	@while read -r name top slots fault; do \
	  if python3 flow/handoff_manifest.py gds $(HANDOFF_CASES)/$$name.gds --top $$top --slots $$slots \
	    > $(HANDOFF_DIR)/cases/gds_$$name.log 2>&1; then cat $(HANDOFF_DIR)/cases/gds_$$name.log; \
	    echo "FAIL the bad GDS $$name.gds passed"; exit 1; fi; \
	  grep -q -F -- "$$fault" $(HANDOFF_DIR)/cases/gds_$$name.log || { cat $(HANDOFF_DIR)/cases/gds_$$name.log; \
	    echo "FAIL the GDS check did not report: $$fault"; exit 1; }; \
	  echo "$$name.gds as $$top: $$fault"; \
	done < $(HANDOFF_CASES)/gds_faults.txt
	@echo "PASS the GDS check failed on every bad cluster GDS with every listed fault"

handoff-stamps-case:
	@mkdir -p $(HANDOFF_DIR)/cases
	@if python3 flow/handoff_manifest.py stamps $(HANDOFF_CASES)/stale.md5 > $(HANDOFF_DIR)/cases/stamps.log 2>&1; then \
	  cat $(HANDOFF_DIR)/cases/stamps.log; echo "FAIL the stale stamp passed"; exit 1; fi
	@cat $(HANDOFF_DIR)/cases/stamps.log
	@grep -q -F "engine_pins.lib changed after its sessions started" $(HANDOFF_DIR)/cases/stamps.log && \
	  grep -q -F "absent.lib is gone" $(HANDOFF_DIR)/cases/stamps.log && \
	  echo "PASS the stamp check failed on an input changed and an input removed"

handoff-case: handoff-readback-case handoff-gds-case handoff-stamps-case
