# Chamoli-DPI build: synthesis and layout of dpi_engine, dpi_cluster and the six-engine dpi_cluster6

ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
RTL_DIR ?= $(ROOT)/rtl

include tools/tools.mk
include tools/sim.mk
include checks/checks.mk
include checks/flat.mk
include checks/base_proof.mk
include doc/integration.mk
include eco/eco.mk
include checks/cluster6.mk

# The includes bring rules of their own, so the default is named
.DEFAULT_GOAL := all

.PHONY: all ci ci-flow early clean-flow FORCE
.DELETE_ON_ERROR:

# Release 1.1's levels, whose cluster layout ships, the patched engine in that cluster, and the six-engine derivative
all: dpi_engine-gds dpi_cluster-gds eco dpi_cluster6-gds

# Content stamps
# A stamp holds the checksums of a step's inputs and is rewritten only when they change, so a step reruns on a
# change of content and never on a date alone.
update_stamp = mkdir -p $(@D) && md5sum $(filter-out FORCE,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings and helpers that every layout step reads
FLOW_COMMON := flow/common.tcl flow/checks.tcl $(FLOW_HOOKS)

# Each level's RTL, constraints and engine. The six-engine top reads the patched copy of the RTL, whose stamp holds
# the checksums of the sources and the patches, and places the patched engine.
dpi_engine_SDC := constraints/dpi_engine.func.sdc
dpi_cluster_SDC := constraints/dpi_cluster.func.sdc
dpi_cluster6_SDC := constraints/dpi_cluster.func.sdc
dpi_engine_RTL := $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.svh)
dpi_cluster_RTL := $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.svh)
dpi_cluster6_RTL := $(ECO_DIR)/stamps/rtl.md5 $(ECO_RTL)/.patched
dpi_cluster_ENGINE_DIR := $(BUILD)/dpi_engine
dpi_cluster6_ENGINE_DIR := $(ECO_ENGINE)
dpi_cluster6_PIN_SOURCE := $(BUILD)/dpi_cluster/1_floorplan.def
# The derivative's top buffers every input at its port (flow/place.tcl): its test_mode net otherwise reached the six
# engines unbuffered, 0.81 ns slow at their pins
dpi_cluster6_KEEP_PORT_BUFFERS := 1

# One level: synthesis, then the layout stages through placed timing
# $(1) level, $(2) floorplan and grid scripts' suffix, $(3) extra inputs of every layout stage
define level_rules
$(1)_DIR := $$(BUILD)/$(1)
$(1)_SETTINGS := flow/$(1).tcl $$(FLOW_COMMON) $$($(1)_SDC) $(3)

$$($(1)_DIR)/stamps/synth.md5: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk FORCE
	@$$(update_stamp)
$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/stamps/synth.md5
	@mkdir -p $$(@D) && echo "$(1): synthesis"
	@$$(call synthesize,$(1),$$(@D),$$(ROOT)/$$($(1)_SDC),$$(if $$($(1)_ENGINE_DIR),dpi_engine))

$$($(1)_DIR)/stamps/floorplan.md5: $$($(1)_DIR)/synth/synth.v $$($(1)_SETTINGS) flow/floorplan_$(2).tcl \
  $$($(1)_PIN_SOURCE) FORCE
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
  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ENGINE_DIR=$(or $($(1)_ENGINE_DIR),$(BUILD)/dpi_engine) FLOW_DIR=$(ROOT)/flow \
  SDC=$(ROOT)/$($(1)_SDC) $(if $($(1)_PIN_SOURCE),PIN_SOURCE_DEF=$($(1)_PIN_SOURCE)) \
  $(if $($(1)_KEEP_PORT_BUFFERS),KEEP_PORT_BUFFERS=1) $(call layout,$(ROOT)/flow/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)

# The cluster places the engine by its abstract and times it by its placed models
VIEW_DIR := $(BUILD)/dpi_engine/views
ENGINE_VIEWS := $(VIEW_DIR)/dpi_engine.lef $(foreach corner,slow typical fast,$(VIEW_DIR)/dpi_engine_$(corner).lib)

