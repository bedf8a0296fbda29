# Layout stages, included by the Makefile. OPENROAD_EXE runs the stage
# scripts, and FLOW_HOOKS may name a folder of scripts in its own commands.

FLOW_THREADS ?= 8
FLOW_HOOKS ?=
FLOW_VIEWER ?= openroad
FLOW_EXTRACTOR ?= openroad
FLOW_LIBS := $(wildcard flow/lib/*.tcl)
PARTITION_VIEWS := $(BUILD)/dms_partition/views

# Cell views for the stream-out. The SRAMs have no layout and stay empty.
FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_EMPTY_CELLS := fakeram.*

.PHONY: place-partition place-top route-partition route-top final-partition final-top views-partition images check-floorplan

place-partition: $(BUILD)/dms_partition/place/dms_partition.odb
route-partition: $(BUILD)/dms_partition/route/dms_partition.odb
final-partition: $(BUILD)/dms_partition/final/dms_partition.gds $(BUILD)/dms_partition/final/timing_extracted.rpt \
  $(PARTITION_VIEWS)/dms_partition_slow.lib $(BUILD)/dms_partition/final/dms_partition_spares.csv
views-partition: $(PARTITION_VIEWS)/dms_partition_slow.lib
place-top: $(BUILD)/dms_top/place/dms_top.odb
route-top: $(BUILD)/dms_top/route/dms_top.odb
final-top: $(BUILD)/dms_top/final/dms_top.gds $(BUILD)/dms_top/final/timing_extracted.rpt $(BUILD)/dms_top/final/dms_top_spares.csv
images: $(BUILD)/dms_partition/dms_partition.png $(BUILD)/dms_top/dms_top.png

# One stage of one design. Every stage reads the constraints, so each stage's
# stamp holds them.
# $(call flow_stage,DESIGN,NETLIST,STAGE,INPUTS,ENV)
define flow_stage
$(call stamp,$(BUILD)/$(1)/$(3).inputs,$(4) flow/stages/$(3).tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc $(FLOW_LIBS) $(wildcard $(FLOW_HOOKS)/*.tcl))
$(BUILD)/$(1)/$(3)/$(1).odb: $(BUILD)/$(1)/$(3).inputs
	rm -rf $$(@D) && mkdir -p $$(@D)
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) FLOW_NETLIST=$(2) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(5) \
	  $(OPENROAD_EXE) -exit flow/stages/$(3).tcl > $$(@D)/$(3).log 2>&1 \
	  || { tail -n 30 $$(@D)/$(3).log; exit 1; }
	@# A constraint that names nothing stops the flow
	@if grep -E "WARNING STA-[0-9]+\].* not found" $$(@D)/$(3).log; then rm $$@; exit 1; fi
endef

# $(call flow_design,DESIGN,NETLIST,SDC,EXTRA_INPUTS,MACRO_LEFS,MACRO_GDS)
# Every stage times the design, so the extra inputs (the partition's timing
# views at the top) are in every stage's stamp. A design's own commands at a
# point of a back-end stage stand in flow/DESIGN/POINT_hook.tcl, which the
# stage sources where it exists.
define flow_design
$(call flow_stage,$(1),$(2),floorplan,$(2) $(3) flow/$(1)/floorplan.tcl $(4))
$(call flow_stage,$(1),$(2),power,$(BUILD)/$(1)/floorplan/$(1).odb flow/$(1)/power.tcl $(4))
$(call flow_stage,$(1),$(2),scan,$(BUILD)/$(1)/power/$(1).odb $(4))
$(call flow_stage,$(1),$(2),global,$(BUILD)/$(1)/scan/$(1).odb flow/$(1)/scan.tcl $(wildcard flow/$(1)/global_hook.tcl) $(4))
$(call flow_stage,$(1),$(2),spares,$(BUILD)/$(1)/global/$(1).odb $(4))
$(call flow_stage,$(1),$(2),repair,$(BUILD)/$(1)/spares/$(1).odb flow/$(1)/eco.tcl $(4))
$(call flow_stage,$(1),$(2),place,$(BUILD)/$(1)/repair/$(1).odb $(4))
$(call flow_stage,$(1),$(2),cts,$(BUILD)/$(1)/place/$(1).odb flow/$(1)/eco.tcl $(wildcard flow/$(1)/cts*_hook.tcl) $(4))
$(call flow_stage,$(1),$(2),global_route,$(BUILD)/$(1)/cts/$(1).odb flow/$(1)/eco.tcl $(wildcard flow/$(1)/global_route_hook.tcl) $(4))
$(call flow_stage,$(1),$(2),route,$(BUILD)/$(1)/global_route/$(1).odb $(wildcard flow/$(1)/route_hook.tcl) $(4))
$(call flow_stage,$(1),$(2),final_repair,$(BUILD)/$(1)/route/$(1).odb $(BUILD)/$(1)/route/$(1)_slow.spef flow/$(1)/eco.tcl $(4))
$(call flow_stage,$(1),$(2),final,$(BUILD)/$(1)/final_repair/$(1).odb $(wildcard flow/$(1)/final_hook.tcl) $(4))

# Inventory of the spare cells in the final layout
$(BUILD)/$(1)/final/$(1)_spares.csv: $(BUILD)/$(1)/final/$(1).odb scripts/spare_inventory.py
	python3 scripts/spare_inventory.py $(BUILD)/$(1)/final/$(1).def -o $$@

# Parasitics of the routed DEF by sign-off's extractor, for the hold repair
# that times the layout as the final timing does
$(BUILD)/$(1)/route/$(1)_slow.spef: $(BUILD)/$(1)/route/$(1).odb flow/stages/extract.tcl
	FLOW_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(5)" FLOW_DEF=$$(@D)/$(1).def FLOW_OUT=$$(@D) FLOW_DESIGN=$(1) \
	  $(FLOW_EXTRACTOR) -no_init -threads 1 -exit flow/stages/extract.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -n 30 $$(@D)/extract.log; exit 1; }

# Parasitics of the final DEF by the extractor that sign-off runs. The layout
# tool's own extraction splits a long wire into short pieces, and read the
# S0 to S1 trunk 30 ps faster than sign-off, which lumps each wire piece's
# coupling at one end.
$(BUILD)/$(1)/final/$(1)_slow.spef: $(BUILD)/$(1)/final/$(1).odb flow/stages/extract.tcl
	FLOW_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(5)" FLOW_DEF=$$(@D)/$(1).def FLOW_OUT=$$(@D) FLOW_DESIGN=$(1) \
	  $(FLOW_EXTRACTOR) -no_init -threads 1 -exit flow/stages/extract.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -n 30 $$(@D)/extract.log; exit 1; }

# Timing of the final layout on those parasitics, setup at the slow corner
# and hold at the fast one, each in a session of its own
$(BUILD)/$(1)/final/timing_extracted.rpt: $(BUILD)/$(1)/final/$(1)_slow.spef flow/stages/final_timing.tcl
	for corner in slow fast; do \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) FLOW_CORNER=$$$$corner FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(OPENROAD_EXE) -exit flow/stages/final_timing.tcl > $$(@D)/final_timing_$$$$corner.log 2>&1 \
	    || { tail -n 30 $$(@D)/final_timing_$$$$corner.log; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $$(@D)/final_timing_$$$$corner.log; then exit 1; fi; \
	done
	{ sed -n 1,2p $$(@D)/timing_extracted_slow.rpt; sed -n 3,4p $$(@D)/timing_extracted_fast.rpt; } > $$@

# Stream-out of the final DEF by KLayout, with the cells' and macros' layouts.
# The technology file names the LEFs relative to the DEF's folder, or the vias
# would be lost.
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).odb $(6)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(@D)/$(1).lyt --reference-dir $$(@D) --lef-files $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(5)
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(1).def \
	  -rd in_files="$(FLOW_CELL_GDS) $(6)" -rd seal_file= -rd layer_map= -rd tech_file=$$(@D)/$(1).lyt \
	  -rd out_file=$$(@D)/partial.gds -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/gds.log 2>&1 \
	  || { tail -n 30 $$(@D)/gds.log; rm -f $$(@D)/partial.gds; exit 1; }
	@# Every cell but the SRAMs must have found its layout
	@if grep -E "^\[ERROR\]" $$(@D)/gds.log; then rm -f $$(@D)/partial.gds; exit 1; fi
	@# Written again with a fixed time stamp, so that the same DEF gives the same file
	strm2gds --no-timestamps $$(@D)/partial.gds $$@
	rm $$(@D)/partial.gds

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/place/$(1).odb scripts/check_floorplan.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/check.log 2>&1; status=$$$$?; grep -E "^(PASS|FAIL|check)" $(BUILD)/$(1)/check.log; exit $$$$status

$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/final/$(1).odb flow/stages/routed_image.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/stages/routed_image.tcl > $(BUILD)/$(1)/routed_image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/routed_image.log; exit 1; }

$(BUILD)/$(1)/$(1)_spares.png: $(BUILD)/$(1)/final/$(1).odb flow/stages/spares_image.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/stages/spares_image.tcl > $(BUILD)/$(1)/spares_image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/spares_image.log; exit 1; }

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/stages/image.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) FLOW_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/stages/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/image.log; exit 1; }
endef

PARTITION_MACRO_LEFS := $(foreach macro,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_VIEWS)/dms_partition.lef
$(eval $(call flow_design,dms_partition,$(PARTITION_NETLIST),constraints/dms_partition.sdc,,$(PARTITION_MACRO_LEFS),))
# The top's stream-out reads the kit's GDS before the partition's, so the
# partition's copy of each kit cell is emptied first: each cell is then
# defined once in the top's GDS (215 cells held their shapes twice in r15).
PARTITION_OWN_GDS := $(BUILD)/dms_top/streams/dms_partition.gds
$(PARTITION_OWN_GDS): $(BUILD)/dms_partition/final/dms_partition.gds scripts/gds_own_cells.py
	mkdir -p $(@D)
	python3 scripts/gds_own_cells.py $< --library $(FLOW_CELL_GDS) -o $@
$(eval $(call flow_design,dms_top,$(TOP_NETLIST),constraints/dms_top.sdc,$(PARTITION_VIEWS)/dms_partition_slow.lib,$(TOP_MACRO_LEFS),$(PARTITION_OWN_GDS)))

# Partition views for the top, from the final layout and its parasitics, one
# session a corner, so that each view keeps its own corner's delays
PARTITION_FINAL := $(BUILD)/dms_partition/final/dms_partition.odb
$(PARTITION_VIEWS)/dms_partition_slow.lib: $(PARTITION_FINAL) $(BUILD)/dms_partition/final/dms_partition_slow.spef flow/stages/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	for corner in slow typical fast; do \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/dms_partition FLOW_DESIGN=dms_partition FLOW_CORNER=$$corner FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(OPENROAD_EXE) -exit flow/stages/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$corner.log; exit 1; }; \
	done

# Floorplan and scan targets of both placed levels
check-floorplan: check-floorplan-dms_partition check-floorplan-dms_top
