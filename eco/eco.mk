# Release 1.2: the parity-injection ECO on the routed engine of release 1.1, included by the Makefile
# The RTL and benches of release 1.1 stay as they are. Each patch in eco/ is applied to a copy under $(ECO_DIR), and
# the ECO's levels are built there from release 1.1's routed engine and cluster.

ECO_DIR := $(BUILD)/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_TB := $(ECO_DIR)/tb
ECO_ENGINE := $(ECO_DIR)/dpi_engine
ECO_CLUSTER := $(ECO_DIR)/dpi_cluster

# Patched copies
$(ECO_DIR)/stamps/rtl.md5: $(wildcard $(RTL_DIR)/*.sv) eco/rtl.patch FORCE
	@$(update_stamp)
$(ECO_RTL)/.patched: $(ECO_DIR)/stamps/rtl.md5
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp $(RTL_DIR)/*.sv $(ECO_RTL)/
	@patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch
	@touch $@

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_RTL)/.patched

# Synthesis of the patched engine, with release 1.1's script and constraints
$(ECO_ENGINE)/stamps/synth.md5: $(ECO_RTL)/.patched constraints/dpi_engine.func.sdc tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D) && md5sum $(ECO_RTL)/*.sv constraints/dpi_engine.func.sdc tools/synth.tcl tools/tools.mk > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_ENGINE)/synth/synth.v: RTL_DIR := $(ECO_RTL)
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