$(eval $(call level_rules,dpi_engine,engine,))
$(eval $(call level_rules,dpi_cluster,cluster,$(ENGINE_VIEWS)))
$(eval $(call level_rules,dpi_cluster6,cluster,$(ECO_ENGINE_VIEWS)))
$(BUILD)/dpi_cluster6/synth/synth.v: private RTL_DIR := $(ECO_RTL)
$(BUILD)/dpi_cluster/1_floorplan.def: $(BUILD)/dpi_cluster/1_floorplan.odb
	@test -f $@

# Views of the routed engine; CI's early checks take them from the placed engine (ENGINE_VIEW_STAGE=5_stitch)
ENGINE_VIEW_STAGE ?= final
$(BUILD)/dpi_engine/stamps/views.md5: $(BUILD)/dpi_engine/$(ENGINE_VIEW_STAGE).odb $(dpi_engine_SETTINGS) \
  flow/engine_views.tcl $(TOOLS_DIR)/hooks/late.tcl FORCE
	@$(update_stamp)

# One session a corner, since a session with several gives every view the slow clock-to-output
view_stage = @mkdir -p $(BUILD)/dpi_engine/logs && echo "dpi_engine: $(1) view" && \
  VIEW_CORNER=$(1) VIEW_STAGE=$(ENGINE_VIEW_STAGE) LEVEL=dpi_engine LEVEL_DIR=$(BUILD)/dpi_engine FLOW_DIR=$(ROOT)/flow \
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

# Stages after placement: clock trees, global route, detailed route, fillers
# $(1) level, $(2) script, $(3) stage before, $(4) this stage
define late_stage
$$(BUILD)/$(1)/stamps/$(2).md5: $$(BUILD)/$(1)/$(3).odb $$($(1)_SETTINGS) flow/$(2).tcl $$(HOOKS_$(2)) FORCE
	@$$(update_stamp)
$$(BUILD)/$(1)/$(4).odb: $$(BUILD)/$(1)/stamps/$(2).md5
	$$(call run_stage,$(1),$(2))
.PHONY: $(1)-$(2)
$(1)-$(2): $$(BUILD)/$(1)/$(4).odb
endef

# The stages after placement also read the tool's procs of their own
export LATE_HOOKS := $(TOOLS_DIR)/hooks/late.tcl
HOOKS_cts := $(LATE_HOOKS)
HOOKS_cts_cluster := $(LATE_HOOKS)
HOOKS_grt := $(LATE_HOOKS)
HOOKS_route := $(LATE_HOOKS)
export ECO_HOOKS := $(TOOLS_DIR)/hooks/eco.tcl
HOOKS_eco := $(LATE_HOOKS) $(ECO_HOOKS)
HOOKS_final := $(LATE_HOOKS) $(ECO_HOOKS)

$(eval $(call late_stage,dpi_engine,cts,5_stitch,7_cts))
$(eval $(call late_stage,dpi_engine,grt,7_cts,8_grt))
$(eval $(call late_stage,dpi_engine,route,8_grt,9_route))
$(eval $(call late_stage,dpi_engine,eco,9_route,9_eco))
$(eval $(call late_stage,dpi_engine,final,9_eco,final))
$(eval $(call late_stage,dpi_cluster,cts_cluster,5_stitch,7_cts))
$(eval $(call late_stage,dpi_cluster,grt,7_cts,8_grt))
$(eval $(call late_stage,dpi_cluster,route,8_grt,9_route))
$(eval $(call late_stage,dpi_cluster,eco,9_route,9_eco))
$(eval $(call late_stage,dpi_cluster,final,9_eco,final))
$(eval $(call late_stage,dpi_cluster6,cts_cluster,5_stitch,7_cts))
$(eval $(call late_stage,dpi_cluster6,grt,7_cts,8_grt))
$(eval $(call late_stage,dpi_cluster6,route,8_grt,9_route))
$(eval $(call late_stage,dpi_cluster6,eco,9_route,9_eco))
$(eval $(call late_stage,dpi_cluster6,final,9_eco,final))
$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -f $@

