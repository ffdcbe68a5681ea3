# Own checks of the floorplan, scan and latency targets, included by the Makefile after tools/tools.mk

.PHONY: floorplan-check floorplan-check-case latency-check latency-check-case
floorplan-check: dpi_engine-timing dpi_engine-views
	python3 checks/floorplan.py --engine-start $(BUILD)/dpi_engine/2_scan.def \
	  --engine-def $(BUILD)/dpi_engine/5_stitch.def --engine-netlist $(BUILD)/dpi_engine/5_stitch.v \
	  --engine-settings flow/dpi_engine.tcl --cluster-def $(BUILD)/dpi_cluster/5_stitch.def \
	  --cluster-netlist $(BUILD)/dpi_cluster/5_stitch.v --cluster-settings flow/dpi_cluster.tcl \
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
