# Hand-off views of both levels, included by the Makefile

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_TIMEOUT := 900
HANDOFF_LEVELS := dms_partition dms_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODEL_CORNERS := slow typical fast
HANDOFF_SHIFT_MODEL_CORNERS := slow fast

# The top after the batch ECO, in a folder beside the release's: the release's manifest would
# take a folder inside its own for an unlisted file. Release 2.0's partition views are copied in
# beside the ECO top's, so that the folder is a whole hand-off and reads back as one.
HANDOFF_BATCH := $(BUILD)/handoff_batch
HANDOFF_BATCH_BUILD := $(BUILD)/eco/batch

.PHONY: handoff handoff-check

# Copies of the final stage's GDS and parasitics and of the partition's views
# $(call handoff_copy,SOURCE,PRODUCER[,FOLDER])
define handoff_copy
$(or $(3),$(HANDOFF))/$(notdir $(1)): $(2)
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

# Inventories of the spare cells
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_copy,$(BUILD)/$(level)/final/$(level)_spares.csv,$(BUILD)/$(level)/final/$(level)_spares.csv)) \
  $(eval HANDOFF_FROM_FINAL += $(HANDOFF)/$(level)_spares.csv))

# What a session of the hand-off stage reads besides the final layout
handoff_inputs = flow/stages/handoff.tcl $(FLOW_LIBS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc \
  $(wildcard $(FLOW_HOOKS)/*.tcl)

# One session of the hand-off stage on the final layout of a build folder, by default the
# level's own, into a hand-off folder, by default build/handoff. A constraint that names
# nothing fails it.
# $(call handoff_session,LEVEL,VIEW,LOG,ENV,OUTPUTS[,LEVEL_BUILD,FOLDER])
define handoff_session
	mkdir -p $(or $(6),$(BUILD)/$(1))/handoff
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(or $(6),$(BUILD)/$(1)) FLOW_DESIGN=$(1) FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  FLOW_THREADS=$(HANDOFF_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_HANDOFF=$(or $(7),$(HANDOFF)) FLOW_VIEW=$(2) $(4) \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD_EXE) -exit flow/stages/handoff.tcl > $(or $(6),$(BUILD)/$(1))/handoff/$(3).log 2>&1 \
	  || { tail -n 30 $(or $(6),$(BUILD)/$(1))/handoff/$(3).log; rm -f $(5); exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(or $(6),$(BUILD)/$(1))/handoff/$(3).log; then rm -f $(5); exit 1; fi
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
# $(call handoff_constraints,LEVEL,MODE[,LEVEL_BUILD,FOLDER,LIST])
define handoff_constraints
$(or $(4),$(HANDOFF))/$(1)_$(2).sdc: $(or $(3),$(BUILD)/$(1))/final/$(1).odb $(call handoff_inputs,$(1))
	$(call handoff_session,$(1),constraints,constraints_$(2),SIGNOFF_MODE=$(2),$(or $(4),$(HANDOFF))/$(1)_$(2).sdc,$(3),$(4))
$(or $(5),HANDOFF_WRITTEN) += $(or $(4),$(HANDOFF))/$(1)_$(2).sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Timing models of the top, one session a corner with the partition's view of
# that corner: the functional mode at every corner (the typical one for the
# chip's power analysis), and the shift mode at slow and fast for chip-level
# scan through the strip. They are written without the ports' driving cells,
# which their user gives with the chip's own drivers: with them, every arc
# would also count the clock port's driver.
$(BUILD)/dms_top/handoff/dms_top_%_undriven.sdc: $(HANDOFF)/dms_top_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call handoff_model,CORNER,MODE,FILE[,LEVEL_BUILD,FOLDER,LIST])
define handoff_model
$(or $(5),$(HANDOFF))/$(3): $(or $(4),$(BUILD)/dms_top)/final/dms_top.odb $(or $(4),$(BUILD)/dms_top)/handoff/dms_top_$(2)_undriven.sdc \
  $(PARTITION_VIEWS)/dms_partition_slow.lib $(call handoff_inputs,dms_top)
	$(call handoff_session,dms_top,model,model_$(2)_$(1),FLOW_CORNER=$(1) FLOW_MODEL_MODE=$(2) \
	  FLOW_MODEL_SDC=$(or $(4),$(BUILD)/dms_top)/handoff/dms_top_$(2)_undriven.sdc FLOW_MODEL_FILE=$(3),$(or $(5),$(HANDOFF))/$(3),$(4),$(5))
$(or $(6),HANDOFF_WRITTEN) += $(or $(5),$(HANDOFF))/$(3)
endef
$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_model,$(corner),func,dms_top_$(corner).lib)))
$(foreach corner,$(HANDOFF_SHIFT_MODEL_CORNERS),$(eval $(call handoff_model,$(corner),shift,dms_top_shift_$(corner).lib)))

# The manifest names each file with its level, corner or mode and the stage
# that wrote it
HANDOFF_FILES := $(HANDOFF_FROM_FINAL) $(HANDOFF_FROM_VIEWS) $(HANDOFF_WRITTEN)

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --stage final $(notdir $(HANDOFF_FROM_FINAL)) \
	  --stage views $(notdir $(HANDOFF_FROM_VIEWS)) --stage handoff $(notdir $(HANDOFF_WRITTEN)) -o $@

# The top after the batch ECO: its own views from the ECO's final layout, and copies of the
# partition's views from the release's folder
HANDOFF_BATCH_FROM_FINAL := $(HANDOFF_BATCH)/dms_top.gds $(HANDOFF_BATCH)/dms_top_spares.csv $(HANDOFF_BATCH)/dms_top_spare_reach.csv
$(eval $(call handoff_copy,$(HANDOFF_BATCH_BUILD)/final/dms_top_spare_reach.csv,$(HANDOFF_BATCH_BUILD)/final/dms_top_spare_reach.csv,$(HANDOFF_BATCH)))
$(eval $(call handoff_copy,$(HANDOFF_BATCH_BUILD)/final/dms_top_spares.csv,$(HANDOFF_BATCH_BUILD)/final/dms_top_spares.csv,$(HANDOFF_BATCH)))
$(eval $(call handoff_copy,$(HANDOFF_BATCH_BUILD)/final/dms_top.gds,$(HANDOFF_BATCH_BUILD)/final/dms_top.gds,$(HANDOFF_BATCH)))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(HANDOFF_BATCH_BUILD)/final/dms_top_$(corner).spef,$(HANDOFF_BATCH_BUILD)/final/dms_top_slow.spef,$(HANDOFF_BATCH))) \
  $(eval HANDOFF_BATCH_FROM_FINAL += $(HANDOFF_BATCH)/dms_top_$(corner).spef))

HANDOFF_BATCH_FROM_RELEASE :=
$(foreach file,$(filter $(HANDOFF)/dms_partition%,$(HANDOFF_FROM_FINAL) $(HANDOFF_FROM_VIEWS) $(HANDOFF_WRITTEN)), \
  $(eval $(call handoff_copy,$(file),$(file),$(HANDOFF_BATCH))) \
  $(eval HANDOFF_BATCH_FROM_RELEASE += $(HANDOFF_BATCH)/$(notdir $(file))))

HANDOFF_BATCH_WRITTEN := $(HANDOFF_BATCH)/dms_top.v $(HANDOFF_BATCH)/dms_top_pg.v $(HANDOFF_BATCH)/dms_top.lef
$(HANDOFF_BATCH_WRITTEN) &: $(HANDOFF_BATCH_BUILD)/final/dms_top.odb $(call handoff_inputs,dms_top)
	$(call handoff_session,dms_top,netlist,netlist,,$(HANDOFF_BATCH_WRITTEN),$(HANDOFF_BATCH_BUILD),$(HANDOFF_BATCH))

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,dms_top,$(mode),$(HANDOFF_BATCH_BUILD),$(HANDOFF_BATCH),HANDOFF_BATCH_WRITTEN)))

$(HANDOFF_BATCH_BUILD)/handoff/dms_top_%_undriven.sdc: $(HANDOFF_BATCH)/dms_top_%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_model,$(corner),func,dms_top_$(corner).lib,$(HANDOFF_BATCH_BUILD),$(HANDOFF_BATCH),HANDOFF_BATCH_WRITTEN)))
$(foreach corner,$(HANDOFF_SHIFT_MODEL_CORNERS),$(eval $(call handoff_model,$(corner),shift,dms_top_shift_$(corner).lib,$(HANDOFF_BATCH_BUILD),$(HANDOFF_BATCH),HANDOFF_BATCH_WRITTEN)))

HANDOFF_BATCH_FILES := $(HANDOFF_BATCH_FROM_FINAL) $(HANDOFF_BATCH_FROM_RELEASE) $(HANDOFF_BATCH_WRITTEN)

$(HANDOFF_BATCH)/manifest.tsv: $(HANDOFF_BATCH_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_BATCH) --stage final $(notdir $(HANDOFF_BATCH_FROM_FINAL)) \
	  --stage release $(notdir $(HANDOFF_BATCH_FROM_RELEASE)) --stage handoff $(notdir $(HANDOFF_BATCH_WRITTEN)) -o $@

handoff: final-partition final-top eco-batch $(HANDOFF)/manifest.tsv $(HANDOFF_BATCH)/manifest.tsv
	$(MAKE) --no-print-directory handoff-check

# Read-back of the views as their users read them, the release's and then the
# batch ECO's. HANDOFF_CHECKED and HANDOFF_BATCH_CHECKED may name other
# folders of views.
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_BATCH_CHECKED ?= $(HANDOFF_BATCH)
HANDOFF_CHECK_WORK := $(BUILD)/handoff_check
HANDOFF_PYTHON ?= $(PYTHON_EXE)

# Ports at which the top's model is compared with its routed netlist, as
# CLOCK:PORT, and the difference that passes
HANDOFF_MODEL_PORTS := reg_clk:reg_req reg_clk:reg_write reg_clk:reg_addr[0] reg_clk:reg_wdata[0] \
  reg_clk:reg_ack reg_clk:reg_rdata[0] \
  clk:raw_valid clk:raw_first clk:raw_data[0] clk:raw_ready \
  clk:rgb_ready clk:rgb_valid clk:rgb_last clk:rgb_data[0] \
  clk:scan_in[0] clk:scan_in[9] reg_clk:scan_in[10] clk:scan_out[0] clk:scan_out[9] reg_clk:scan_out[10]
# Ports of the shift mode: the chains' ends and the scan enable
HANDOFF_SHIFT_MODEL_PORTS := clk:scan_in[0] clk:scan_in[9] reg_clk:scan_in[10] clk:scan_out[0] clk:scan_out[9] \
  reg_clk:scan_out[10] clk:scan_en
HANDOFF_MODEL_TOLERANCE := 2

HANDOFF_CHECK_STEPS := handoff-check-manifest handoff-check-pins handoff-check-sdc handoff-check-layout \
  handoff-check-timing handoff-check-supply handoff-check-model
HANDOFF_BATCH_CHECK_STEPS := $(HANDOFF_CHECK_STEPS:handoff-check-%=handoff-check-batch-%) handoff-check-batch-lef

.PHONY: $(HANDOFF_CHECK_STEPS) $(HANDOFF_BATCH_CHECK_STEPS)

handoff-check:
	@passed=0; failed=0; \
	for step in $(HANDOFF_CHECK_STEPS) $(HANDOFF_BATCH_CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

handoff-check-manifest:
	@python3 scripts/handoff_manifest.py --check --folder $(HANDOFF_CHECKED) -o $(HANDOFF_CHECKED)/manifest.tsv

# The pins are the contract with the chip: each level's abstract keeps release 1.3's outline,
# pins and pin shapes
HANDOFF_PIN_REFERENCE := tests/fixtures/release_1_3

handoff-check-pins:
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/lef_pins.py $(HANDOFF_CHECKED)/$$level.lef $(HANDOFF_PIN_REFERENCE)/$$level.lef || failed=1; \
	done; \
	test $$failed -eq 0

handoff-check-sdc:
	@python3 scripts/handoff_sdc.py $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKED)/$(level)_$(mode).sdc))

handoff-check-layout:
	@test -n "$(HANDOFF_PYTHON)" || { echo "FAIL handoff_layout: no Python with the klayout module (PYTHON_EXE)"; exit 1; }
	@timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PYTHON) scripts/handoff_layout.py $(HANDOFF_CHECKED); status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL handoff_layout: timed out after $(HANDOFF_TIMEOUT) s"; fi; \
	exit $$status

# A timer session of the read-back. It passes on exit 0 with its own PASS line
# and no name that the timer could not find.
# $(call handoff_reading,SCRIPT,LOG,VERDICT,ENV)
define handoff_reading
	$(4) timeout $(HANDOFF_TIMEOUT) $(OPENROAD_EXE) -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(2); \
	if [ $$status -eq 124 ]; then echo "FAIL $(3): timed out after $(HANDOFF_TIMEOUT) s"; fi; \
	if grep -qiE "not found|^Error" $(2); then grep -iE "not found|^Error" $(2) | sort | uniq -c | head -n 5; status=1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS $(3):" $(2); then \
	  echo "FAIL $(3): exit $$status, see $(2)"; failed=1; \
	fi
endef

handoff-check-timing:
	@rm -rf $(HANDOFF_CHECK_WORK)/timing && mkdir -p $(HANDOFF_CHECK_WORK)/timing
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(call handoff_reading,scripts/handoff_timing.tcl,$(HANDOFF_CHECK_WORK)/timing/$${level}_$${mode}_$$corner.log,handoff_timing $$level $$mode $$corner, \
	        HANDOFF_DIR=$(HANDOFF_CHECKED) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner); \
	    done; \
	  done; \
	done; \
	test $$failed -eq 0

handoff-check-supply:
	@rm -rf $(HANDOFF_CHECK_WORK)/supply && mkdir -p $(HANDOFF_CHECK_WORK)/supply
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_reading,scripts/handoff_supply.tcl,$(HANDOFF_CHECK_WORK)/supply/$$level.log,handoff_supply $$level, \
	    HANDOFF_DIR=$(HANDOFF_CHECKED) HANDOFF_LEVEL=$$level); \
	done; \
	test $$failed -eq 0

# Each model in the timer, as one instance in a shell with the top's ports,
# against the routed netlist, both under its mode's constraints without
# driving cells, as the model was written
# $(call handoff_model_check,CORNER,MODE,FILE,PORTS)
define handoff_model_check
	  tag=$(2)_$(1); \
	  for subject in routed model; do \
	    $(call handoff_reading,scripts/handoff_ports.tcl,$(HANDOFF_CHECK_WORK)/model/$${subject}_$$tag.log,handoff_ports $$subject $(1), \
	      HANDOFF_DIR=$(HANDOFF_CHECKED) HANDOFF_SUBJECT=$$subject HANDOFF_CORNER=$(1) HANDOFF_MODEL_FILE=$(3) \
	      HANDOFF_SDC=$(HANDOFF_CHECK_WORK)/model/dms_top_$(2)_undriven.sdc HANDOFF_PORTS='$(4)' \
	      HANDOFF_OUTPUT=$(HANDOFF_CHECK_WORK)/model/$${subject}_$$tag.tsv); \
	  done; \
	  python3 scripts/handoff_model.py --corner $(2):$(1) --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	    --routed $(HANDOFF_CHECK_WORK)/model/routed_$$tag.tsv --model $(HANDOFF_CHECK_WORK)/model/model_$$tag.tsv \
	    -o $(HANDOFF_CHECK_WORK)/model/compare_$$tag.tsv || failed=1;
endef

handoff-check-model:
	@rm -rf $(HANDOFF_CHECK_WORK)/model && mkdir -p $(HANDOFF_CHECK_WORK)/model
	@for mode in $(HANDOFF_MODES); do \
	  grep -v '^set_driving_cell' $(HANDOFF_CHECKED)/dms_top_$$mode.sdc > $(HANDOFF_CHECK_WORK)/model/dms_top_$${mode}_undriven.sdc; \
	done
	@failed=0; \
	$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call handoff_model_check,$(corner),func,dms_top_$(corner).lib,$(HANDOFF_MODEL_PORTS))) \
	$(foreach corner,$(HANDOFF_SHIFT_MODEL_CORNERS),$(call handoff_model_check,$(corner),shift,dms_top_shift_$(corner).lib,$(HANDOFF_SHIFT_MODEL_PORTS))) \
	test $$failed -eq 0

# The same read-back of the batch ECO's folder
# $(call handoff_check_batch,STEP)
define handoff_check_batch
$(1:handoff-check-%=handoff-check-batch-%):
	@$$(MAKE) --no-print-directory $(1) HANDOFF_CHECKED=$$(HANDOFF_BATCH_CHECKED) HANDOFF_CHECK_WORK=$$(HANDOFF_CHECK_WORK)/batch
endef
$(foreach step,$(HANDOFF_CHECK_STEPS),$(eval $(call handoff_check_batch,$(step))))

# Pins and outline are frozen by the ECO, so the abstract of its top must equal the release's in
# outline, pins, pin shapes and obstructions. The writer orders the pins of the ECO top otherwise.
handoff-check-batch-lef:
	@python3 scripts/lef_compare.py $(HANDOFF_CHECKED)/dms_top.lef $(HANDOFF_BATCH_CHECKED)/dms_top.lef
