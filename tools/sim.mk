# Simulator commands of the project's own checks, included by the Makefile after tools.mk

CHECKS_DIR := $(BUILD)/checks
SIM_RUN := $(SIM) sim --threads 4 --seed 1

# Cluster testbenches of another top
# They are written for the eight-engine top. Another top (CLUSTER_TOP, checks/checks.mk) runs copies of them under
# module names of its own and with its engine count, written by checks/top_bench.py.
CLUSTER_LEVEL = $(patsubst dpi_%,%,$(CLUSTER_TOP))
CLUSTER_BENCHES = $(CHECKS_DIR)/benches

# $(call bench_file,SOURCE,MODULE): the cluster testbench SOURCE, or its copy as MODULE for another top
bench_file = $(if $(filter dpi_cluster,$(CLUSTER_TOP)),$(1),$(CLUSTER_BENCHES)/$(2).sv)

# $(call bench_copy,SOURCE,MODULE): the command that writes that copy, with its &&, and nothing for the eight-engine top
bench_copy = $(if $(filter dpi_cluster,$(CLUSTER_TOP)),,python3 checks/top_bench.py --top $(CLUSTER_TOP) \
  --engines $(CLUSTER_ENGINES) --module $(2) $(1) $(CLUSTER_BENCHES)/$(2).sv &&)

# The RTL instantiates two cells: the reset bypass takes the kit's model, the clock gate a bench model
RESET_X_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v tb/dpi_reset_x_tb_icg_model.sv \
  $(addprefix $(CHECKS_DIR)/rtl_models/,$(addsuffix .v,$(SRAM_NAMES)))

.PHONY: reset-x reset-x-engine reset-x-cluster reset-x-case
reset-x: reset-x-engine reset-x-cluster

# $(call reset_x,LEVEL,RTL,LOG): four-state reset simulation of one level's RTL, the engine or the cluster top
# The RTL files are listed by the shell, because the failing case writes its copy in the same recipe.
reset_x_name = $(if $(filter engine,$(1)),engine,$(CLUSTER_LEVEL))
RESET_X_CLUSTER_TOP = dpi_reset_x_$(CLUSTER_LEVEL)_tb
reset_x_bench = $(if $(filter engine,$(1)),tb/dpi_reset_x_engine_tb.sv, \
  $(call bench_file,tb/dpi_reset_x_cluster_tb.sv,$(RESET_X_CLUSTER_TOP)))