# GDS of a routed level: the DEF's wiring with the kit's cell layouts, SRAMs as black boxes
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_merge,LEVEL,EXTRA_LEFS,EXTRA_GDS[,LEVEL_DIR])
gds_merge = python3 flow/gds_merge.py --def $(or $(4),$(BUILD)/$(1))/final.def --top $(1) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(2)) \
  $(addprefix --gds ,$(CELL_GDS) $(3)) --black-box 'fakeram.*' --out $(or $(4),$(BUILD)/$(1))/final.gds \
  > $(or $(4),$(BUILD)/$(1))/logs/gds.log 2>&1 || { tail -n 20 $(or $(4),$(BUILD)/$(1))/logs/gds.log; exit 1; }

$(BUILD)/dpi_engine/stamps/gds.md5: $(BUILD)/dpi_engine/final.def flow/gds_merge.py FORCE
	@$(update_stamp)
$(BUILD)/dpi_engine/final.gds: $(BUILD)/dpi_engine/stamps/gds.md5
	@echo "dpi_engine: gds"
	@$(call gds_merge,dpi_engine)

# The cluster takes each engine's layout from the engine's own GDS
$(BUILD)/dpi_cluster/stamps/gds.md5: $(BUILD)/dpi_cluster/final.def $(BUILD)/dpi_engine/final.gds flow/gds_merge.py FORCE
	@$(update_stamp)
$(BUILD)/dpi_cluster/final.gds: $(BUILD)/dpi_cluster/stamps/gds.md5
	@echo "dpi_cluster: gds"
	@$(call gds_merge,dpi_cluster,$(VIEW_DIR)/dpi_engine.lef,$(BUILD)/dpi_engine/final.gds)

# The six-engine top takes the ECO engine's layout
$(BUILD)/dpi_cluster6/stamps/gds.md5: $(BUILD)/dpi_cluster6/final.def $(ECO_ENGINE)/final.gds $(ECO_VIEW_DIR)/dpi_engine.lef \
  flow/gds_merge.py FORCE
	@$(update_stamp)
$(BUILD)/dpi_cluster6/final.gds: $(BUILD)/dpi_cluster6/stamps/gds.md5
	@echo "dpi_cluster6: gds"
	@$(call gds_merge,dpi_cluster6,$(ECO_VIEW_DIR)/dpi_engine.lef,$(ECO_ENGINE)/final.gds)

# The cluster's supply feed points for the sign-off command, read off its power grid
.PHONY: bumps
bumps: $(BUILD)/dpi_cluster/3_pdn.odb
	python3 flow/bumps.py --def $(BUILD)/dpi_cluster/3_pdn.def --settings flow/dpi_cluster.tcl --out signoff/dpi_cluster.bumps.toml

.PHONY: bumps6
bumps6: $(BUILD)/dpi_cluster6/3_pdn.odb
	python3 flow/bumps.py --def $(BUILD)/dpi_cluster6/3_pdn.def --settings flow/dpi_cluster.tcl --out signoff/dpi_cluster6.bumps.toml

.PHONY: dpi_engine-gds dpi_cluster-gds dpi_cluster6-gds
dpi_engine-gds: $(BUILD)/dpi_engine/final.gds
dpi_cluster-gds: $(BUILD)/dpi_cluster/final.gds
dpi_cluster6-gds: $(BUILD)/dpi_cluster6/final.gds

