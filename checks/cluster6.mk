# Release 1.3: the project's own checks on the six-engine derivative dpi_cluster6, included by the Makefile after
# eco/eco.mk. Release 1.1's rules run again on the derivative's files, each in a make of its own with the inputs and
# the top overridden.

CLUSTER6_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
CLUSTER6_TOP_ARGS := CLUSTER_TOP=dpi_cluster6 CLUSTER_ENGINES=6
CLUSTER6_OUTLINE := 560.304 321.84
CLUSTER6_OUT := $(BUILD)/cluster6
CLUSTER6_CHECKS := $(CLUSTER6_OUT)/checks
CLUSTER6_FLAT := $(CLUSTER6_OUT)/flat
CLUSTER6_CASES := $(CLUSTER6_OUT)/cases

# Inputs
# The layouts, the patched RTL and the ECO benches come from this build, or are read from another build given as
# CLUSTER6_BUILD, which nothing here then writes to or rebuilds.
CLUSTER6_BUILD ?= $(BUILD)
CLUSTER6_LAYOUT := $(CLUSTER6_BUILD)/dpi_cluster6
CLUSTER6_ENGINE := $(CLUSTER6_BUILD)/eco/dpi_engine
CLUSTER6_RTL := $(CLUSTER6_BUILD)/eco/rtl
CLUSTER6_TB := $(CLUSTER6_BUILD)/eco/tb
CLUSTER6_SIGNOFF ?= $(SIGNOFF_OUT)/dpi_cluster6
CLUSTER6_ENGINE_SIGNOFF ?= $(SIGNOFF_OUT)/dpi_engine_eco

# $(call cluster6_inputs,TARGETS): TARGETS when the inputs are this build's own
cluster6_inputs = $(if $(filter $(abspath $(BUILD)),$(abspath $(CLUSTER6_BUILD))),$(1))

# Netlists and parasitics as the sign-off runs of the derivative and of the ECO engine export them
CLUSTER6_EXPORTS := ENGINE_NETLIST=$(CLUSTER6_ENGINE_SIGNOFF)/layout/final.v \
  CLUSTER_NETLIST=$(CLUSTER6_SIGNOFF)/layout/final.v \
  ENGINE_SPEF_slow=$(CLUSTER6_ENGINE_SIGNOFF)/parasitics/SS.spef ENGINE_SPEF_fast=$(CLUSTER6_ENGINE_SIGNOFF)/parasitics/FF.spef \
  CLUSTER_SPEF_slow=$(CLUSTER6_SIGNOFF)/parasitics/SS.spef CLUSTER_SPEF_fast=$(CLUSTER6_SIGNOFF)/parasitics/FF.spef
CLUSTER6_SCAN := SCAN_ENGINE_NETLIST=$(CLUSTER6_ENGINE_SIGNOFF)/layout/final.v \
  SCAN_CLUSTER_NETLIST=$(CLUSTER6_SIGNOFF)/layout/final.v SCAN_ENGINE_LEF=$(CLUSTER6_ENGINE)/views/dpi_engine.lef
CLUSTER6_ROUTED := ROUTED_ENGINE=$(CLUSTER6_ENGINE) ROUTED_CLUSTER=$(CLUSTER6_LAYOUT) \
  ROUTED_CLUSTER_NETLIST=$(CLUSTER6_LAYOUT)/final.v ROUTED_ENGINE_START=$(CLUSTER6_ENGINE)/2_scan.def \
  ROUTED_OUTLINE='$(CLUSTER6_OUTLINE)' ROUTED_INPUTS=

.PHONY: cluster6-flat-timing cluster6-clock-skew cluster6-routed-check cluster6-latency-check cluster6-scan-shift \
  cluster6-scan-paths cluster6-reset-x cluster6-internal-checks cluster6-mutant-probe
cluster6-flat-timing:
	@$(CLUSTER6_MAKE) flat-timing $(CLUSTER6_TOP_ARGS) $(CLUSTER6_EXPORTS) FLAT_DIR=$(CLUSTER6_FLAT)

cluster6-clock-skew:
	@$(CLUSTER6_MAKE) clock-skew $(CLUSTER6_TOP_ARGS) $(CLUSTER6_EXPORTS) FLAT_DIR=$(CLUSTER6_FLAT)

cluster6-routed-check: $(call cluster6_inputs,eco-engine-gds eco-views dpi_cluster6-gds)
	@$(CLUSTER6_MAKE) routed-check $(CLUSTER6_TOP_ARGS) $(CLUSTER6_ROUTED)

# The engine's latency is read from its routed netlist
cluster6-latency-check: $(call cluster6_inputs,eco-engine-gds)
	@$(CLUSTER6_MAKE) latency-check $(CLUSTER6_TOP_ARGS) LATENCY_ENGINE=$(CLUSTER6_ENGINE)/final.v \
	  LATENCY_CLUSTER=$(CLUSTER6_LAYOUT)/synth/synth.v

