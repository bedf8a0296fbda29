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

# Content stamps. A step reruns when the content of its inputs changes, not their dates:
# the stamp holds their checksums and is rewritten only when one of them differs.
# $(call stamp,STAMP,FILES)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
-include scripts/checks.mk
include scripts/activity.mk
include scripts/bus_plan.mk
include scripts/timing_compare.mk
include eco/batch/eco.mk

.PHONY: all synth-partition synth-top equivalence-partition equivalence-placed early early-partition early-top \
        signoff-design signoff-design-batch eco-batch-checks check

# Synthesis
synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)

$(eval $(call stamp,$(BUILD)/dms_partition/synth.inputs,$(PARTITION_RTL) constraints/dms_partition.sdc tools/synth.tcl tools/tools.mk))
$(PARTITION_NETLIST): $(BUILD)/dms_partition/synth.inputs
	$(call synthesize,dms_partition,$(PARTITION_SYNTH),constraints/dms_partition.sdc,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),)

# The partition stays a black box at the top: it is hardened on its own.
$(eval $(call stamp,$(BUILD)/dms_top/synth.inputs,$(TOP_RTL) constraints/dms_top.sdc tools/synth.tcl tools/tools.mk))
$(TOP_NETLIST): $(BUILD)/dms_top/synth.inputs
	$(call synthesize,dms_top,$(TOP_SYNTH),constraints/dms_top.sdc,$(TOP_RTL),$(TOP_MACRO_LIBS),dms_partition)

# Equivalence of the partition's netlist with its RTL
equivalence-partition: $(BUILD)/dms_partition/equivalence/pass

$(BUILD)/dms_partition/equivalence/pass: $(PARTITION_NETLIST)
	$(call prove,dms_partition,$(@D),$(PARTITION_NETLIST),$(PARTITION_SYNTH)/stages,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),,clk,rst_n=0)

# Equivalence of the placed partition, scan flops and buffers in, with its RTL.
# Scan is compared in functional mode, with scan_en held low.
PLACED_NETLIST := $(BUILD)/dms_partition/place/dms_partition.v
ALL_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(subst LVT_SS,$(vt)_SS,$(filter %LVT_SS_nldm_211120.lib.gz %LVT_SS_nldm_220122.lib.gz %LVT_SS_nldm_220123.lib,$(SLOW_LIBS))))

equivalence-placed: $(BUILD)/dms_partition/equivalence_placed/pass

$(BUILD)/dms_partition/equivalence_placed/pass: $(BUILD)/dms_partition/place/dms_partition.odb
	$(call prove,dms_partition,$(@D),$(PLACED_NETLIST),$(PARTITION_SYNTH)/stages,$(PARTITION_RTL),$(filter-out $(SLOW_LIBS),$(ALL_SLOW_LIBS)) $(PARTITION_MACRO_LIBS),,clk,rst_n=0,scan_out,scan_en=0)

# Constraints against the specification's limits: the partition on its placed DEF,
# the top on its synthesized netlist
PARTITION_EARLY ?= $(BUILD)/dms_partition/place/dms_partition.def
TOP_EARLY ?= $(TOP_NETLIST)

early: early-partition early-top

early-partition: $(BUILD)/dms_partition/place/dms_partition.odb
	signoff run signoff/dms_partition.toml -j 4 --early $(PARTITION_EARLY)

early-top: $(TOP_NETLIST)
	signoff run signoff/dms_top.toml -j 4 --early $(TOP_EARLY)

# Sources, testbench, mutants and, from RTL freeze on, coverage against the sign-off configurations
signoff-design:
	signoff run signoff/dms_partition.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/dms_partition.design
	signoff run signoff/dms_top.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/dms_top.design

# The patched copy of release 2.1's sources: its bench on the patched RTL
signoff-design-batch: eco-batch-src
	signoff run signoff/dms_top_batch.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/dms_top_batch.design

# The patched model's self-checks, the patched bench on release 2.0's RTL, where the new runs
# must fail, and the wrap at the ports on the patched RTL
eco-batch-checks: eco-batch-src
	python3 $(ECO_BATCH_SRC)/model/dms_model.py check
	$(MAKE) --no-print-directory eco-batch-bench-on-2.0
	$(MAKE) --no-print-directory check-wrap-rtl

# Reference model self-checks and the unit benches of both levels
model-check:
	python3 model/dms_model.py check

unit:
	mkdir -p $(BUILD)/unit/partition $(BUILD)/unit/top $(BUILD)/unit/sram
	$(MAKE) -C tests/unit/sram all BUILD=$(CURDIR)/$(BUILD)/unit/sram
	$(MAKE) -C tests/unit/partition all BUILD=$(CURDIR)/$(BUILD)/unit/partition
	BUILD_DIR=$(BUILD)/unit/top tests/unit/top/run.sh
	BUILD_DIR=$(BUILD)/unit/core_registers SIMULATOR_BUILD="$(SIMULATOR_BUILD)" tests/unit/top/core_registers.sh
	$(MAKE) eco-batch-src
	BUILD_DIR=$(BUILD)/unit/sequencer_count SIMULATOR_BUILD="$(SIMULATOR_BUILD)" eco/batch/unit/run.sh $(ECO_BATCH_SRC)
	tests/cases/gds_layers/run.sh

# The partition's flow through global and detailed placement
flow-partition: $(BUILD)/dms_partition/place/dms_partition.odb

# Every level from the sources to GDS, then the sign-off command at each level and the project's
# own checks, and the same for release 2.1's ECO top. It runs outside CI, and its failures are the
# next work. SIGNOFF_FLAGS=--record writes the figures of the three runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The whole runs have the machine to themselves, and their DRC runs one window a job
SIGNOFF_JOBS ?= 8

signoff: final-partition
	signoff run signoff/dms_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) final-top
	python3 scripts/power_sources.py --check $(BUILD)/dms_top/power/bumps.txt signoff/dms_top.toml
	signoff run signoff/dms_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks OWN_STAGE=final
	$(MAKE) eco-batch
	python3 scripts/power_sources.py --check $(BUILD)/dms_top/power/bumps.txt signoff/dms_top_batch.toml
	signoff run signoff/dms_top_batch.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-batch

# The top's feed points in its sign-off configuration, from the power stage
power-sources: $(BUILD)/dms_top/power/dms_top.odb
	python3 scripts/power_sources.py $(BUILD)/dms_top/power/bumps.txt signoff/dms_top.toml

# Small copies of the layout pictures for runs/
pictures: images $(BUILD)/dms_top/dms_top_routed.png $(BUILD)/dms_partition/dms_partition_spares.png $(BUILD)/dms_top/dms_top_spares.png
	convert $(BUILD)/dms_partition/dms_partition_spares.png -resize 900x -colors 32 -strip runs/dms_partition_spares.png
	convert $(BUILD)/dms_top/dms_top_spares.png -resize 1400x -colors 32 -strip runs/dms_top_spares.png
	convert $(BUILD)/dms_partition/dms_partition.png -resize 800x -colors 32 -strip runs/dms_partition_placed.png
	convert $(BUILD)/dms_top/dms_top.png -resize 900x -colors 32 -strip runs/dms_top_placed.png
	convert $(BUILD)/dms_top/dms_top_routed.png -resize 900x -colors 64 -strip runs/dms_top_routed.png

.PHONY: model-check unit flow-partition pictures handoff signoff power-sources

# What CI runs on every landing. Each step prints its own verdict, and the last line counts them.
CHECK_STEPS := model-check unit signoff-design signoff-design-batch eco-batch-checks flow-partition equivalence-placed early check-floorplan-dms_partition \
  check-floorplan-dms_top

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