reset_x = mkdir -p $(CHECKS_DIR) && python3 checks/sim_models.py --out $(CHECKS_DIR)/rtl_models && \
  $(if $(filter cluster,$(1)),$(call bench_copy,tb/dpi_reset_x_cluster_tb.sv,$(RESET_X_CLUSTER_TOP))) \
  python3 checks/run_bench.py --name "reset-x dpi_$(reset_x_name)" --log $(3) -- \
    $(SIM_RUN) $(2)/dpi_pkg.sv $$(ls $(2)/*.sv | grep -v /dpi_pkg.sv) $(RESET_X_MODELS) \
    $(reset_x_bench) --top dpi_reset_x_$(reset_x_name)_tb

reset-x-engine reset-x-cluster: reset-x-%:
	@$(call reset_x,$*,$(RTL_DIR),$(CHECKS_DIR)/reset_x_$*.log)

# Failing case, both levels: the engine's link credit count loses its reset value, and every ring stage takes the
# last cycle of reset as an idle word
RESET_X_CASE := $(CHECKS_DIR)/reset_x_case

reset-x-case:
	@rm -rf $(RESET_X_CASE) && mkdir -p $(CHECKS_DIR) && cp -r $(RTL_DIR) $(RESET_X_CASE)
	@sed -i "s/^      owed <= 4'd8;$$//" $(RESET_X_CASE)/dpi_link_in.sv
	@sed -i "s/^    previous_idle <= ~in_valid;$$/    previous_idle <= ~in_valid | ring_rst;/" $(RESET_X_CASE)/dpi_ring_stage.sv
	@! cmp -s $(RTL_DIR)/dpi_link_in.sv $(RESET_X_CASE)/dpi_link_in.sv
	@! cmp -s $(RTL_DIR)/dpi_ring_stage.sv $(RESET_X_CASE)/dpi_ring_stage.sv
	@status=0; \
	  { $(call reset_x,engine,$(RESET_X_CASE),$(RESET_X_CASE)/engine.log); } || status=1; \
	  { $(call reset_x,cluster,$(RESET_X_CASE),$(RESET_X_CASE)/cluster.log); } || status=1; \
	  exit $$status

# Scan shift through every chain of a stitched netlist
SCAN_ENGINE_NETLIST ?= $(BUILD)/dpi_engine/5_stitch.v
SCAN_CLUSTER_NETLIST ?= $(BUILD)/dpi_cluster/5_stitch.v
SCAN_ENGINE_LEF ?= $(BUILD)/dpi_engine/views/dpi_engine.lef
SCAN_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(SCAN_ENGINE_LEF)

.PHONY: scan-shift scan-shift-engine scan-shift-cluster scan-shift-case
scan-shift: scan-shift-engine scan-shift-cluster

# $(call scan_shift,LEVEL,NETLIST,EXTRA,OUT), LEVEL being the engine or the cluster top
scan_name = $(if $(filter engine,$(1)),engine,$(CLUSTER_LEVEL))
SCAN_CLUSTER_TOP = dpi_scan_tb_$(CLUSTER_LEVEL)
scan_bench = $(if $(filter engine,$(1)),tb/dpi_scan_tb_engine.sv, \
  $(call bench_file,tb/dpi_scan_tb_cluster.sv,$(SCAN_CLUSTER_TOP)))
scan_shift = mkdir -p $(4) && python3 checks/sim_models.py --out $(CHECKS_DIR)/cell_models --cells && \
  $(if $(filter cluster,$(1)),$(call bench_copy,tb/dpi_scan_tb_cluster.sv,$(SCAN_CLUSTER_TOP))) \
  python3 checks/scan_shift.py --level dpi_$(scan_name) --engines $(CLUSTER_ENGINES) --netlist $(2) $(3) \
    $(addprefix --lef ,$(SCAN_LEFS)) --models $(CHECKS_DIR)/cell_models/models.f --package $(RTL_DIR)/dpi_pkg.sv \
    --testbench $(scan_bench) --out $(4) && \
  python3 checks/run_bench.py --name "scan shift dpi_$(scan_name)" --log $(4)/sim.log -- \
    $(SIM_RUN) -nospecify +incdir+tb -f $(4)/files.f --top dpi_scan_tb_$(scan_name) +chains=$(4)/chains.hex

scan-shift-engine:
	@$(call scan_shift,engine,$(SCAN_ENGINE_NETLIST),,$(CHECKS_DIR)/scan_engine)

scan-shift-cluster:
	@$(call scan_shift,cluster,$(SCAN_CLUSTER_NETLIST),--engine-netlist $(SCAN_ENGINE_NETLIST),$(CHECKS_DIR)/scan_cluster)

# Failing case, both levels: the first scan flop of the engine netlist has its scan enable tied low
SCAN_CASE := $(CHECKS_DIR)/scan_case

scan-shift-case:
	@mkdir -p $(SCAN_CASE)
	@sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_ENGINE_NETLIST) > $(SCAN_CASE)/5_stitch.v
	@! cmp -s $(SCAN_ENGINE_NETLIST) $(SCAN_CASE)/5_stitch.v
	@status=0; \
	  { $(call scan_shift,engine,$(SCAN_CASE)/5_stitch.v,,$(SCAN_CASE)/engine); } || status=1; \
	  { $(call scan_shift,cluster,$(SCAN_CLUSTER_NETLIST),--engine-netlist $(SCAN_CASE)/5_stitch.v,$(SCAN_CASE)/cluster); } \
	    || status=1; \
	  exit $$status

# The engine bench's parity run on the RTL in four states, with the bench parts that reach inside the engine
INTERNAL_DIR := $(CHECKS_DIR)/internal
INTERNAL_CASES := tests/cases/checks/internal
ENGINE_BENCH := tb/dpi_bench_pkg.sv tb/dpi_engine_tb.sv tb/dpi_engine_internal.sv

.PHONY: internal-checks internal-checks-parity-case internal-checks-cl-code-case internal-checks-match-case

# $(call engine_internal,RTL,LOG,PLUSARGS)
engine_internal = mkdir -p $(INTERNAL_DIR) && python3 checks/sim_models.py --out $(CHECKS_DIR)/rtl_models && \
  python3 checks/run_bench.py --name "internal checks dpi_engine" --prefix "BENCH " --log $(2) -- \
    $(SIM_RUN) $(1)/dpi_pkg.sv $$(ls $(1)/*.sv | grep -v /dpi_pkg.sv) $(RESET_X_MODELS) $(ENGINE_BENCH) \
    --top dpi_engine_tb +test=parity $(3)

internal-checks:
	@$(call engine_internal,$(RTL_DIR),$(INTERNAL_DIR)/parity.log,)

# Failing cases: the backdoor writes the correct parity bit, so error 0x0b never comes
internal-checks-parity-case:
	@$(call engine_internal,$(RTL_DIR),$(INTERNAL_DIR)/parity_case.log,+parity_bit=good)

# Failing cases: a copy of the RTL with a decoder register also written outside its own cycles
# $(call internal_patch_case,PATCH)
internal_patch_case = rm -rf $(INTERNAL_DIR)/$(1) && mkdir -p $(INTERNAL_DIR) && cp -r $(RTL_DIR) $(INTERNAL_DIR)/$(1) && \
  patch -s -p2 -d $(INTERNAL_DIR)/$(1) < $(INTERNAL_CASES)/$(1).patch && \
  $(call engine_internal,$(INTERNAL_DIR)/$(1),$(INTERNAL_DIR)/$(1).log,)

internal-checks-cl-code-case:
	@$(call internal_patch_case,cl_code_outside_assign)

internal-checks-match-case:
	@$(call internal_patch_case,match_entry_every_cycle)

# The cluster testbench inside a wrapper that adds internal assertions on the engines' decoders. PROBE_TB is the
# folder of the testbenches, tb/ or the ECO's patched copies, and the top under check has its own bench there.
PROBE_TB ?= tb
PROBE_TOP = dpi_$(CLUSTER_LEVEL)_probe_tb
PROBE_BENCH = $(PROBE_TB)/dpi_bench_pkg.sv $(PROBE_TB)/$(CLUSTER_TOP)_tb.sv \
  $(call bench_file,$(PROBE_TB)/dpi_cluster_probe_tb.sv,$(PROBE_TOP))

# $(call probe,RTL,LOG,PLUSARGS)
probe = mkdir -p $(CHECKS_DIR) && python3 checks/sim_models.py --out $(CHECKS_DIR)/rtl_models && \
  $(call bench_copy,$(PROBE_TB)/dpi_cluster_probe_tb.sv,$(PROBE_TOP)) \
  { test -f $(PROBE_TB)/$(CLUSTER_TOP)_tb.sv || { echo "FAIL probe: no testbench $(PROBE_TB)/$(CLUSTER_TOP)_tb.sv"; false; } } && \
  python3 checks/run_bench.py --name "probe $(3)" --log $(2) -- \
    $(SIM_RUN) +incdir+$(PROBE_TB) $(1)/dpi_pkg.sv $$(ls $(1)/*.sv | grep -v /dpi_pkg.sv) $(RESET_X_MODELS) \
    $(PROBE_BENCH) --top $(PROBE_TOP) $(3)

.PHONY: mutant-probe mutant-probe-case reset-sweep-case
mutant-probe:
	@$(call probe,$(RTL_DIR),$(CHECKS_DIR)/probe.log,+test=workload +seed=1)

# Failing cases: the two cluster mutant survivors, each in its own copy of the RTL and in every engine. Distance
# entry 10 takes its gate's clock inverted, and the length half's gate opens on every act.
PROBE_CASE := $(CHECKS_DIR)/probe_case

mutant-probe-case:
	@rm -rf $(PROBE_CASE) && mkdir -p $(PROBE_CASE) && cp -r $(RTL_DIR) $(PROBE_CASE)/entry && cp -r $(RTL_DIR) $(PROBE_CASE)/length
	@sed -i '/dpi_clock_gate distance_gate (/{n;s/(clk)/(e == 10 ? ~clk : clk)/}' $(PROBE_CASE)/entry/dpi_huffman_match.sv
	@sed -i 's/^    \.enable    (state == H_LITLEN && act),$$/    .enable    (act),/' $(PROBE_CASE)/length/dpi_huffman.sv
	@! cmp -s $(RTL_DIR)/dpi_huffman_match.sv $(PROBE_CASE)/entry/dpi_huffman_match.sv
	@! cmp -s $(RTL_DIR)/dpi_huffman.sv $(PROBE_CASE)/length/dpi_huffman.sv
	@failed=0; \
	  { $(call probe,$(PROBE_CASE)/entry,$(PROBE_CASE)/entry.log,+test=workload +seed=1); } || failed=$$((failed + 1)); \
	  { $(call probe,$(PROBE_CASE)/length,$(PROBE_CASE)/length.log,+test=workload +seed=1); } || failed=$$((failed + 1)); \
	  if [ $$failed -eq 2 ]; then exit 1; fi; echo "the probe passed on $$((2 - failed)) of the two survivors"

# $(call probe_caught,FOLDER): each survivor's run in FOLDER must have failed on its own assertion, and not on a
# missing bench or a compile error
probe_caught = grep -q "FAIL engine [0-9]* code entry 10 changed between the rising edges" $(1)/entry.log && \
  grep -q "FAIL engine [0-9]* length half of a copy loaded outside an act" $(1)/length.log || \
  { echo "the probe did not catch both survivors by their assertions ($(1))"; exit 1; }

# Failing case of the reset sweep: the ring node's acknowledge follows the core reset, so after a core reset the
# core sees the last request again and a resume that crossed before the reset lands twice
SWEEP_CASE := $(CHECKS_DIR)/sweep_case

reset-sweep-case:
	@rm -rf $(SWEEP_CASE) && mkdir -p $(CHECKS_DIR) && cp -r $(RTL_DIR) $(SWEEP_CASE)
	@sed -i "s/^    request_seen <= request_sync;$$/    request_seen <= rst ? 1'b0 : request_sync;/" $(SWEEP_CASE)/dpi_ring_node.sv
	@! cmp -s $(RTL_DIR)/dpi_ring_node.sv $(SWEEP_CASE)/dpi_ring_node.sv
	@$(call probe,$(SWEEP_CASE),$(SWEEP_CASE)/sweep.log,+test=reset_sweep +seed=5)

# The ECO benches' parity_inject runs, and the engine bench's parity_reset_sweep, on the patched RTL. The sign-off
# command's bench check leaves out the engine's two, extra benches that only its coverage and mutant checks run.
ECO_TB_RUNS := $(CHECKS_DIR)/eco_tb

# $(call eco_tb_run,LEVEL,RTL,LOG[,TEST]), TEST parity_inject unless given
eco_tb_run = python3 checks/sim_models.py --out $(CHECKS_DIR)/rtl_models && \
  python3 checks/run_bench.py --name "$(or $(4),parity_inject) dpi_$(1)" --prefix "BENCH " --log $(3) -- \
    $(SIM_RUN) $(2)/dpi_pkg.sv $$(ls $(2)/*.sv | grep -v /dpi_pkg.sv) $(RESET_X_MODELS) \
    $(ECO_TB)/dpi_bench_pkg.sv $(ECO_TB)/dpi_$(1)_tb.sv --top dpi_$(1)_tb +test=$(or $(4),parity_inject)

.PHONY: eco-tb-runs
eco-tb-runs: eco-rtl eco-tb decoder-tb-runs
	@mkdir -p $(ECO_TB_RUNS)
	@$(call eco_tb_run,engine,$(ECO_RTL),$(ECO_TB_RUNS)/engine.log)
	@$(call eco_tb_run,engine,$(ECO_RTL),$(ECO_TB_RUNS)/engine_sweep.log,parity_reset_sweep)
	@$(call eco_tb_run,cluster,$(ECO_RTL),$(ECO_TB_RUNS)/cluster.log)

# Failing case of the ECO benches: on release 1.1's RTL, which ignores PARITY_INJECT, the parity_inject runs must stop
# at the first error 0x0b record that does not come, and the engine's parity_reset_sweep at the first row 62 that
# stays good though it landed before a reset with the bit set
ECO_TB_CASE := $(CHECKS_DIR)/eco_tb_case

# $(call eco_tb_case,LEVEL,MESSAGE[,TEST])
eco_tb_case = mkdir -p $(ECO_TB_CASE) && \
  if $(call eco_tb_run,$(1),$(RTL_DIR),$(ECO_TB_CASE)/$(1)$(if $(3),_$(3)).log,$(3)); then \
    echo "eco-tb-case: the $(1) run $(or $(3),parity_inject) passed on release 1.1's RTL, but must fail"; exit 1; \
  elif ! grep -qF "BENCH FAIL: $(2)" $(ECO_TB_CASE)/$(1)$(if $(3),_$(3)).log; then \
    echo "eco-tb-case: the $(1) run $(or $(3),parity_inject) failed without '$(2)'"; exit 1; \
  fi; \
  echo "eco-tb-case: the $(1) run $(or $(3),parity_inject) failed on release 1.1's RTL as it must, with '$(2)'"

.PHONY: eco-tb-case
eco-tb-case: eco-tb
	@$(call eco_tb_case,engine,record mismatch on stream tag 4b00 record 3)
	@$(call eco_tb_case,cluster,record mismatch on slot 5 stream tag 4b00 record 3)
	@$(call eco_tb_case,engine,core reset at 35: row 62 is good,parity_reset_sweep)

# The decoder runs of both ECO benches on the patched RTL: the decoder case with its end beats, cut after the last
# byte, and sent slowly. The engine's is an extra bench of its configuration, like parity_inject.
.PHONY: decoder-tb-runs
decoder-tb-runs: eco-rtl eco-tb
	@mkdir -p $(ECO_TB_RUNS)
	@$(call eco_tb_run,engine,$(ECO_RTL),$(ECO_TB_RUNS)/engine_decoder.log,decoder)
	@$(call eco_tb_run,cluster,$(ECO_RTL),$(ECO_TB_RUNS)/cluster_decoder.log,decoder)

# Failing case of the decoder runs: release 1.2's RTL, which has the parity patch but not the decoder repair, gives
# error 0x05 where the first stream of the case ends inside a code, so each run must stop at that stream's record
DECODER_CASE = $(ECO_DIR)/decoder_case

# $(call decoder_tb_case,LEVEL,MESSAGE)
decoder_tb_case = if $(call eco_tb_run,$(1),$(DECODER_CASE)/rtl,$(DECODER_CASE)/$(1).log,decoder); then \
    echo "decoder-tb-case: the $(1) run decoder passed on release 1.2's RTL, but must fail"; exit 1; \
  elif ! grep -qF "BENCH FAIL: $(2)" $(DECODER_CASE)/$(1).log; then \
    echo "decoder-tb-case: the $(1) run decoder failed without '$(2)'"; exit 1; \
  fi; \
  echo "decoder-tb-case: the $(1) run decoder failed on release 1.2's RTL as it must, with '$(2)'"

.PHONY: decoder-tb-case
decoder-tb-case: eco-tb
	@rm -rf $(DECODER_CASE) && mkdir -p $(DECODER_CASE)/rtl && cp $(RELEASE_RTL)/*.sv $(RELEASE_RTL)/*.svh $(DECODER_CASE)/rtl/
	@patch -s -p1 -d $(DECODER_CASE) < eco/rtl.patch
	@$(call decoder_tb_case,engine,record mismatch on stream tag f100 record 0: got 40f1000500000012)
	@$(call decoder_tb_case,cluster,record mismatch on slot 0 stream tag f100 record 0: got 40f1000500000012)

# The engine bench's parity_inject run on a routed engine netlist, with the kit's cell models: the sign-off command's
# gate-level simulation runs the design file's bench only, and the engine's parity_inject run is an extra bench
ECO_NETLIST_RUNS := $(CHECKS_DIR)/eco_tb_netlist
ECO_NETLIST ?= $(ECO_ENGINE)/final.v

# $(call eco_tb_netlist,NETLIST,LOG)
eco_tb_netlist = python3 checks/sim_models.py --out $(CHECKS_DIR)/cell_models --cells && \
  python3 checks/run_bench.py --name "parity_inject dpi_engine netlist" --prefix "BENCH " --log $(2) -- \
    $(SIM_RUN) -nospecify $(RELEASE_RTL)/dpi_pkg.sv $(1) $$(cat $(CHECKS_DIR)/cell_models/models.f) \
    $(ECO_TB)/dpi_bench_pkg.sv $(ECO_TB)/dpi_engine_tb.sv --top dpi_engine_tb +test=parity_inject

.PHONY: eco-tb-netlist eco-tb-netlist-case
eco-tb-netlist: eco-tb
	@mkdir -p $(ECO_NETLIST_RUNS)
	@$(call eco_tb_netlist,$(ECO_NETLIST),$(ECO_NETLIST_RUNS)/engine.log)

# Failing case: release 1.1's routed engine netlist, which has no PARITY_INJECT, must miss the first error 0x0b record
eco-tb-netlist-case: eco-tb
	@mkdir -p $(ECO_NETLIST_RUNS)
	@if $(call eco_tb_netlist,$(BASE_ENGINE_NETLIST),$(ECO_NETLIST_RUNS)/case.log); then \
	  echo "eco-tb-netlist-case: the run passed on release 1.1's netlist, but must fail"; exit 1; \
	elif ! grep -qF "BENCH FAIL: record mismatch on stream tag 4b00 record 3" $(ECO_NETLIST_RUNS)/case.log; then \
	  echo "eco-tb-netlist-case: the run failed without the missing error record"; exit 1; \
	fi; \
	echo "eco-tb-netlist-case: the run failed on release 1.1's netlist as it must"
