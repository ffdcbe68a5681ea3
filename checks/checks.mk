# Own checks of the floorplan, scan and latency targets, included by the Makefile after tools/tools.mk

# Cluster top under check and its engine slots, whose layout settings are flow/$(CLUSTER_TOP).tcl. The six-engine
# top's checks (checks/cluster6.mk) set both.
CLUSTER_TOP ?= dpi_cluster
CLUSTER_ENGINES ?= 8

.PHONY: floorplan-check floorplan-check-case latency-check latency-check-case
floorplan-check: dpi_engine-timing dpi_engine-views dpi_cluster-stitch
	python3 checks/floorplan.py --engine-start $(BUILD)/dpi_engine/2_scan.def \
	  --engine-def $(BUILD)/dpi_engine/5_stitch.def --engine-netlist $(BUILD)/dpi_engine/5_stitch.v \
	  --engine-settings flow/dpi_engine.tcl --cluster-def $(BUILD)/dpi_cluster/5_stitch.def \
	  --cluster-netlist $(BUILD)/dpi_cluster/5_stitch.v --cluster-settings flow/dpi_cluster.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/dpi_engine/views/dpi_engine.lef)

# The same targets on the routed levels: wiring layers, SLVT share and chains of the final netlists
# Another layout of both levels can be given as ROUTED_ENGINE and ROUTED_CLUSTER (folders), with the targets that
# build it as ROUTED_INPUTS.
ROUTED_ENGINE ?= $(BUILD)/dpi_engine
ROUTED_CLUSTER ?= $(BUILD)/dpi_cluster
ROUTED_CLUSTER_NETLIST ?= $(ROUTED_CLUSTER)/final.v
ROUTED_INPUTS ?= dpi_engine-gds dpi_cluster-gds
ROUTED_ENGINE_START ?= $(BUILD)/dpi_engine/2_scan.def
# Die of the cluster in um, checked when given
ROUTED_OUTLINE ?=

.PHONY: routed-check
routed-check: $(ROUTED_INPUTS)
	python3 checks/floorplan.py --engine-start $(ROUTED_ENGINE_START) \
	  --engine-def $(ROUTED_ENGINE)/final.def --engine-netlist $(ROUTED_ENGINE)/final.v \
	  --engine-settings flow/dpi_engine.tcl --cluster-def $(ROUTED_CLUSTER)/final.def \
	  --cluster-netlist $(ROUTED_CLUSTER_NETLIST) --cluster-settings flow/$(CLUSTER_TOP).tcl \
	  --engines $(CLUSTER_ENGINES) $(if $(ROUTED_OUTLINE),--outline $(ROUTED_OUTLINE)) \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(ROUTED_ENGINE)/views/dpi_engine.lef)

floorplan-check-case:
	python3 checks/floorplan.py --engine-start tests/cases/checks/floorplan/engine.def \
	  --engine-def tests/cases/checks/floorplan/engine.def --engine-netlist tests/cases/checks/floorplan/engine.v \
	  --engine-settings tests/cases/checks/floorplan/engine.tcl --cluster-def tests/cases/checks/floorplan/cluster.def \
	  --cluster-netlist tests/cases/checks/floorplan/cluster.v --cluster-settings tests/cases/checks/floorplan/cluster.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) tests/cases/checks/floorplan/dpi_engine.lef)

LATENCY_ENGINE ?= $(BUILD)/dpi_engine/synth/synth.v
LATENCY_CLUSTER ?= $(BUILD)/dpi_cluster/synth/synth.v

latency-check: $(LATENCY_ENGINE) $(LATENCY_CLUSTER)
	python3 checks/latency.py --cluster $(LATENCY_CLUSTER) --engine $(LATENCY_ENGINE) --top $(CLUSTER_TOP) \
	  --engines $(CLUSTER_ENGINES) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS))

latency-check-case:
	python3 checks/latency.py --engines 1 --cluster tests/cases/latency/cluster_long.v \
	  --engine tests/cases/latency/engine_long.v $(addprefix --lef ,$(CELL_LEFS))

# Every scan_in path ends at a scan input that scan_en selects, which the two-cycle bound on scan_in in the cluster's
# func SDC rests on. Routed netlists can be given as SCAN_PATHS_ENGINE and SCAN_PATHS_CLUSTER.
SCAN_PATHS_ENGINE ?= $(BUILD)/dpi_engine/5_stitch.v
SCAN_PATHS_CLUSTER ?= $(BUILD)/dpi_cluster/5_stitch.v
SCAN_PATHS_CASE := tests/cases/checks/scan_paths
scan_paths = python3 checks/scan_paths.py --engine $(1) --cluster $(2) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
  $(addprefix --liberty ,$(SS_LIBS)) $(3)

.PHONY: scan-paths scan-paths-case
scan-paths:
	@$(call scan_paths,$(SCAN_PATHS_ENGINE),$(SCAN_PATHS_CLUSTER),--top $(CLUSTER_TOP))

# The bad case must fail with exactly the faults listed beside it
scan-paths-case:
	@report=$$($(call scan_paths,$(SCAN_PATHS_CASE)/engine.v,$(SCAN_PATHS_CASE)/cluster.v)); status=$$?; \
	  echo "$$report"; \
	  if [ $$status -eq 0 ]; then echo "FAIL the bad case passed the scan_in path check"; exit 1; fi; \
	  echo "$$report" | grep '^fault: ' | LC_ALL=C sort | diff - $(SCAN_PATHS_CASE)/faults.txt && \
	  echo "PASS the scan_in path check failed on the bad case with the listed faults"


# Ring port budgets of the clusters, read from the effective SDC of their sign-off runs' timing sessions. The locked
# limits list the ring entries after "*", and the sign-off command binds only the first entry that matches a port, so
# its sdc check holds the ring ports to the functional "*" budget alone.
RING_BUDGETS := --budget 'ring_in_*:input:1.8' --budget 'ring_out_*:output:1.8'
RING_BUDGET_RUNS ?= $(SIGNOFF_OUT)/dpi_cluster_eco $(SIGNOFF_OUT)/dpi_cluster6
RING_BUDGET_CASE := tests/cases/checks/port_budgets

.PHONY: ring-budgets ring-budgets-case
ring-budgets:
	@for run in $(RING_BUDGET_RUNS); do for corner in SS FF; do \
	  echo "$$run func $$corner"; \
	  python3 checks/port_budgets.py $$run/timing/func/$$corner/effective.sdc $(RING_BUDGETS) || exit 1; \
	done; done

ring-budgets-case:
	@$(call expect_failure,ring_short,python3 checks/port_budgets.py $(RING_BUDGET_CASE)/ring_short.sdc \
	  $(RING_BUDGETS),ring_in_* input -max under 1.800 ns on 1 of 17 ports)
	@$(call expect_failure,ring_unread,python3 checks/port_budgets.py $(RING_BUDGET_CASE)/ring_unread.sdc \
	  $(RING_BUDGETS),ring_unread.sdc:6 unread)
