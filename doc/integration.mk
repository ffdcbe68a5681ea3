# Generated tables of the integration notes and the bus plan, included by the Makefile after checks/flat.mk

# Every table comes from one build: its layouts, the sign-off runs of both levels on them and the flat run on the
# sign-off runs' netlists and parasitics. The documents cite the runs by name, so the names are given on the command
# line, for example
#   make integration-tables ENGINE_LAYOUT_RUN=engine-8 CLUSTER_LAYOUT_RUN=cluster-7 ENGINE_SIGNOFF_RUN=so-engine-r4 \
#     CLUSTER_SIGNOFF_RUN=so-cluster-r4 FLAT_RUN=flat-r4
INTEGRATION_CLUSTER ?= dpi_cluster
INTEGRATION_BUILD ?= $(BUILD)
INTEGRATION_SIGNOFF ?= $(INTEGRATION_BUILD)/signoff
ENGINE_SIGNOFF_DIR ?= $(INTEGRATION_SIGNOFF)/$(or $(INTEGRATION_ENGINE_SIGNOFF_$(INTEGRATION_CLUSTER)),dpi_engine)
CLUSTER_SIGNOFF_DIR ?= $(INTEGRATION_SIGNOFF)/$(INTEGRATION_CLUSTER)
INTEGRATION_FLAT ?= $(INTEGRATION_BUILD)/$(or $(INTEGRATION_FLAT_$(INTEGRATION_CLUSTER)),flat)
INTEGRATION_ENGINE_BUILD ?= $(or $(INTEGRATION_ENGINE_BUILD_$(INTEGRATION_CLUSTER)),$(INTEGRATION_BUILD))

# The scan stitching logs give the chains. The patched build holds no cluster stitching, since the cluster keeps
# release 1.1's layout: there the stitching of release 1.1's build is read, and the routed floorplan check's output
# on the patched layout gives the engine chains' lengths, for example
#   make integration-tables INTEGRATION_BUILD=$(BUILD)/eco INTEGRATION_STITCH_BUILD=$(BUILD) \
#     INTEGRATION_CHAIN_REPORT=$(BUILD)/signoff/steps/eco-routed-check.log ...
INTEGRATION_STITCH_BUILD ?= $(INTEGRATION_BUILD)
INTEGRATION_CHAIN_REPORT ?= $(INTEGRATION_CHAIN_REPORT_$(INTEGRATION_CLUSTER))
INTEGRATION_BLOCKS := $(BUILD)/integration
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_RUNS := ENGINE_LAYOUT_RUN CLUSTER_LAYOUT_RUN ENGINE_SIGNOFF_RUN CLUSTER_SIGNOFF_RUN FLAT_RUN RUN_COMMIT

# Each cluster's documents and the layout tables that they hold
INTEGRATION_DOCS_dpi_cluster := doc/integration.rst doc/bus_plan.rst
INTEGRATION_LAYOUT_TABLES_dpi_cluster := pins chains
INTEGRATION_DOCS := $(INTEGRATION_DOCS_dpi_cluster)

# The six-engine derivative (INTEGRATION_CLUSTER=dpi_cluster6) places the patched engine, whose layout, sign-off
# run and chain lengths are those of dpi_engine_eco, and keeps its own stitching for the top. It ties every unused lane at its
# slot, a rule of its own that its lane table checks.
INTEGRATION_DOCS_dpi_cluster6 := doc/integration_cluster6.rst doc/bus_plan_cluster6.rst
INTEGRATION_LAYOUT_TABLES_dpi_cluster6 := pins chains lanes
INTEGRATION_NOTES_dpi_cluster6 := Chamoli-DPI six-engine integration notes
INTEGRATION_ENGINE_BUILD_dpi_cluster6 = $(INTEGRATION_BUILD)/eco
INTEGRATION_ENGINE_SIGNOFF_dpi_cluster6 := dpi_engine_eco
INTEGRATION_CHAIN_REPORT_dpi_cluster6 = $(INTEGRATION_SIGNOFF)/steps/eco-routed-check.log
INTEGRATION_FLAT_dpi_cluster6 := cluster6/flat
INTEGRATION_HANDOFF_TARGET_dpi_cluster6 := handoff6-compare

