# Flat timing and clock balance of the cluster, included by the Makefile after tools/tools.mk

FLAT_DIR ?= $(BUILD)/flat
SIGNOFF_OUT ?= $(BUILD)/signoff
ENGINE_NETLIST ?= $(SIGNOFF_OUT)/dpi_engine/layout/final.v
CLUSTER_NETLIST ?= $(SIGNOFF_OUT)/dpi_cluster/layout/final.v
ENGINE_SPEF_slow ?= $(SIGNOFF_OUT)/dpi_engine/parasitics/SS.spef
ENGINE_SPEF_fast ?= $(SIGNOFF_OUT)/dpi_engine/parasitics/FF.spef
CLUSTER_SPEF_slow ?= $(SIGNOFF_OUT)/dpi_cluster/parasitics/SS.spef
CLUSTER_SPEF_fast ?= $(SIGNOFF_OUT)/dpi_cluster/parasitics/FF.spef

FLAT_TIMING_TABLES := $(foreach run,func_slow func_fast shift_slow shift_fast,$(FLAT_DIR)/timing_$(run).txt)
CLOCK_SKEW_TABLES := $(FLAT_DIR)/skew_slow.txt $(FLAT_DIR)/skew_fast.txt
BUS_PLAN := $(FLAT_DIR)/bus_plan.txt

# Commit of the constraints, named in every table
FLAT_SOURCE := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- constraints flow 2>/dev/null || echo +changes)