# The cluster level alone: it shifts every engine chain through the engine netlist too
cluster6-scan-shift: $(call cluster6_inputs,eco-rtl eco-views)
	@$(CLUSTER6_MAKE) scan-shift-cluster $(CLUSTER6_TOP_ARGS) $(CLUSTER6_SCAN) RTL_DIR=$(CLUSTER6_RTL) \
	  CHECKS_DIR=$(CLUSTER6_CHECKS)

cluster6-scan-paths:
	@$(CLUSTER6_MAKE) scan-paths $(CLUSTER6_TOP_ARGS) SCAN_PATHS_ENGINE=$(CLUSTER6_ENGINE_SIGNOFF)/layout/final.v \
	  SCAN_PATHS_CLUSTER=$(CLUSTER6_SIGNOFF)/layout/final.v

cluster6-reset-x: $(call cluster6_inputs,eco-rtl)
	@$(CLUSTER6_MAKE) reset-x-cluster $(CLUSTER6_TOP_ARGS) RTL_DIR=$(CLUSTER6_RTL) CHECKS_DIR=$(CLUSTER6_CHECKS)

# The engine's own checks, on the patched RTL that every slot holds
cluster6-internal-checks: $(call cluster6_inputs,eco-rtl)
	@$(CLUSTER6_MAKE) internal-checks RTL_DIR=$(CLUSTER6_RTL) CHECKS_DIR=$(CLUSTER6_CHECKS)

# The derivative's own cluster bench, tb/dpi_cluster6_tb.sv, in its ECO copy
cluster6-mutant-probe: $(call cluster6_inputs,eco-rtl eco-tb)
	@$(CLUSTER6_MAKE) mutant-probe $(CLUSTER6_TOP_ARGS) RTL_DIR=$(CLUSTER6_RTL) PROBE_TB=$(CLUSTER6_TB) \
	  CHECKS_DIR=$(CLUSTER6_CHECKS)

# Failing cases
# Release 1.1's bad inputs serve where the rule is the same, and the derivative's own rules have bad inputs of their
# own: the idle lanes, the aspect ratio and outline, and 40 chains. Every case passes only when its check fails with
# the fault that it names.
.PHONY: cluster6-flat-timing-case cluster6-clock-skew-case cluster6-routed-check-case cluster6-latency-check-case \
  cluster6-scan-shift-case cluster6-scan-paths-case cluster6-reset-x-case cluster6-internal-checks-case \
  cluster6-mutant-probe-case
cluster6-%-case: CASE_LOGS = $(CLUSTER6_CASES)

# Idle lanes: the derivative's own SS session of the functional mode with one line of the slot edge removed. West-edge
# lane 1 of slot 1 carries a link in the eight-engine plan only.
CLUSTER6_SESSION := $(CLUSTER6_CASES)/flat/timing_func_slow.txt
untied_lane_fault := dlane_in_valid of slot 1, west-edge lane 1, is an idle lane's input but 1 of its bits are not
read_lane_fault := dlane_in_credit of slot 1, west-edge lane 1, is an idle lane's output but 1 of its bits are not

# $(call idle_lane_case,NAME,LINE,MESSAGE): the session's table without LINE must fail with MESSAGE
idle_lane_case = grep -v '$(2)' $(CLUSTER6_SESSION) > $(CLUSTER6_CASES)/$(1).txt; \
  if cmp -s $(CLUSTER6_SESSION) $(CLUSTER6_CASES)/$(1).txt; then \
    echo "FAIL $(1): the session has no line '$(2)'"; exit 1; \
  fi; \
  $(call expect_failure,$(1),python3 checks/flat_timing.py --slots 6 --top dpi_cluster6 $(CLUSTER6_CASES)/$(1).txt,$(3))

cluster6-flat-timing-case:
	@$(CLUSTER6_MAKE) flat-timing-case $(CLUSTER6_TOP_ARGS) $(CLUSTER6_EXPORTS) FLAT_DIR=$(CLUSTER6_FLAT)
	@$(CLUSTER6_MAKE) $(CLUSTER6_SESSION) $(CLUSTER6_TOP_ARGS) $(CLUSTER6_EXPORTS) FLAT_DIR=$(CLUSTER6_CASES)/flat
	@$(call idle_lane_case,untied_lane,^boundary u_engine\[1\]/dlane_in_valid\[1\] input tied ,$(untied_lane_fault))
	@$(call idle_lane_case,read_lane,^boundary u_engine\[1\]/dlane_in_credit\[1\] output unloaded ,$(read_lane_fault))

cluster6-clock-skew-case:
	@$(CLUSTER6_MAKE) clock-skew-case $(CLUSTER6_TOP_ARGS) $(CLUSTER6_EXPORTS) FLAT_DIR=$(CLUSTER6_FLAT)

# Aspect ratio and outline: the derivative's layout on the eight-engine cluster's die of 740.88 x 321.84 um, 2.30:1,
# which release 1.1's range takes and the derivative's does not
CLUSTER6_WIDE := $(CLUSTER6_CASES)/wide
aspect_fault := FAIL  cluster aspect ratio: 740.880 x 321.840 um, 2.30 (range 1.7 to 1.78)
outline_fault := FAIL  cluster outline: 740.880 x 321.840 um (expected 560.304 x 321.84)

