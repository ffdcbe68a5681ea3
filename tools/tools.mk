# Tool commands and kit paths, included by the Makefile

THREADS ?= 8

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_LIST := LVT RVT SLVT

# Standard cells by corner, every Vt
asap7_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
asap7_seq = $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SS_LIBS := $(call asap7_seq,SS) $(call asap7_libs,SS)
TT_LIBS := $(call asap7_seq,TT) $(call asap7_libs,TT)
FF_LIBS := $(call asap7_seq,FF) $(call asap7_libs,FF)

# SRAM macros have a typical view only
SRAM_NAMES := fakeram_256x128 fakeram7_256x32 fakeram7_64x21
SRAM_LIBS := $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_NAMES),$(LEF_DIR)/$(m).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl

export PLATFORM_DIR SS_LIBS TT_LIBS FF_LIBS SRAM_LIBS SRAM_LEFS TECH_LEF CELL_LEFS RC_SETTINGS

# Commands
TOOLS_DIR := $(ROOT)/tools
SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

# Tool-specific procs that the layout scripts call
export FLOW_HOOKS := $(TOOLS_DIR)/hooks/layout.tcl

# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES)
synthesize = THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) BLACKBOXES="$(4)" \
  $(SYNTH) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG)
layout = $(PNR) -log $(2) $(1) > /dev/null || { tail -n 30 $(2); exit 1; }

# Equivalence of the last netlist of the engine's CI flow against the RTL
EQUIV_DIR := $(BUILD)/dpi_engine/equiv

.PHONY: equiv
equiv: $(BUILD)/dpi_engine/5_stitch.v $(BUILD)/dpi_engine/synth/synth.v
	THREADS=$(THREADS) EQUIV=$(EQUIV) SYNTH=$(SYNTH) RTL_DIR=$(RTL_DIR) \
	  $(TOOLS_DIR)/equiv.sh dpi_engine $(BUILD)/dpi_engine/5_stitch.v $(EQUIV_DIR)

# $(call prove_equal,TOP,GOLDEN,CANDIDATE,OUT_DIR): two gate netlists, scan_en held at 0
prove_equal = THREADS=$(THREADS) EQUIV=$(EQUIV) $(TOOLS_DIR)/eco_equiv.sh $(1) $(2) $(3) $(4)

# $(call prove_equal_boxed,TOP,GOLDEN,CANDIDATE,OUT_DIR,BOXES): two synthesized netlists that hold the same black boxes
# The top's own chains are stitched in the layout, so nothing needs holding and scan_en stays free.
prove_equal_boxed = THREADS=$(THREADS) EQUIV=$(EQUIV) HOLD= $(TOOLS_DIR)/eco_equiv.sh $(1) $(2) $(3) $(4) $(5)

# $(call box_ports,TOP,RTL_DIR,BLACKBOXES,OUT_DIR): OUT_DIR/ref.v.boxes declares the black boxes' ports, from the RTL
box_ports = mkdir -p $(4) && $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIBS)) \
  $(addprefix --blackbox ,$(3)) -o $(4)/ref.v -y $(2) $(2)/dpi_pkg.sv $(2)/$(1).sv > $(4)/ref.log 2>&1 \
  || { tail -n 20 $(4)/ref.log; exit 1; }