# $(call flat_session,SCRIPT,MODE,CORNER,TABLE)
flat_session = @mkdir -p $(FLAT_DIR)/logs $(FLAT_DIR)/reports && echo "flat $(basename $(1)): $(2) at $(3)" && \
  FLAT_TABLE=$(4) FLAT_REPORT=$(FLAT_DIR)/reports/$(basename $(notdir $(4))).rpt FLAT_SOURCE=$(FLAT_SOURCE) \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=$(CLUSTER_TOP) SDC=$(ROOT)/constraints/dpi_cluster.$(2).sdc \
  FLAT_SDC=$(ROOT)/constraints/dpi_cluster.flat.sdc \
  ENGINE_NETLIST=$(ENGINE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
  ENGINE_SPEF=$(ENGINE_SPEF_$(3)) CLUSTER_SPEF=$(CLUSTER_SPEF_$(3)) \
  $(call layout,$(ROOT)/flow/$(1),$(FLAT_DIR)/logs/$(basename $(notdir $(4))).log)

# Every session runs again, since its inputs come from outside this Makefile
$(FLAT_DIR)/timing_%.txt: FORCE
	@rm -f $@
	$(call flat_session,flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

$(FLAT_DIR)/skew_%.txt: FORCE
	@rm -f $@
	$(call flat_session,clock_skew.tcl,func,$*,$@)

.PHONY: flat-timing clock-skew flat-timing-case clock-skew-case
flat-timing: $(FLAT_TIMING_TABLES)
	python3 checks/flat_timing.py $^ --slots $(CLUSTER_ENGINES) --top $(CLUSTER_TOP) --bus-plan $(BUS_PLAN)

clock-skew: $(CLOCK_SKEW_TABLES)
	python3 checks/clock_skew.py $^ --slots $(CLUSTER_ENGINES)

# Failing cases
# $(call expect_failure,NAME,COMMAND,MESSAGE): COMMAND must exit non-zero and print MESSAGE, its output kept in
# CASE_LOGS
CASE_LOGS = $(FLAT_DIR)/cases
expect_failure = mkdir -p $(CASE_LOGS) && \
  if ( $(2) ) > $(CASE_LOGS)/$(1).log 2>&1; then \
    cat $(CASE_LOGS)/$(1).log; echo "$(1): passed, but must fail"; exit 1; \
  elif ! grep -qF -- "$(3)" $(CASE_LOGS)/$(1).log; then \
    cat $(CASE_LOGS)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; \
  else \
    echo "$(1): failed as it must ($(3))"; \
  fi

# Each bad table names the fault that it must raise in a line '# expect: MESSAGE'
# $(call table_cases,SCRIPT,FOLDER)
table_cases = for table in $(2)/bad_*.txt; do \
    name=$$(basename $$table .txt); message=$$(sed -n 's/^\# expect: //p' $$table); \
    $(call expect_failure,$$name,python3 $(1) $$table,$$message) || exit 1; \
  done

FLAT_CASES := tests/cases/checks/flat_timing
SKEW_CASES := tests/cases/checks/clock_skew
FLAT_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLAT_DIR=$(FLAT_DIR)/cases

# A bad flat table is the passing one with a patch applied, and the patch names its fault in '# expect: MESSAGE'.
# A patch that no longer applies fails the case, since patch's own message is not the fault.
flat_table_cases = mkdir -p $(FLAT_DIR)/cases && cp $(FLAT_CASES)/good_func_slow.rpt $(FLAT_DIR)/cases/ && \
  for change in $(FLAT_CASES)/bad_*.diff; do \
    name=$$(basename $$change .diff); message=$$(sed -n 's/^\# expect: //p' $$change); \
    $(call expect_failure,$$name,patch -s -r - -o $(FLAT_DIR)/cases/$$name.txt $(FLAT_CASES)/good_func_slow.txt $$change && \
      python3 checks/flat_timing.py $(FLAT_DIR)/cases/$$name.txt,$$message) || exit 1; \
  done

# The cluster netlist with slot 2's link credit moved to a net of its own, an open at the slot's edge
comma := ,
cut_credit = mkdir -p $(FLAT_DIR)/cases && sed '/dpi_engine \\u_engine\[2\]/,/;/ s/\.dl_credit([^)]*)/.dl_credit(cut_credit)/' \
  $(CLUSTER_NETLIST) > $(FLAT_DIR)/cases/cut_credit.v
cut_credit_fault := open at slot boundary$(comma) output u_engine[2]/dl_credit is read by nothing outside its slot

flat-timing-case:
	python3 checks/flat_timing.py $(FLAT_CASES)/good_func_slow.txt
	@$(flat_table_cases)
	@$(call expect_failure,flat_timing_missing_table,python3 checks/flat_timing.py $(FLAT_CASES)/absent.txt,no table)
	@$(call expect_failure,flat_timing_missing_spef,$(FLAT_MAKE) $(FLAT_DIR)/cases/timing_func_slow.txt \
	  ENGINE_SPEF_slow=$(FLAT_CASES)/absent.spef,missing input ENGINE_SPEF)
	@$(call expect_failure,flat_timing_one_net_spef,$(FLAT_MAKE) $(FLAT_DIR)/cases/timing_func_slow.txt \
	  CLUSTER_SPEF_slow=$(FLAT_CASES)/cluster_one_net.spef && \
	  python3 checks/flat_timing.py $(FLAT_DIR)/cases/timing_func_slow.txt --slots $(CLUSTER_ENGINES),unannotated)
	@$(call expect_failure,flat_timing_cut_credit,$(cut_credit) && $(FLAT_MAKE) $(FLAT_DIR)/cases/timing_func_slow.txt \
	  CLUSTER_NETLIST=$(FLAT_DIR)/cases/cut_credit.v && \
	  python3 checks/flat_timing.py $(FLAT_DIR)/cases/timing_func_slow.txt --slots $(CLUSTER_ENGINES),$(cut_credit_fault))

# The passing table is a real SS session of the functional mode, with its report cut to group headers and slacks
.PHONY: flat-timing-good-case
flat-timing-good-case: $(FLAT_DIR)/timing_func_slow.txt
	sed -e '1i # Written by make flat-timing-good-case from the session below, report cut to its slack lines' \
	  -e 's|^report .*|report good_func_slow.rpt|' -e 's| $(ROOT)/| |g' $< > $(FLAT_CASES)/good_func_slow.txt
	grep -E '^#|slack \((MET|VIOLATED)\)' $(FLAT_DIR)/reports/timing_func_slow.rpt > $(FLAT_CASES)/good_func_slow.rpt

# The bus plan's link tables are written from the long-bus table, and their script stops on a table that does not
# give every link segment of the lane plan with its functional slack
BUS_CASES := tests/cases/checks/bus_tables

.PHONY: bus-tables-case
bus-tables-case:
	python3 doc/layout_tables.py bus --plan-only --bus-plan $(BUS_CASES)/good_bus_plan.txt
	@mkdir -p $(FLAT_DIR)/cases && for change in $(BUS_CASES)/bad_*.diff; do \
	  name=$$(basename $$change .diff); message=$$(sed -n 's/^\# expect: //p' $$change); \
	  $(call expect_failure,$$name,patch -s -r - -o $(FLAT_DIR)/cases/$$name.txt $(BUS_CASES)/good_bus_plan.txt $$change && \
	    python3 doc/layout_tables.py bus --plan-only --bus-plan $(FLAT_DIR)/cases/$$name.txt,$$message) || exit 1; \
	done
	@$(call expect_failure,bus_tables_missing_table,python3 doc/layout_tables.py bus --plan-only \
	  --bus-plan $(BUS_CASES)/absent.txt,no $(BUS_CASES)/absent.txt)

clock-skew-case:
	python3 checks/clock_skew.py $(SKEW_CASES)/good_*.txt
	@$(call table_cases,checks/clock_skew.py,$(SKEW_CASES))
	@$(call expect_failure,clock_skew_missing_table,python3 checks/clock_skew.py $(SKEW_CASES)/absent.txt,no table)
	@$(call expect_failure,clock_skew_missing_netlist,$(FLAT_MAKE) $(FLAT_DIR)/cases/skew_slow.txt \
	  CLUSTER_NETLIST=$(SKEW_CASES)/absent.v,missing input CLUSTER_NETLIST)
