# Own checks of the floorplan, scan and latency targets, included by the Makefile after tools/tools.mk

.PHONY: floorplan-check floorplan-check-case latency-check latency-check-case
floorplan-check: dpi_engine-timing dpi_engine-views dpi_cluster-stitch
	python3 checks/floorplan.py --engine-start $(BUILD)/dpi_engine/2_scan.def \
	  --engine-def $(BUILD)/dpi_engine/5_stitch.def --engine-netlist $(BUILD)/dpi_engine/5_stitch.v \
	  --engine-settings flow/dpi_engine.tcl --cluster-def $(BUILD)/dpi_cluster/5_stitch.def \
	  --cluster-netlist $(BUILD)/dpi_cluster/5_stitch.v --cluster-settings flow/dpi_cluster.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/dpi_engine/views/dpi_engine.lef)

# The same targets on the routed levels: wiring layers, SLVT share and chains of the final netlists
.PHONY: routed-check
routed-check: dpi_engine-gds dpi_cluster-gds
	python3 checks/floorplan.py --engine-start $(BUILD)/dpi_engine/2_scan.def \
	  --engine-def $(BUILD)/dpi_engine/final.def --engine-netlist $(BUILD)/dpi_engine/final.v \
	  --engine-settings flow/dpi_engine.tcl --cluster-def $(BUILD)/dpi_cluster/final.def \
	  --cluster-netlist $(BUILD)/dpi_cluster/final.v --cluster-settings flow/dpi_cluster.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/dpi_engine/views/dpi_engine.lef)

floorplan-check-case:
	python3 checks/floorplan.py --engine-start tests/cases/checks/floorplan/engine.def \
	  --engine-def tests/cases/checks/floorplan/engine.def --engine-netlist tests/cases/checks/floorplan/engine.v \
	  --engine-settings tests/cases/checks/floorplan/engine.tcl --cluster-def tests/cases/checks/floorplan/cluster.def \
	  --cluster-netlist tests/cases/checks/floorplan/cluster.v --cluster-settings tests/cases/checks/floorplan/cluster.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) tests/cases/checks/floorplan/dpi_engine.lef)

latency-check: dpi_engine-synth dpi_cluster-synth
	python3 checks/latency.py --cluster $(BUILD)/dpi_cluster/synth/synth.v --engine $(BUILD)/dpi_engine/synth/synth.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS))

latency-check-case:
	python3 checks/latency.py --engines 1 --cluster tests/cases/latency/cluster_long.v \
	  --engine tests/cases/latency/engine_long.v $(addprefix --lef ,$(CELL_LEFS))

# Every scan_in path ends at a scan input that scan_en selects, which the two-cycle bound on scan_in in the cluster's
# func SDC rests on. Routed netlists can be given as SCAN_PATHS_ENGINE and SCAN_PATHS_CLUSTER.
SCAN_PATHS_ENGINE ?= $(BUILD)/dpi_engine/5_stitch.v
SCAN_PATHS_CLUSTER ?= $(BUILD)/dpi_cluster/5_stitch.v
SCAN_PATHS_CASE := tests/cases/checks/scan_paths
scan_paths = python3 checks/scan_paths.py --engine $(1) --cluster $(2) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
  $(addprefix --liberty ,$(SS_LIBS))

.PHONY: scan-paths scan-paths-case
scan-paths:
	@$(call scan_paths,$(SCAN_PATHS_ENGINE),$(SCAN_PATHS_CLUSTER))

# The bad case must fail with exactly the faults listed beside it
scan-paths-case:
	@report=$$($(call scan_paths,$(SCAN_PATHS_CASE)/engine.v,$(SCAN_PATHS_CASE)/cluster.v)); status=$$?; \
	  echo "$$report"; \
	  if [ $$status -eq 0 ]; then echo "FAIL the bad case passed the scan_in path check"; exit 1; fi; \
	  echo "$$report" | grep '^fault: ' | LC_ALL=C sort | diff - $(SCAN_PATHS_CASE)/faults.txt && \
	  echo "PASS the scan_in path check failed on the bad case with the listed faults"

# The cluster's DRC markers of the rules that the SRAM black boxes explain must all lie inside an SRAM of a slot. The
# sign-off command leaves a black box out of the deck at its own level, but not inside a hardened block one level up.
DRC_BLACKBOX_RULES := M4.W.3
DRC_BLACKBOX_CASE := tests/cases/checks/drc_blackbox
drc_blackbox = python3 checks/drc_blackbox.py --report $(1)/report.json --violations $(1)/drc/violations.txt \
  --cluster-def $(2) --engine-def $(3) $(addprefix --lef ,$(SRAM_LEFS)) $(addprefix --rule ,$(DRC_BLACKBOX_RULES))

.PHONY: drc-blackbox drc-blackbox-case
drc-blackbox:
	@$(call drc_blackbox,$(BUILD)/signoff/dpi_cluster,$(BUILD)/dpi_cluster/final.def,$(BUILD)/dpi_engine/final.def)

# The bad case holds one marker between the slots, which must fail the check
drc-blackbox-case:
	@if $(call drc_blackbox,$(DRC_BLACKBOX_CASE),$(DRC_BLACKBOX_CASE)/cluster.def,$(DRC_BLACKBOX_CASE)/engine.def) \
	  > $(CHECKS_DIR)/drc_blackbox_case.log 2>&1; then \
	  cat $(CHECKS_DIR)/drc_blackbox_case.log; echo "FAIL the bad case passed the black-box check"; exit 1; fi; \
	  grep -q "marker at (120.000, 160.048) lies outside every SRAM" $(CHECKS_DIR)/drc_blackbox_case.log && \
	  echo "PASS the black-box check failed on the bad case's marker between the slots"
