# shaoyang-dms build

SHELL := /bin/bash
BUILD := build

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours for synthesis
# LVT alone: with RVT beside it, most of the partition went to RVT, for less slack and more cells.
# SLVT is left to layout repair, which may use it for at most a quarter of the cells.
VT_FLAVOURS := LVT

# Slow corner libraries of the standard cells
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Cells kept out of the design
# The platform's own list also bars the scan flip-flops and clock gates, which scan and the
# clock gate wrapper need. DFFHQx4 has no scan twin, so every flip-flop is a DFFHQN, whose
# twin is SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL*

# Synthesis leaves scan to layout
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

# SRAM macros
PARTITION_MACROS := fakeram_256x64 fakeram7_256x32
TOP_MACROS := fakeram7_256x256
PARTITION_MACRO_LIBS := $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)

# RTL, packages first. The models in rtl/models are for simulation only.
level_rtl = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv))
SHARED_RTL := rtl/dms_pkg.sv $(filter-out rtl/dms_pkg.sv,$(wildcard rtl/*.sv))
PARTITION_RTL := $(SHARED_RTL) $(call level_rtl,rtl/partition)
TOP_RTL := $(PARTITION_RTL) $(call level_rtl,rtl/top)

# Synthesis results
PARTITION_SYNTH := $(BUILD)/dms_partition/synth
TOP_SYNTH := $(BUILD)/dms_top/synth
PARTITION_NETLIST := $(PARTITION_SYNTH)/dms_partition.v
TOP_NETLIST := $(TOP_SYNTH)/dms_top.v

all: synth-partition synth-top

include tools/tools.mk
include flow/flow.mk

.PHONY: all synth-partition synth-top equivalence-partition early early-partition early-top \
        signoff-design check

# Synthesis
synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)

$(PARTITION_NETLIST): $(PARTITION_RTL) constraints/dms_partition.sdc tools/synth.tcl
	$(call synthesize,dms_partition,$(PARTITION_SYNTH),constraints/dms_partition.sdc,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),)

# The partition stays a black box at the top: it is hardened on its own.
$(TOP_NETLIST): $(TOP_RTL) constraints/dms_top.sdc tools/synth.tcl
	$(call synthesize,dms_top,$(TOP_SYNTH),constraints/dms_top.sdc,$(TOP_RTL),$(TOP_MACRO_LIBS),dms_partition)

# Equivalence of the partition's netlist with its RTL
equivalence-partition: $(BUILD)/dms_partition/equivalence/pass

$(BUILD)/dms_partition/equivalence/pass: $(PARTITION_NETLIST)
	$(call prove,dms_partition,$(@D),$(PARTITION_NETLIST),$(PARTITION_SYNTH)/stages,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),,clk,rst_n=0)

# Constraints against the specification's limits, on the placed DEF where the layout has one
PARTITION_EARLY ?= $(PARTITION_NETLIST)
TOP_EARLY ?= $(TOP_NETLIST)

early: early-partition early-top

early-partition: $(PARTITION_EARLY)
	signoff run signoff/dms_partition.toml -j 4 --early $(PARTITION_EARLY)

early-top: $(TOP_EARLY)
	signoff run signoff/dms_top.toml -j 4 --early $(TOP_EARLY)

# Sources and testbench against the sign-off configurations
signoff-design:
	signoff run signoff/dms_partition.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/dms_partition.design
	signoff run signoff/dms_top.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/dms_top.design

check: signoff-design early equivalence-partition
