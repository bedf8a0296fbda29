# Layout stages, included by the Makefile. OPENROAD_EXE runs the stage
# scripts, and FLOW_HOOKS may name a folder of scripts in its own commands.

FLOW_THREADS ?= 8
FLOW_HOOKS ?=
FLOW_VIEWER ?= openroad
FLOW_LIBS := $(wildcard flow/lib/*.tcl)
PARTITION_VIEWS := $(BUILD)/dms_partition/views

.PHONY: place-partition place-top views-partition images check-floorplan

place-partition: $(BUILD)/dms_partition/place/dms_partition.odb
views-partition: $(PARTITION_VIEWS)/dms_partition_slow.lib
place-top: $(BUILD)/dms_top/place/dms_top.odb
images: $(BUILD)/dms_partition/dms_partition.png $(BUILD)/dms_top/dms_top.png

# One stage of one design
# $(call flow_stage,DESIGN,NETLIST,STAGE,INPUTS,ENV)
define flow_stage
$(call stamp,$(BUILD)/$(1)/$(3).inputs,$(4) flow/stages/$(3).tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_LIBS) $(wildcard $(FLOW_HOOKS)/*.tcl))
$(BUILD)/$(1)/$(3)/$(1).odb: $(BUILD)/$(1)/$(3).inputs
	rm -rf $$(@D) && mkdir -p $$(@D)
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) FLOW_NETLIST=$(2) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(5) \
	  $(OPENROAD_EXE) -exit flow/stages/$(3).tcl > $$(@D)/$(3).log 2>&1 \
	  || { tail -n 30 $$(@D)/$(3).log; exit 1; }
	@# A constraint that names nothing stops the flow
	@if grep -E "WARNING STA-[0-9]+\].* not found" $$(@D)/$(3).log; then rm $$@; exit 1; fi
endef

# $(call flow_design,DESIGN,NETLIST,SDC,EXTRA_INPUTS)
define flow_design
$(call flow_stage,$(1),$(2),floorplan,$(2) $(3) flow/$(1)/floorplan.tcl $(4))
$(call flow_stage,$(1),$(2),power,$(BUILD)/$(1)/floorplan/$(1).odb flow/$(1)/power.tcl)
$(call flow_stage,$(1),$(2),scan,$(BUILD)/$(1)/power/$(1).odb)
$(call flow_stage,$(1),$(2),global,$(BUILD)/$(1)/scan/$(1).odb flow/$(1)/scan.tcl)
$(call flow_stage,$(1),$(2),repair,$(BUILD)/$(1)/global/$(1).odb flow/$(1)/eco.tcl)
$(call flow_stage,$(1),$(2),place,$(BUILD)/$(1)/repair/$(1).odb)

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/place/$(1).odb scripts/check_floorplan.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/check.log 2>&1; status=$$$$?; grep -E "^(PASS|FAIL|check)" $(BUILD)/$(1)/check.log; exit $$$$status

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/stages/image.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) FLOW_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/stages/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/image.log; exit 1; }
endef

$(eval $(call flow_design,dms_partition,$(PARTITION_NETLIST),constraints/dms_partition.sdc))
$(eval $(call flow_design,dms_top,$(TOP_NETLIST),constraints/dms_top.sdc,$(PARTITION_VIEWS)/dms_partition_slow.lib))

# Partition views for the top, one session a corner, so that each view
# keeps its own corner's delays
PARTITION_PLACED := $(BUILD)/dms_partition/place/dms_partition.odb
$(PARTITION_VIEWS)/dms_partition_slow.lib: $(PARTITION_PLACED) flow/stages/views.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	for corner in slow typical fast; do \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/dms_partition FLOW_DESIGN=dms_partition FLOW_CORNER=$$corner FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(OPENROAD_EXE) -exit flow/stages/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$corner.log; exit 1; }; \
	done

# Floorplan and scan targets of both placed levels
check-floorplan: check-floorplan-dms_partition check-floorplan-dms_top
