# Hand-off views of both levels, included by the Makefile

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_TIMEOUT := 900
HANDOFF_LEVELS := dms_partition dms_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODEL_CORNERS := slow fast

.PHONY: handoff

# Copies of the final stage's GDS and parasitics and of the partition's views
# $(call handoff_copy,SOURCE,PRODUCER)
define handoff_copy
$(HANDOFF)/$(notdir $(1)): $(2)
	@mkdir -p $$(@D)
	cp $(1) $$@
endef

HANDOFF_FROM_FINAL :=
HANDOFF_FROM_VIEWS :=
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_copy,$(BUILD)/$(level)/final/$(level).gds,$(BUILD)/$(level)/final/$(level).gds)) \
  $(eval HANDOFF_FROM_FINAL += $(HANDOFF)/$(level).gds) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(BUILD)/$(level)/final/$(level)_$(corner).spef,$(BUILD)/$(level)/final/$(level).odb)) \
    $(eval HANDOFF_FROM_FINAL += $(HANDOFF)/$(level)_$(corner).spef)))
$(foreach view,dms_partition.lef $(foreach corner,$(HANDOFF_CORNERS),dms_partition_$(corner).lib), \
  $(eval $(call handoff_copy,$(PARTITION_VIEWS)/$(view),$(PARTITION_VIEWS)/dms_partition_slow.lib)) \
  $(eval HANDOFF_FROM_VIEWS += $(HANDOFF)/$(view)))

# What a session of the hand-off stage reads besides the final layout
handoff_inputs = flow/stages/handoff.tcl $(FLOW_LIBS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc \
  $(wildcard $(FLOW_HOOKS)/*.tcl)

# One session of the hand-off stage. A constraint that names nothing fails it.
# $(call handoff_session,LEVEL,VIEW,LOG,ENV,OUTPUTS)
define handoff_session
	mkdir -p $(BUILD)/$(1)/handoff
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_DESIGN=$(1) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  FLOW_THREADS=$(HANDOFF_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_HANDOFF=$(HANDOFF) FLOW_VIEW=$(2) $(4) \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD_EXE) -exit flow/stages/handoff.tcl > $(BUILD)/$(1)/handoff/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/handoff/$(3).log; rm -f $(5); exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(BUILD)/$(1)/handoff/$(3).log; then rm -f $(5); exit 1; fi
endef

# Netlists of both levels and the top's abstract
HANDOFF_WRITTEN :=
$(HANDOFF)/dms_partition.v $(HANDOFF)/dms_partition_pg.v &: $(BUILD)/dms_partition/final/dms_partition.odb \
  $(call handoff_inputs,dms_partition)
	$(call handoff_session,dms_partition,netlist,netlist,,$(HANDOFF)/dms_partition.v $(HANDOFF)/dms_partition_pg.v)

$(HANDOFF)/dms_top.v $(HANDOFF)/dms_top_pg.v $(HANDOFF)/dms_top.lef &: $(BUILD)/dms_top/final/dms_top.odb \
  $(call handoff_inputs,dms_top)
	$(call handoff_session,dms_top,netlist,netlist,,$(HANDOFF)/dms_top.v $(HANDOFF)/dms_top_pg.v $(HANDOFF)/dms_top.lef)

HANDOFF_WRITTEN += $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level)_pg.v) $(HANDOFF)/dms_top.lef

# Constraints of each level and mode
# $(call handoff_constraints,LEVEL,MODE)
define handoff_constraints
$(HANDOFF)/$(1)_$(2).sdc: $(BUILD)/$(1)/final/$(1).odb $(call handoff_inputs,$(1))
	$(call handoff_session,$(1),constraints,constraints_$(2),SIGNOFF_MODE=$(2),$(HANDOFF)/$(1)_$(2).sdc)
HANDOFF_WRITTEN += $(HANDOFF)/$(1)_$(2).sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Timing models of the top in functional mode, one session a corner with the
# partition's view of that corner. They are written without the ports'
# driving cells, which their user gives with the chip's own drivers: with
# them, every arc would also count the clock port's driver.
$(BUILD)/dms_top/handoff/dms_top_func_undriven.sdc: $(HANDOFF)/dms_top_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call handoff_model,CORNER)
define handoff_model
$(HANDOFF)/dms_top_$(1).lib: $(BUILD)/dms_top/final/dms_top.odb $(BUILD)/dms_top/handoff/dms_top_func_undriven.sdc \
  $(PARTITION_VIEWS)/dms_partition_slow.lib $(call handoff_inputs,dms_top)
	$(call handoff_session,dms_top,model,model_$(1),FLOW_CORNER=$(1),$(HANDOFF)/dms_top_$(1).lib)
HANDOFF_WRITTEN += $(HANDOFF)/dms_top_$(1).lib
endef
$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_model,$(corner))))

# The manifest names each file with its level, corner or mode and the stage
# that wrote it
HANDOFF_FILES := $(HANDOFF_FROM_FINAL) $(HANDOFF_FROM_VIEWS) $(HANDOFF_WRITTEN)

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --stage final $(notdir $(HANDOFF_FROM_FINAL)) \
	  --stage views $(notdir $(HANDOFF_FROM_VIEWS)) --stage handoff $(notdir $(HANDOFF_WRITTEN)) -o $@

handoff: final-partition final-top $(HANDOFF)/manifest.tsv
