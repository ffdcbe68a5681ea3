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

# $(call flat_session,SCRIPT,MODE,CORNER,TABLE)
flat_session = @mkdir -p $(FLAT_DIR)/logs && echo "flat $(basename $(1)): $(2) at $(3)" && \
  FLAT_TABLE=$(4) FLAT_MODE=$(2) FLAT_CORNER=$(3) SDC=$(ROOT)/constraints/dpi_cluster.$(2).sdc \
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
	python3 checks/flat_timing.py $^

clock-skew: $(CLOCK_SKEW_TABLES)
	python3 checks/clock_skew.py $^

# Failing cases
# $(call expect_failure,NAME,COMMAND,MESSAGE): COMMAND must exit non-zero and print MESSAGE
expect_failure = mkdir -p $(FLAT_DIR)/cases && \
  if ( $(2) ) > $(FLAT_DIR)/cases/$(1).log 2>&1; then \
    cat $(FLAT_DIR)/cases/$(1).log; echo "$(1): passed, but must fail"; exit 1; \
  elif ! grep -q -- "$(3)" $(FLAT_DIR)/cases/$(1).log; then \
    cat $(FLAT_DIR)/cases/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; \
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

flat-timing-case:
	python3 checks/flat_timing.py $(FLAT_CASES)/good_*.txt
	@$(call table_cases,checks/flat_timing.py,$(FLAT_CASES))
	@$(call expect_failure,flat_timing_missing_table,python3 checks/flat_timing.py $(FLAT_CASES)/absent.txt,no table)
	@$(call expect_failure,flat_timing_missing_spef,$(FLAT_MAKE) $(FLAT_DIR)/cases/timing_func_slow.txt \
	  ENGINE_SPEF_slow=$(FLAT_CASES)/absent.spef,missing input ENGINE_SPEF)
	@$(call expect_failure,flat_timing_one_net_spef,$(FLAT_MAKE) $(FLAT_DIR)/cases/timing_func_slow.txt \
	  CLUSTER_SPEF_slow=$(FLAT_CASES)/cluster_one_net.spef && \
	  python3 checks/flat_timing.py $(FLAT_DIR)/cases/timing_func_slow.txt,unannotated)

clock-skew-case:
	python3 checks/clock_skew.py $(SKEW_CASES)/good_*.txt
	@$(call table_cases,checks/clock_skew.py,$(SKEW_CASES))
	@$(call expect_failure,clock_skew_missing_table,python3 checks/clock_skew.py $(SKEW_CASES)/absent.txt,no table)
	@$(call expect_failure,clock_skew_missing_netlist,$(FLAT_MAKE) $(FLAT_DIR)/cases/skew_slow.txt \
	  CLUSTER_NETLIST=$(SKEW_CASES)/absent.v,missing input CLUSTER_NETLIST)