# INTEGRATION_PARTIAL=1 writes what the inputs at hand give, for a build whose sign-off or flat run is not complete:
# the layout's tables always, the flat run's where its tables lie in INTEGRATION_FLAT and its runs are named, and of
# the sign-off figures those whose checks the named runs hold. Every other block of the documents stays as it stands,
# and the last line lists them.
INTEGRATION_PARTIAL ?=
INTEGRATION_LAYOUT_RUNS := ENGINE_LAYOUT_RUN CLUSTER_LAYOUT_RUN RUN_COMMIT
integration_flat = $(if $(INTEGRATION_PARTIAL),$(and $(FLAT_RUN),$(ENGINE_SIGNOFF_RUN),$(CLUSTER_SIGNOFF_RUN),\
  $(wildcard $(INTEGRATION_FLAT)/timing_func_slow.txt)),1)

# The views and their models are compared with flat timing only by make handoff-compare, so its output is optional.
# Without it the notes say that no comparison was run on this build.
HANDOFF_COMPARE ?=
HANDOFF_COMPARE_RUN ?=

# Further sign-off runs of the cluster on the same layout, as NAME=FOLDER, for a cluster whose checks were run in
# groups: each figure comes from the first run that holds its checks, CLUSTER_SIGNOFF_DIR's before these
CLUSTER_MORE_SIGNOFF ?=
handoff_figures = $(if $(HANDOFF_COMPARE),--handoff-compare $(HANDOFF_COMPARE) --handoff-run "$(HANDOFF_COMPARE_RUN)" \
  $(if $(INTEGRATION_HANDOFF_TARGET_$(INTEGRATION_CLUSTER)),--handoff-target $(INTEGRATION_HANDOFF_TARGET_$(INTEGRATION_CLUSTER))))

layout_tables = python3 doc/layout_tables.py $(1) --build $(INTEGRATION_BUILD) --cluster $(INTEGRATION_CLUSTER) \
  --engine-build $(INTEGRATION_ENGINE_BUILD) --engine-layout $(ENGINE_LAYOUT_RUN) --cluster-layout $(CLUSTER_LAYOUT_RUN) \
  $(if $(filter lanes,$(INTEGRATION_LAYOUT_TABLES_$(INTEGRATION_CLUSTER))),--lane-table) --blocks $(INTEGRATION_BLOCKS) \
  $(if $(INTEGRATION_NOTES_$(INTEGRATION_CLUSTER)),--notes "$(INTEGRATION_NOTES_$(INTEGRATION_CLUSTER))")

# The blocks are all written before any document is touched, so a fault in one leaves both documents as they were
.PHONY: integration-tables
integration-tables:
	@missing="$(strip $(foreach name,$(if $(INTEGRATION_PARTIAL),$(INTEGRATION_LAYOUT_RUNS),$(INTEGRATION_RUNS)),\
	  $(if $($(name)),,$(name))))"; \
	  if [ -n "$$missing" ]; then echo "integration-tables: name the runs: $$missing"; exit 1; fi
	@test -n "$(INTEGRATION_DOCS_$(INTEGRATION_CLUSTER))" || \
	  { echo "integration-tables: no documents of the cluster $(INTEGRATION_CLUSTER)"; exit 1; }
	@rm -rf $(INTEGRATION_BLOCKS)
	$(if $(integration_flat),python3 doc/timing_tables.py --cluster-signoff $(CLUSTER_SIGNOFF_DIR) \
	  --engine-signoff $(ENGINE_SIGNOFF_DIR) --flat $(INTEGRATION_FLAT) --build $(INTEGRATION_BUILD) \
	  --engine-build $(INTEGRATION_ENGINE_BUILD) --cluster $(INTEGRATION_CLUSTER) --cluster-run $(CLUSTER_SIGNOFF_RUN) \
	  --engine-run $(ENGINE_SIGNOFF_RUN) --flat-run $(FLAT_RUN) --commit $(RUN_COMMIT) \
	  --engine-layout $(ENGINE_LAYOUT_RUN) --cluster-layout $(CLUSTER_LAYOUT_RUN) $(handoff_figures) \
	  $(addprefix --cluster-more ,$(CLUSTER_MORE_SIGNOFF)) \
	  $(if $(INTEGRATION_PARTIAL),--partial) --blocks $(INTEGRATION_BLOCKS),\
	  @echo "integration-tables: no flat run in $(INTEGRATION_FLAT), or its runs are not named")
	$(call layout_tables,pins)
	$(call layout_tables,chains) --stitch-build $(INTEGRATION_STITCH_BUILD) \
	  $(if $(INTEGRATION_CHAIN_REPORT),--chain-report $(INTEGRATION_CHAIN_REPORT))
	$(foreach table,$(filter-out pins chains,$(INTEGRATION_LAYOUT_TABLES_$(INTEGRATION_CLUSTER))),\
	  $(call layout_tables,$(table)) &&) true
	$(if $(integration_flat),$(call layout_tables,bus) --bus-plan $(INTEGRATION_FLAT)/bus_plan.txt \
	  --runs "$(ENGINE_LAYOUT_RUN)$(comma) $(CLUSTER_LAYOUT_RUN)$(comma) $(FLAT_RUN) at $(RUN_COMMIT)" \
	  --flat-run $(FLAT_RUN),\
	  $(call layout_tables,stations))
	python3 doc/generated.py $(if $(INTEGRATION_PARTIAL),--keep-unwritten) $(INTEGRATION_BLOCKS) \
	  $(INTEGRATION_DOCS_$(INTEGRATION_CLUSTER))