cluster6-routed-check-case: $(call cluster6_inputs,eco-engine-gds eco-views dpi_cluster6-gds)
	@mkdir -p $(CLUSTER6_WIDE)
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 740880 321840 ) ;/' $(CLUSTER6_LAYOUT)/final.def > $(CLUSTER6_WIDE)/final.def
	@! cmp -s $(CLUSTER6_LAYOUT)/final.def $(CLUSTER6_WIDE)/final.def
	@$(call expect_failure,routed_wide,$(CLUSTER6_MAKE) routed-check $(CLUSTER6_TOP_ARGS) $(CLUSTER6_ROUTED) \
	  ROUTED_CLUSTER=$(CLUSTER6_WIDE) ROUTED_CLUSTER_NETLIST=$(CLUSTER6_LAYOUT)/final.v,$(aspect_fault))
	@grep -qF "$(outline_fault)" $(CASE_LOGS)/routed_wide.log || \
	  { echo "routed_wide: failed without '$(outline_fault)'"; exit 1; }
	@$(call expect_failure,floorplan_bad,$(CLUSTER6_MAKE) floorplan-check-case,FAIL floorplan: )

cluster6-latency-check-case:
	@$(call expect_failure,latency_long,$(CLUSTER6_MAKE) latency-check-case,FAIL latency over the limit)

# 40 chains: the derivative's netlist with its scan ports one chain narrower
chain_count_fault := 39 chains in dpi_cluster6, 40 expected

cluster6-scan-shift-case: $(call cluster6_inputs,eco-rtl eco-views)
	@$(call expect_failure,scan_enable_tied,$(CLUSTER6_MAKE) scan-shift-case $(CLUSTER6_TOP_ARGS) $(CLUSTER6_SCAN) \
	  RTL_DIR=$(CLUSTER6_RTL) CHECKS_DIR=$(CLUSTER6_CASES)/checks,FAIL scan shift dpi_cluster6: )
	@mkdir -p $(CLUSTER6_CASES)
	@sed 's/^ input \[39:0\] scan_in;$$/ input [38:0] scan_in;/' $(CLUSTER6_SIGNOFF)/layout/final.v \
	  > $(CLUSTER6_CASES)/narrow_scan.v
	@! cmp -s $(CLUSTER6_SIGNOFF)/layout/final.v $(CLUSTER6_CASES)/narrow_scan.v
	@$(call expect_failure,scan_39_chains,$(CLUSTER6_MAKE) scan-shift-cluster $(CLUSTER6_TOP_ARGS) $(CLUSTER6_SCAN) \
	  SCAN_CLUSTER_NETLIST=$(CLUSTER6_CASES)/narrow_scan.v RTL_DIR=$(CLUSTER6_RTL) \
	  CHECKS_DIR=$(CLUSTER6_CASES)/checks,$(chain_count_fault))

cluster6-scan-paths-case:
	@$(CLUSTER6_MAKE) scan-paths-case

cluster6-reset-x-case: $(call cluster6_inputs,eco-rtl)
	@$(call expect_failure,reset_x,$(CLUSTER6_MAKE) reset-x-case $(CLUSTER6_TOP_ARGS) RTL_DIR=$(CLUSTER6_RTL) \
	  CHECKS_DIR=$(CLUSTER6_CASES)/checks,FAIL reset-x dpi_cluster6: )

cluster6-internal-checks-case: $(call cluster6_inputs,eco-rtl)
	@for case in parity cl-code match; do \
	  $(call expect_failure,internal_$$case,$(CLUSTER6_MAKE) internal-checks-$$case-case RTL_DIR=$(CLUSTER6_RTL) \
	    CHECKS_DIR=$(CLUSTER6_CASES)/checks,FAIL internal checks dpi_engine: ) || exit 1; \
	done

# Both cluster mutant survivors, around the derivative's own bench
cluster6-mutant-probe-case: $(call cluster6_inputs,eco-rtl eco-tb)
	@$(call expect_failure,probe_survivors,$(CLUSTER6_MAKE) mutant-probe-case $(CLUSTER6_TOP_ARGS) \
	  RTL_DIR=$(CLUSTER6_RTL) PROBE_TB=$(CLUSTER6_TB) CHECKS_DIR=$(CLUSTER6_CASES)/checks,internal assertions on the decoders)
	@$(call probe_caught,$(CLUSTER6_CASES)/checks/probe_case)

# make signoff runs these after the derivative's sign-off run, whose exports they read
CLUSTER6_SIGNOFF_STEPS := cluster6-flat-timing cluster6-clock-skew cluster6-routed-check cluster6-latency-check \
  cluster6-scan-shift cluster6-scan-paths cluster6-reset-x cluster6-internal-checks cluster6-mutant-probe
