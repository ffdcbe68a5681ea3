# Release 1.2: the parity-injection ECO on the routed engine of release 1.1, included by the Makefile
# The RTL and benches of release 1.1 stay as they are. Each patch in eco/ is applied to a copy under $(ECO_DIR), and
# the ECO's levels are built there from release 1.1's routed engine and cluster.

ECO_DIR := $(BUILD)/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_TB := $(ECO_DIR)/tb
ECO_ENGINE := $(ECO_DIR)/dpi_engine
ECO_CLUSTER := $(ECO_DIR)/dpi_cluster

# Patched copies, always of release 1.1's RTL in rtl/: RTL_DIR names the patched copy in the ECO's synthesis and
# checks, and a target-specific value is seen by the prerequisites too
RELEASE_RTL := $(ROOT)/rtl
$(ECO_DIR)/stamps/rtl.md5: $(wildcard $(RELEASE_RTL)/*.sv $(RELEASE_RTL)/*.svh) eco/rtl.patch FORCE
	@$(update_stamp)
$(ECO_RTL)/.patched: $(ECO_DIR)/stamps/rtl.md5
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp $(RELEASE_RTL)/*.sv $(RELEASE_RTL)/*.svh $(ECO_RTL)/
	@patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch
	@touch $@

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_RTL)/.patched

# Synthesis of the patched engine, with release 1.1's script and constraints
$(ECO_ENGINE)/stamps/synth.md5: $(ECO_RTL)/.patched constraints/dpi_engine.func.sdc tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D) && md5sum $(ECO_RTL)/*.sv constraints/dpi_engine.func.sdc tools/synth.tcl tools/tools.mk > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_ENGINE)/synth/synth.v: private RTL_DIR := $(ECO_RTL)
$(ECO_ENGINE)/synth/synth.v: $(ECO_ENGINE)/stamps/synth.md5
	@mkdir -p $(@D) && echo "dpi_engine (ECO): synthesis"
	@$(call synthesize,dpi_engine,$(@D),$(ROOT)/constraints/dpi_engine.func.sdc,)

eco-synth: $(ECO_ENGINE)/synth/synth.v

# Patched benches
$(ECO_DIR)/stamps/tb.md5: $(wildcard tb/*.sv tb/*.svh) eco/tb.patch FORCE
	@$(update_stamp)
$(ECO_TB)/.patched: $(ECO_DIR)/stamps/tb.md5
	@rm -rf $(ECO_TB) && mkdir -p $(ECO_TB) && cp tb/*.sv tb/*.svh $(ECO_TB)/
	@patch -s -p1 -d $(ECO_DIR) < eco/tb.patch
	@touch $@

.PHONY: eco-tb
eco-tb: $(ECO_TB)/.patched

# The patch: the cones of the registers that the RTL patch adds or changes, against release 1.1's routed netlist
ECO_REGISTERS := u_ring_node.held_inject u_ring_node.tbl_inject u_ring_node.parity_inject u_ring_node.tbl_data[20]

$(ECO_ENGINE)/stamps/patch.md5: $(ECO_ENGINE)/synth/synth.v $(BUILD)/dpi_engine/final.v flow/eco_patch.py \
  checks/netlist.py checks/scan_paths.py FORCE
	@$(update_stamp)
$(ECO_ENGINE)/patch.tcl: $(ECO_ENGINE)/stamps/patch.md5
	@echo "dpi_engine (ECO): patch"
	@python3 flow/eco_patch.py --netlist $(ECO_ENGINE)/synth/synth.v --records $(ECO_ENGINE)/synth/registers.tsv \
	  --base $(BUILD)/dpi_engine/final.v $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --liberty ,$(SS_LIBS)) $(addprefix --register ,$(ECO_REGISTERS)) --out $@

# Layout stages on release 1.1's routed engine; the last one is the flow's own final stage
eco_stage = @mkdir -p $(ECO_ENGINE)/logs && echo "dpi_engine (ECO): $(1)" && \
  LEVEL=dpi_engine LEVEL_DIR=$(ECO_ENGINE) BASE_DIR=$(BUILD)/dpi_engine ECO_PATCH=$(ECO_ENGINE)/patch.tcl \
  FLOW_DIR=$(ROOT)/flow SDC=$(ROOT)/constraints/dpi_engine.func.sdc \
  $(call layout,$(ROOT)/flow/$(1).tcl,$(ECO_ENGINE)/logs/$(1).log)

$(ECO_ENGINE)/stamps/eco_parity.md5: $(BUILD)/dpi_engine/final.odb $(ECO_ENGINE)/patch.tcl flow/eco_parity.tcl \
  $(dpi_engine_SETTINGS) $(LATE_HOOKS) FORCE
	@$(update_stamp)
$(ECO_ENGINE)/eco_patch.odb: $(ECO_ENGINE)/stamps/eco_parity.md5
	$(call eco_stage,eco_parity)

$(ECO_ENGINE)/stamps/eco_parity_route.md5: $(ECO_ENGINE)/eco_patch.odb flow/eco_parity_route.tcl \
  $(dpi_engine_SETTINGS) $(LATE_HOOKS) FORCE
	@$(update_stamp)
$(ECO_ENGINE)/9_eco.odb: $(ECO_ENGINE)/stamps/eco_parity_route.md5
	$(call eco_stage,eco_parity_route)

$(ECO_ENGINE)/stamps/final.md5: $(ECO_ENGINE)/9_eco.odb flow/final.tcl $(dpi_engine_SETTINGS) $(HOOKS_final) FORCE
	@$(update_stamp)
$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/stamps/final.md5
	$(call eco_stage,final)
$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v: $(ECO_ENGINE)/final.odb
	@test -f $@

.PHONY: eco-patch eco-place eco-route eco-final
eco-patch: $(ECO_ENGINE)/patch.tcl
eco-place: $(ECO_ENGINE)/eco_patch.odb
eco-route: $(ECO_ENGINE)/9_eco.odb
eco-final: $(ECO_ENGINE)/final.odb

# Views and GDS of the ECO's engine, as for release 1.1's
ECO_VIEW_DIR := $(ECO_ENGINE)/views
ECO_ENGINE_VIEWS := $(ECO_VIEW_DIR)/dpi_engine.lef $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/dpi_engine_$(corner).lib)

$(ECO_ENGINE)/stamps/views.md5: $(ECO_ENGINE)/final.odb $(dpi_engine_SETTINGS) flow/engine_views.tcl $(LATE_HOOKS) FORCE
	@$(update_stamp)

eco_view_stage = @mkdir -p $(ECO_ENGINE)/logs && echo "dpi_engine (ECO): $(1) view" && \
  VIEW_CORNER=$(1) VIEW_STAGE=final LEVEL=dpi_engine LEVEL_DIR=$(ECO_ENGINE) FLOW_DIR=$(ROOT)/flow \
  SDC=$(ROOT)/constraints/dpi_engine.func.sdc \
  $(call layout,$(ROOT)/flow/engine_views.tcl,$(ECO_ENGINE)/logs/engine_views_$(1).log)

$(ECO_VIEW_DIR)/dpi_engine.lef $(ECO_VIEW_DIR)/dpi_engine_slow.lib &: $(ECO_ENGINE)/stamps/views.md5
	$(call eco_view_stage,slow)
$(ECO_VIEW_DIR)/dpi_engine_typical.lib: $(ECO_ENGINE)/stamps/views.md5
	$(call eco_view_stage,typical)
$(ECO_VIEW_DIR)/dpi_engine_fast.lib: $(ECO_ENGINE)/stamps/views.md5
	$(call eco_view_stage,fast)

$(ECO_ENGINE)/stamps/gds.md5: $(ECO_ENGINE)/final.def flow/gds_merge.py FORCE
	@$(update_stamp)
$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/stamps/gds.md5
	@echo "dpi_engine (ECO): gds"
	@$(call gds_merge,dpi_engine,,,$(ECO_ENGINE))

# The cluster keeps release 1.1's layout and takes the ECO's engine in every slot
$(ECO_CLUSTER)/stamps/def.md5: $(BUILD)/dpi_cluster/final.def FORCE
	@$(update_stamp)
$(ECO_CLUSTER)/final.def: $(ECO_CLUSTER)/stamps/def.md5
	@mkdir -p $(@D)/logs && cp $(BUILD)/dpi_cluster/final.def $@

$(ECO_CLUSTER)/stamps/gds.md5: $(ECO_CLUSTER)/final.def $(ECO_ENGINE)/final.gds $(ECO_VIEW_DIR)/dpi_engine.lef \
  flow/gds_merge.py FORCE
	@$(update_stamp)
$(ECO_CLUSTER)/final.gds: $(ECO_CLUSTER)/stamps/gds.md5
	@echo "dpi_cluster (ECO): gds"
	@$(call gds_merge,dpi_cluster,$(ECO_VIEW_DIR)/dpi_engine.lef,$(ECO_ENGINE)/final.gds,$(ECO_CLUSTER))

# Its database, written by OpenROAD, whose sign-off reads it
$(ECO_CLUSTER)/stamps/odb.md5: $(ECO_CLUSTER)/final.def $(ECO_VIEW_DIR)/dpi_engine.lef flow/eco_cluster_db.tcl FORCE
	@$(update_stamp)
$(ECO_CLUSTER)/final.odb: $(ECO_CLUSTER)/stamps/odb.md5
	@echo "dpi_cluster (ECO): database"
	@ENGINE_LEF=$(ECO_VIEW_DIR)/dpi_engine.lef CLUSTER_DEF=$(ECO_CLUSTER)/final.def CLUSTER_ODB=$@ \
	  openroad -no_splash -exit flow/eco_cluster_db.tcl > $(ECO_CLUSTER)/logs/odb.log 2>&1 \
	  || { tail -n 20 $(ECO_CLUSTER)/logs/odb.log; exit 1; }

# The layouts that the hand-off reads (make handoff HANDOFF_SOURCE=$(ECO_HANDOFF_SOURCE)): the engine's as built, and
# the cluster's database written again by the router from the same DEF, since the router does not read the database
# format of the sign-off's OpenROAD
ECO_HANDOFF_SOURCE := $(ECO_DIR)/handoff_source
$(ECO_HANDOFF_SOURCE)/dpi_cluster/final.odb: $(ECO_CLUSTER)/stamps/odb.md5
	@mkdir -p $(@D)/logs && echo "dpi_cluster (ECO): database for the hand-off"
	@ENGINE_LEF=$(ECO_VIEW_DIR)/dpi_engine.lef CLUSTER_DEF=$(ECO_CLUSTER)/final.def CLUSTER_ODB=$@ \
	  $(call layout,$(ROOT)/flow/eco_cluster_db.tcl,$(@D)/logs/odb.log)
$(ECO_HANDOFF_SOURCE)/dpi_cluster/final.gds: $(ECO_CLUSTER)/final.gds
	@mkdir -p $(@D) && cp $< $@
$(ECO_HANDOFF_SOURCE)/dpi_engine/final.odb $(ECO_HANDOFF_SOURCE)/dpi_engine/final.gds: \
  $(ECO_HANDOFF_SOURCE)/dpi_engine/final.%: $(ECO_ENGINE)/final.%
	@mkdir -p $(@D) && cp $< $@

.PHONY: eco-handoff-source
eco-handoff-source: $(foreach level,dpi_engine dpi_cluster,$(foreach file,odb gds,$(ECO_HANDOFF_SOURCE)/$(level)/final.$(file)))

.PHONY: eco eco-views eco-engine-gds eco-cluster-gds
eco-views: $(ECO_ENGINE_VIEWS)
eco-engine-gds: $(ECO_ENGINE)/final.gds
eco-cluster-gds: $(ECO_CLUSTER)/final.gds $(ECO_CLUSTER)/final.odb
eco: eco-engine-gds eco-views eco-cluster-gds
# Sign-off of the ECO's levels, after release 1.1's; the cluster's levels check reads the ECO engine's run
.PHONY: signoff-engine-eco signoff-cluster-eco
signoff-engine-eco: eco-engine-gds eco-views eco-rtl eco-tb
	signoff run signoff/dpi_engine_eco.toml -j $(SIGNOFF_JOBS_ENGINE) $(SIGNOFF_ARGS)

signoff-cluster-eco: eco-cluster-gds eco-rtl eco-tb
	signoff run signoff/dpi_cluster_eco.toml -j $(SIGNOFF_JOBS_CLUSTER) $(SIGNOFF_ARGS)

ECO_SIGNOFF_STEPS := signoff-engine-eco signoff-cluster-eco
include eco/checks.mk