# Failing cases: the clock and port tables from a sign-off run without its clock check, from one whose IR item
# cannot be read, from a run of the other cluster and from no run at all, a hand-off comparison that is not there,
# a flat run whose last column sends a path out of a slot from outside every lane while no lane is tied at its slot,
# and a document whose marked block was not written. The six-engine derivative adds the lane table, which must pass
# on a small layout that ties every unused lane at its slot and fail on one with the faults in lanes/faults.txt, and
# the slot numbering and engine count, which must fail on a layout with two slots swapped and on a long-bus table of
# the eight-engine cluster.
TIMING_CASES := tests/cases/checks/timing_tables
LANE_CASES := tests/cases/checks/lanes
lane_case = python3 doc/layout_tables.py $(1) --build $(LANE_CASES)/$(2) --cluster dpi_cluster6 --engine-build $(LANE_CASES) \
  --engine-layout engine --cluster-layout cluster $(3)
timing_tables = python3 doc/timing_tables.py --cluster-signoff $(TIMING_CASES)/$(1) --engine-signoff $(TIMING_CASES)/engine \
  --flat $(TIMING_CASES)/flat --cluster-run so-cluster --engine-run so-engine --flat-run flat --commit 0000000 \
  --engine-layout engine --cluster-layout cluster $(2)

