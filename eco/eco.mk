# The shipping engine: release 1.1's RTL with the patches in eco/, laid out again, included by the Makefile
# The RTL and benches of release 1.1 stay as they are. Each patch in eco/ is applied to a copy under $(ECO_DIR), and
# the engine is built there from the patched copy by release 1.1's own flow. The cluster keeps release 1.1's layout.

ECO_DIR := $(BUILD)/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_TB := $(ECO_DIR)/tb
ECO_ENGINE := $(ECO_DIR)/dpi_engine
ECO_CLUSTER := $(ECO_DIR)/dpi_cluster

# Patched copies, always of release 1.1's RTL in rtl/: parity injection (release 1.2), then the decoder repair.
# RTL_DIR names the patched copy in the engine's synthesis and checks, and a target-specific value is seen by the
# prerequisites too.
RELEASE_RTL := $(ROOT)/rtl
ECO_PATCHES := eco/rtl.patch eco/decoder.patch
$(ECO_DIR)/stamps/rtl.md5: $(wildcard $(RELEASE_RTL)/*.sv $(RELEASE_RTL)/*.svh) $(ECO_PATCHES) FORCE
	@$(update_stamp)
$(ECO_RTL)/.patched: $(ECO_DIR)/stamps/rtl.md5
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp $(RELEASE_RTL)/*.sv $(RELEASE_RTL)/*.svh $(ECO_RTL)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	@touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)/.patched

# Patched benches
$(ECO_DIR)/stamps/tb.md5: $(wildcard tb/*.sv tb/*.svh) eco/tb.patch FORCE
	@$(update_stamp)
$(ECO_TB)/.patched: $(ECO_DIR)/stamps/tb.md5
	@rm -rf $(ECO_TB) && mkdir -p $(ECO_TB) && cp tb/*.sv tb/*.svh $(ECO_TB)/
	@patch -s -p1 -d $(ECO_DIR) < eco/tb.patch
	@touch $@

.PHONY: eco-tb
eco-tb: $(ECO_TB)/.patched

# The engine, laid out from the patched copy by a make of its own whose build folder is $(ECO_DIR). It keeps release
# 1.1's ports and pins and a buffer at every input port, so the cluster's layout takes it unchanged. That make's
# stamps decide what it redoes.
ECO_VIEW_DIR := $(ECO_ENGINE)/views
ECO_ENGINE_VIEWS := $(ECO_VIEW_DIR)/dpi_engine.lef $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/dpi_engine_$(corner).lib)
ECO_ENGINE_FILES := $(ECO_ENGINE)/synth/synth.v $(foreach file,odb def v gds,$(ECO_ENGINE)/final.$(file)) \
  $(ECO_ENGINE_VIEWS)

$(ECO_ENGINE_FILES) &: $(ECO_RTL)/.patched FORCE
	@KEEP_PORT_BUFFERS=1 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory BUILD=$(ECO_DIR) \
	  RTL_DIR=$(ECO_RTL) dpi_engine-gds dpi_engine-views

.PHONY: eco-synth eco-engine
eco-synth: $(ECO_ENGINE)/synth/synth.v
eco-engine: $(ECO_ENGINE_FILES)

# The cluster keeps release 1.1's layout and takes the patched engine in every slot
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
