# The project's own checks on the patched engine and the cluster that holds it, included at the end of eco/eco.mk

ECO_ENGINE_NETLIST ?= $(ECO_ENGINE)/final.v
BASE_ENGINE_NETLIST ?= $(BUILD)/dpi_engine/final.v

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

# The cluster keeps every cell and wire, and its netlist is the one that its sign-off run exports
eco-routed-check:
	@$(MAKE) $(ECO_MAKE_ARGS) routed-check ROUTED_ENGINE=$(ECO_ENGINE) ROUTED_CLUSTER=$(ECO_CLUSTER) \
	  ROUTED_ENGINE_START=$(ECO_ENGINE)/2_scan.def ROUTED_CLUSTER_NETLIST=$(ECO_SIGNOFF_CLUSTER)/layout/final.v \
	  ROUTED_INPUTS='$(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.gds $(ECO_CLUSTER)/final.gds'

# Latency of the routed engine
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
  eco-reset-x eco-internal-checks eco-mutant-probe eco-tb-netlist