# Pictures of the levels, drawn by openroad without a display
# $(call picture,LEVEL,DEF,PNG,WIRES,AREA[,RESOLUTION,SUPPLIES]), at a size that suits the run records
picture = QT_QPA_PLATFORM=offscreen DEF=$(2) PNG=$(3) \
  RESOLUTION=$(or $(6),$(if $(5),0.15,$(if $(filter dpi_cluster%,$(1)),0.6,0.25))) SUPPLIES="$(7)" \
  WIRES="$(4)" AREA="$(5)" EXTRA_LEFS="$(if $(filter dpi_cluster%,$(1)),$(or $($(1)_ENGINE_DIR),$(BUILD)/dpi_engine)/views/dpi_engine.lef)" \
  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
  || { tail -n 20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(BUILD)/%/placed.png: $(BUILD)/%/5_stitch.def flow/picture.tcl
	$(call picture,$*,$<,$@,0,)
$(BUILD)/%/routed.png: $(BUILD)/%/final.def flow/picture.tcl
	$(call picture,$*,$<,$@,1,)

# The engine's macro band with the vertical layers alone, which carry the nets through the SRAM gaps
$(BUILD)/dpi_engine/gaps.png: $(BUILD)/dpi_engine/final.def flow/picture.tcl
	$(call picture,dpi_engine,$<,$@,M3 M5,0 60 168.912 155.52)

# The west end of u_dfa.u_trans_low's supply pins, with the M4 bars under the V4 landings of the M5 straps
$(BUILD)/dpi_engine/landings.png: $(BUILD)/dpi_engine/final.def flow/picture.tcl
	$(call picture,dpi_engine,$<,$@,M4 V4 M5,151.9 118.0 158.5 121.2,0.005,1)

.PHONY: pictures
pictures: $(foreach level,dpi_engine dpi_cluster dpi_cluster6,$(BUILD)/$(level)/placed.png $(BUILD)/$(level)/routed.png) \
  $(BUILD)/dpi_engine/gaps.png $(BUILD)/dpi_engine/landings.png

# CI: the engine through global placement, its last netlist against the RTL, and the early sign-off run of both
# levels, the engine on its placed DEF and the cluster on its synthesized netlist with the engine's views
ci-flow: dpi_engine-timing

early: dpi_engine-timing dpi_engine-views dpi_cluster-synth
	signoff run signoff/dpi_engine.toml --early $(BUILD)/dpi_engine/5_stitch.def
	signoff run signoff/dpi_cluster.toml --early $(BUILD)/dpi_cluster/synth/synth.v

# Whole sign-off of each level, the engine first since the cluster's levels check reads its run
# Job counts come from memory sampled during the sign-off runs; runs/release-1.2.rst gives the samples. The cluster's
# mutant check holds two proofs of up to 17 GB each for about six minutes, beside the command's own 8 GB, and every
# other tool run that the job count lets stand beside them adds up to 6 GB (an OpenROAD check). The engine's runs stay
# under 21 GB.
SIGNOFF_JOBS_ENGINE ?= 8
SIGNOFF_JOBS_CLUSTER ?= 3

.PHONY: signoff-engine signoff-cluster
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-engine: dpi_engine-gds
	signoff run signoff/dpi_engine.toml -j $(SIGNOFF_JOBS_ENGINE) $(SIGNOFF_ARGS)

signoff-cluster: dpi_cluster-gds
	signoff run signoff/dpi_cluster.toml -j $(SIGNOFF_JOBS_CLUSTER) $(SIGNOFF_ARGS)

# The derivative's cluster reads the ECO engine's run in its levels check
SIGNOFF_JOBS_CLUSTER6 ?= 3

.PHONY: signoff-cluster6
signoff-cluster6: dpi_cluster6-gds eco-rtl eco-tb
	signoff run signoff/dpi_cluster6.toml -j $(SIGNOFF_JOBS_CLUSTER6) $(SIGNOFF_ARGS)

# Sign-off of what ships: the sign-off command on release 1.2's ECO levels and on the six-engine derivative, and the
# project's own checks on the netlists and parasitics that those runs exported (ECO_SIGNOFF_STEPS, eco/checks.mk, and
# CLUSTER6_SIGNOFF_STEPS, checks/cluster6.mk), with the mutant probe on release 1.1's RTL and on the ECO's. The ECO
# engine runs first, since both clusters' levels check reads its run. Every step runs even when an earlier one fails,
# and the target fails at the end if any did.
# Release 1.1's two levels are the ECO's start and were last signed off in release-5: make signoff-base runs them and
# their checks again.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STEPS := signoff-engine signoff-cluster flat-timing clock-skew routed-check latency-check scan-shift \
  scan-paths reset-x internal-checks mutant-probe
SIGNOFF_NETLISTS := SCAN_ENGINE_NETLIST=$(SIGNOFF_DIR)/dpi_engine/layout/final.v \
  SCAN_CLUSTER_NETLIST=$(SIGNOFF_DIR)/dpi_cluster/layout/final.v \
  SCAN_PATHS_ENGINE=$(SIGNOFF_DIR)/dpi_engine/layout/final.v SCAN_PATHS_CLUSTER=$(SIGNOFF_DIR)/dpi_cluster/layout/final.v

SIGNOFF_ORDER = signoff-engine-eco $(filter-out signoff-engine-eco,$(ECO_SIGNOFF_STEPS)) mutant-probe base-top-proof \
  signoff-cluster6 $(filter-out signoff-cluster6,$(CLUSTER6_SIGNOFF_STEPS)) ring-budgets

# $(call signoff_steps,STEPS,TARGET,VARIABLES)
signoff_steps = @mkdir -p $(SIGNOFF_DIR)/steps; \
  failed=""; \
  for step in $(1); do \
    echo "make $(2): $$step"; \
    if $(MAKE) --no-print-directory $$step $(3) > $(SIGNOFF_DIR)/steps/$$step.log 2>&1; then \
      echo "make $(2): $$step passed"; \
    else \
      echo "make $(2): $$step FAILED"; failed="$$failed $$step"; \
    fi; \
    grep -h "^SIGNOFF \|^PASS\|^FAIL\|FAIL:" $(SIGNOFF_DIR)/steps/$$step.log | tail -n 5; \
  done; \
  if [ -n "$$failed" ]; then echo "make $(2): failed:$$failed"; exit 1; fi; \
  echo "make $(2): every step passed"

.PHONY: signoff signoff-base
signoff: all
	$(call signoff_steps,$(SIGNOFF_ORDER),signoff)

signoff-base: dpi_engine-gds dpi_cluster-gds dpi_engine-views
	$(call signoff_steps,$(SIGNOFF_STEPS),signoff-base,$(SIGNOFF_NETLISTS))

# The sign-off command's function checks on both levels, mutants included, beside the flow
SIGNOFF_CORES ?= 12

.PHONY: ci-function ci-function-engine ci-function-cluster
ci-function: ci-function-engine ci-function-cluster

ci-function-engine:
	signoff run signoff/dpi_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_engine -j $(SIGNOFF_CORES)

ci-function-cluster:
	signoff run signoff/dpi_cluster.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_cluster -j $(SIGNOFF_CORES)

# Release 1.2: the design and bench checks of both ECO levels, on the patched RTL and benches. The ECO levels'
# mutant checks are kept out of CI.
.PHONY: eco-ci-engine eco-ci-cluster
eco-ci-engine: eco-rtl eco-tb
	signoff run signoff/dpi_engine_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_ci_engine -j $(SIGNOFF_CORES)

eco-ci-cluster: eco-rtl eco-tb
	signoff run signoff/dpi_cluster_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_ci_cluster -j $(SIGNOFF_CORES)

# Release 1.3: the derivative's lock, design and bench checks, and its early check on the synthesized netlist with
# the ECO engine's views, which need the routed engine. Its coverage and mutants run in make signoff.
.PHONY: ci-cluster6 early-cluster6
ci-cluster6: eco-rtl eco-tb
	signoff run signoff/dpi_cluster6.toml --only lock,design,bench --out $(BUILD)/signoff/ci_cluster6 -j $(SIGNOFF_CORES)

early-cluster6: eco-views dpi_cluster6-synth
	signoff run signoff/dpi_cluster6.toml --early $(BUILD)/dpi_cluster6/synth/synth.v

# The engine's views come from its placed layout here, so that CI needs no routing
# Each step is timed, and the first that fails stops the run.
CI_STEPS := ci-function-engine ci-function-cluster ci-flow equiv early latency-check floorplan-check reset-x \
  internal-checks mutant-probe handoff-case integration-tables-case bus-tables-case eco-ci-engine eco-ci-cluster \
  eco-tb-runs eco-tb-case decoder-tb-case ring-budgets-case base-top-proof base-top-proof-case ci-cluster6 early-cluster6

ci:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory ENGINE_VIEW_STAGE=5_stitch $$step || { echo "ci: $$step FAILED"; exit 1; }; \
	  echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

.PHONY: ci-checks
ci-checks: $(CI_STEPS)

clean-flow:
	rm -rf $(BUILD)/dpi_engine $(BUILD)/dpi_cluster $(BUILD)/dpi_cluster6

# Hand-off views, after the layout rules whose hooks its sessions read
include flow/handoff.mk