.PHONY: integration-tables-case
integration-tables-case:
	@rm -rf $(FLAT_DIR)/cases/blocks
	$(call timing_tables,cluster,--blocks $(FLAT_DIR)/cases/blocks)
	@$(call expect_failure,timing_tables_no_clocks,$(call timing_tables,cluster_no_clocks),has no clocks check)
	@$(call expect_failure,timing_tables_missing_report,$(call timing_tables,absent),no $(TIMING_CASES)/absent/report.json)
	@$(call expect_failure,timing_tables_bad_ir,$(call timing_tables,cluster_bad_ir),cannot read ir item drop/VDD)
	@$(call expect_failure,timing_tables_other_cluster,$(call timing_tables,cluster,--cluster dpi_cluster6),\
	  is a run of dpi_cluster$(comma) not dpi_cluster6)
	@rm -rf $(FLAT_DIR)/cases/flat_lanes && cp -r $(TIMING_CASES)/flat $(FLAT_DIR)/cases/flat_lanes && \
	  sed -i 's|^\(slack slot3.out setup [^ ]*\) u_engine\[3\]/return_lane\[0\][^ ]*|\1 u_engine[3]/u_match_report.rl_valid|' \
	    $(FLAT_DIR)/cases/flat_lanes/timing_func_slow.txt
	@$(call expect_failure,timing_tables_untimed_lanes,$(call timing_tables,cluster) --flat $(FLAT_DIR)/cases/flat_lanes,\
	  starts neither in an unused return lane nor)
	@$(call expect_failure,timing_tables_missing_compare,$(call timing_tables,cluster,--handoff-compare \
	  $(TIMING_CASES)/absent.txt --handoff-run handoff),no $(TIMING_CASES)/absent.txt)
	@$(call expect_failure,chains_report_failed,python3 doc/layout_tables.py chains \
	  --chain-report $(TIMING_CASES)/routed_check_failed.txt,the routed floorplan check in $(TIMING_CASES)/routed_check_failed.txt did not pass)
	@$(call expect_failure,chains_report_empty,python3 doc/layout_tables.py chains \
	  --chain-report $(TIMING_CASES)/routed_check_no_chains.txt,holds no engine chain of the routed floorplan check)
	@$(call expect_failure,generated_missing_block,python3 doc/generated.py $(FLAT_DIR)/cases/blocks $(INTEGRATION_DOCS),no block pin-span was written)
	$(call lane_case,lanes,good)
	@$(call expect_failure,lanes_bad,$(call lane_case,lanes,bad),break the lane plan)
	@while read -r fault; do \
	  grep -q -F -- "$$fault" $(FLAT_DIR)/cases/lanes_bad.log || { echo "lanes_bad: did not report: $$fault"; exit 1; }; \
	done < $(LANE_CASES)/faults.txt
	@$(call expect_failure,lanes_swapped,$(call lane_case,lanes,swapped),where the slot numbering puts it)
	@$(call expect_failure,lanes_bus_count,$(call lane_case,bus,good,--bus-plan $(BUS_CASES)/good_bus_plan.txt),\
	  gives 6 engines$(comma) where 8 were read before)

# The passing inputs are real runs cut to the lines and checks that the tables read, with the flat run's inputs moved
# into the case folder
TIMING_CASE_LINES := ^(corner|mode|source|slots|annotation|unconstrained|reference|input|end|slack|segment)([[:space:]]|$$)
cut_report = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); json.dump({"top": report["top"], \
  "checks": {name: report["checks"][name] for name in sys.argv[3:]}}, open(sys.argv[2], "w"), indent=1)' $(1) $(2) $(3)

.PHONY: integration-tables-good-case
integration-tables-good-case:
	mkdir -p $(addprefix $(TIMING_CASES)/,flat engine cluster cluster_no_clocks cluster_bad_ir)
	for table in timing_func_slow timing_func_fast timing_shift_slow timing_shift_fast; do \
	  { echo "# Cut by make integration-tables-good-case from $$table.txt of a flat run, report left out"; \
	    echo "report cut"; grep -E '$(TIMING_CASE_LINES)' $(INTEGRATION_FLAT)/$$table.txt; } | \
	  sed -e 's| $(ENGINE_SIGNOFF_DIR)/| $(TIMING_CASES)/engine/|' -e 's| $(CLUSTER_SIGNOFF_DIR)/| $(TIMING_CASES)/cluster/|' \
	    -e 's| run [^ ]* name | run - name |' -e 's| /[^ ]*/constraints/| constraints/|g' \
	    > $(TIMING_CASES)/flat/$$table.txt; \
	done
	cp $(INTEGRATION_FLAT)/skew_slow.txt $(INTEGRATION_FLAT)/skew_fast.txt $(TIMING_CASES)/flat/
	sed 's| $(INTEGRATION_FLAT)/| |' $(INTEGRATION_FLAT)/bus_plan.txt > $(TIMING_CASES)/flat/bus_plan.txt
	$(call cut_report,$(ENGINE_SIGNOFF_DIR)/report.json,$(TIMING_CASES)/engine/report.json,clocks slack power ir drc)
	$(call cut_report,$(CLUSTER_SIGNOFF_DIR)/report.json,$(TIMING_CASES)/cluster/report.json,\
	  slack clocks constrained power ir drc)
	$(call cut_report,$(CLUSTER_SIGNOFF_DIR)/report.json,$(TIMING_CASES)/cluster_no_clocks/report.json,\
	  slack constrained power ir drc)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(text="1.47 percent at u_engine[4]") for item in report["checks"]["ir"]["items"] \
	   if item["name"] == "drop/VDD"]; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(TIMING_CASES)/cluster/report.json $(TIMING_CASES)/cluster_bad_ir/report.json
