# Chamoli-DPI build: synthesis and layout of dpi_engine and dpi_cluster

ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
RTL_DIR ?= $(ROOT)/rtl

include tools/tools.mk
include tools/sim.mk
include checks/checks.mk

# The includes bring rules of their own, so the default is named
.DEFAULT_GOAL := all

.PHONY: all ci ci-flow early clean-flow FORCE
.DELETE_ON_ERROR:

all: dpi_cluster-timing

# Content stamps
# A stamp holds the checksums of a step's inputs and is rewritten only when they change, so a step reruns on a
# change of content and never on a date alone.
update_stamp = mkdir -p $(@D) && md5sum $(filter-out FORCE,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings and helpers that every layout step reads
FLOW_COMMON := flow/common.tcl flow/checks.tcl $(FLOW_HOOKS)

# One level: synthesis, then the layout stages through placed timing
# $(1) level, $(2) floorplan and grid scripts' suffix, $(3) extra inputs of every layout stage
define level_rules
$(1)_DIR := $$(BUILD)/$(1)
$(1)_SETTINGS := flow/$(1).tcl $$(FLOW_COMMON) constraints/$(1).func.sdc $(3)

$$($(1)_DIR)/stamps/synth.md5: $$(wildcard $$(RTL_DIR)/*.sv) constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk FORCE
	@$$(update_stamp)
$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/stamps/synth.md5
	@mkdir -p $$(@D) && echo "$(1): synthesis"
	@$$(call synthesize,$(1),$$(@D),$$(ROOT)/constraints/$(1).func.sdc,$$(if $$(filter dpi_cluster,$(1)),dpi_engine))

$$($(1)_DIR)/stamps/floorplan.md5: $$($(1)_DIR)/synth/synth.v $$($(1)_SETTINGS) flow/floorplan_$(2).tcl FORCE
	@$$(update_stamp)
$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/stamps/floorplan.md5
	$$(call run_stage,$(1),floorplan_$(2))

$$($(1)_DIR)/stamps/scan.md5: $$($(1)_DIR)/1_floorplan.odb $$($(1)_SETTINGS) flow/scan_swap.tcl FORCE
	@$$(update_stamp)
$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/stamps/scan.md5
	$$(call run_stage,$(1),scan_swap)

$$($(1)_DIR)/stamps/pdn.md5: $$($(1)_DIR)/2_scan.odb $$($(1)_SETTINGS) flow/pdn_$(2).tcl FORCE
	@$$(update_stamp)
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn.md5
	$$(call run_stage,$(1),pdn_$(2))

$$($(1)_DIR)/stamps/place.md5: $$($(1)_DIR)/3_pdn.odb $$($(1)_SETTINGS) flow/place.tcl FORCE
	@$$(update_stamp)
$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/stamps/place.md5
	$$(call run_stage,$(1),place)

$$($(1)_DIR)/stamps/stitch.md5: $$($(1)_DIR)/4_place.odb $$($(1)_SETTINGS) flow/scan_stitch.tcl FORCE
	@$$(update_stamp)
$$($(1)_DIR)/5_stitch.odb: $$($(1)_DIR)/stamps/stitch.md5
	$$(call run_stage,$(1),scan_stitch)
$$($(1)_DIR)/5_stitch.v $$($(1)_DIR)/5_stitch.def: $$($(1)_DIR)/5_stitch.odb

$$($(1)_DIR)/stamps/timing.md5: $$($(1)_DIR)/5_stitch.odb $$($(1)_SETTINGS) flow/timing.tcl FORCE
	@$$(update_stamp)
$$($(1)_DIR)/6_timing.rpt: $$($(1)_DIR)/stamps/timing.md5
	$$(call run_stage,$(1),timing)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-stitch $(1)-timing
$(1)-synth: $$($(1)_DIR)/synth/synth.v
$(1)-floorplan: $$($(1)_DIR)/1_floorplan.odb
$(1)-scan: $$($(1)_DIR)/2_scan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-place: $$($(1)_DIR)/4_place.odb
$(1)-stitch: $$($(1)_DIR)/5_stitch.odb
$(1)-timing: $$($(1)_DIR)/6_timing.rpt
endef

# $(call run_stage,LEVEL,SCRIPT)
run_stage = @mkdir -p $(BUILD)/$(1)/logs && echo "$(1): $(2)" && \
  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(BUILD)/dpi_engine FLOW_DIR=$(ROOT)/flow \
  SDC=$(ROOT)/constraints/$(1).func.sdc \
  $(call layout,$(ROOT)/flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)

# The cluster places the engine by its abstract and times it by its placed models
VIEW_DIR := $(BUILD)/dpi_engine/views
ENGINE_VIEWS := $(VIEW_DIR)/dpi_engine.lef $(foreach corner,slow typical fast,$(VIEW_DIR)/dpi_engine_$(corner).lib)

$(eval $(call level_rules,dpi_engine,engine,))
$(eval $(call level_rules,dpi_cluster,cluster,$(ENGINE_VIEWS)))

$(BUILD)/dpi_engine/stamps/views.md5: $(BUILD)/dpi_engine/5_stitch.odb $(dpi_engine_SETTINGS) flow/engine_views.tcl FORCE
	@$(update_stamp)

# One session a corner, since a session with several gives every view the slow clock-to-output
view_stage = @mkdir -p $(BUILD)/dpi_engine/logs && echo "dpi_engine: $(1) view" && \
  VIEW_CORNER=$(1) LEVEL=dpi_engine LEVEL_DIR=$(BUILD)/dpi_engine FLOW_DIR=$(ROOT)/flow \
  SDC=$(ROOT)/constraints/dpi_engine.func.sdc \
  $(call layout,$(ROOT)/flow/engine_views.tcl,$(BUILD)/dpi_engine/logs/engine_views_$(1).log)

$(VIEW_DIR)/dpi_engine.lef $(VIEW_DIR)/dpi_engine_slow.lib &: $(BUILD)/dpi_engine/stamps/views.md5
	$(call view_stage,slow)
$(VIEW_DIR)/dpi_engine_typical.lib: $(BUILD)/dpi_engine/stamps/views.md5
	$(call view_stage,typical)
$(VIEW_DIR)/dpi_engine_fast.lib: $(BUILD)/dpi_engine/stamps/views.md5
	$(call view_stage,fast)

.PHONY: dpi_engine-views
dpi_engine-views: $(ENGINE_VIEWS)

# Engine stages after placement: clock trees, global route, detailed route
# $(1) script, $(2) stage before, $(3) this stage
define engine_stage
$$(BUILD)/dpi_engine/stamps/$(1).md5: $$(BUILD)/dpi_engine/$(2).odb $$(dpi_engine_SETTINGS) flow/$(1).tcl FORCE
	@$$(update_stamp)
$$(BUILD)/dpi_engine/$(3).odb: $$(BUILD)/dpi_engine/stamps/$(1).md5
	$$(call run_stage,dpi_engine,$(1))
.PHONY: dpi_engine-$(1)
dpi_engine-$(1): $$(BUILD)/dpi_engine/$(3).odb
endef

$(eval $(call engine_stage,cts,5_stitch,7_cts))
$(eval $(call engine_stage,grt,7_cts,8_grt))
$(eval $(call engine_stage,route,8_grt,9_route))

# Pictures of the placed levels, drawn by openroad without a display
$(BUILD)/%/placed.png: $(BUILD)/%/5_stitch.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ RESOLUTION=$(if $(filter dpi_cluster,$*),0.2,0.1) \
	  EXTRA_LEFS="$(if $(filter dpi_cluster,$*),$(BUILD)/dpi_engine/views/dpi_engine.lef)" \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }

.PHONY: pictures
pictures: $(BUILD)/dpi_engine/placed.png $(BUILD)/dpi_cluster/placed.png

# CI: the engine through global placement, its last netlist against the RTL, and the early sign-off run of both
# levels, the engine on its placed DEF and the cluster on its synthesized netlist with the engine's views
ci-flow: dpi_engine-timing

early: dpi_engine-timing dpi_engine-views dpi_cluster-synth
	signoff run signoff/dpi_engine.toml --early $(BUILD)/dpi_engine/5_stitch.def
	signoff run signoff/dpi_cluster.toml --early $(BUILD)/dpi_cluster/synth/synth.v

# The sign-off command's function checks on both levels, mutants included, beside the flow
SIGNOFF_CORES ?= 12

.PHONY: ci-function ci-function-engine ci-function-cluster
ci-function: ci-function-engine ci-function-cluster

ci-function-engine:
	signoff run signoff/dpi_engine.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_engine -j $(SIGNOFF_CORES)

ci-function-cluster:
	signoff run signoff/dpi_cluster.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_cluster -j $(SIGNOFF_CORES)

ci: ci-function ci-flow equiv early latency-check floorplan-check reset-x

clean-flow:
	rm -rf $(BUILD)/dpi_engine $(BUILD)/dpi_cluster
