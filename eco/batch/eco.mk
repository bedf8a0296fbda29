# Release 2.1: the batch count clear and wrap as a metal-only ECO on release 2.0's routed top,
# included by the Makefile. The sources are copied into the build folder and patched there, so
# that rtl/, model/ and tb/ keep rebuilding release 2.0.

ECO_BATCH := $(BUILD)/eco/batch
ECO_BATCH_SRC := $(ECO_BATCH)/src
ECO_BATCH_PATCHES := $(sort $(wildcard eco/batch/*.patch))
ECO_BATCH_FILES := $(wildcard eco/batch/tb/*.sv eco/batch/tb/*.svh)
ECO_BATCH_FROZEN := $(SHARED_RTL) $(call level_rtl,rtl/partition) $(call level_rtl,rtl/top) \
  $(wildcard rtl/models/*.sv tb/*.sv tb/*.svh model/*.py) $(shell find tests/cases -type f) designs/dms_top.json

.PHONY: eco-batch eco-batch-src eco-batch-synth

# Patched copy of the sources
eco-batch-src: $(ECO_BATCH_SRC)/applied

$(eval $(call stamp,$(ECO_BATCH)/src.inputs,$(ECO_BATCH_FROZEN) $(ECO_BATCH_PATCHES) $(ECO_BATCH_FILES) eco/batch/eco.mk eco/relocate_design.py))
$(ECO_BATCH_SRC)/applied: $(ECO_BATCH)/src.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $(ECO_BATCH_FROZEN) $(@D)
	for patch in $(ECO_BATCH_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	$(if $(ECO_BATCH_FILES),mkdir -p $(@D)/tb && cp $(ECO_BATCH_FILES) $(@D)/tb/)
	python3 eco/relocate_design.py $(@D)/designs/dms_top.json $(@D)
	@# The record of the patched files' contents, which the later steps' stamps read
	cd $(@D) && find . -type f -not -name applied | LC_ALL=C sort | xargs sha256sum > applied.new && mv applied.new applied

# Synthesis of the patched top, as the release's top was synthesized
ECO_BATCH_TOP_RTL = $(patsubst %,$(ECO_BATCH_SRC)/%,$(TOP_RTL))
ECO_BATCH_SYNTH := $(ECO_BATCH)/synth
ECO_BATCH_NETLIST := $(ECO_BATCH_SYNTH)/dms_top.v

eco-batch-synth: $(ECO_BATCH_NETLIST)

$(ECO_BATCH_TOP_RTL): $(ECO_BATCH_SRC)/applied ;
$(eval $(call stamp,$(ECO_BATCH)/synth.inputs,$(ECO_BATCH_TOP_RTL) constraints/dms_top.sdc tools/synth.tcl tools/tools.mk))
$(ECO_BATCH_NETLIST): $(ECO_BATCH)/synth.inputs
	$(call synthesize,dms_top,$(ECO_BATCH_SYNTH),constraints/dms_top.sdc,$(ECO_BATCH_TOP_RTL),$(TOP_MACRO_LIBS),dms_partition)

# The cone plan, from release 2.0's final layout and its spare inventory. The page is committed,
# and the build stops if the plan made now differs from it.
ECO_BATCH_RELEASED := $(BUILD)/dms_top/final
ECO_BATCH_PLAN_INPUTS := $(ECO_BATCH_RELEASED)/dms_top.v $(ECO_BATCH_RELEASED)/dms_top.def $(ECO_BATCH_RELEASED)/dms_top_spares.csv \
  eco/batch/cone.txt eco/batch/plan.py scripts/netlist.py
ECO_BATCH_PLAN_ARGS = --netlist $(ECO_BATCH_RELEASED)/dms_top.v --def $(ECO_BATCH_RELEASED)/dms_top.def \
  --spares $(ECO_BATCH_RELEASED)/dms_top_spares.csv --cone eco/batch/cone.txt

# The released top's netlist and DEF are written by its final stage
$(ECO_BATCH_RELEASED)/dms_top.v $(ECO_BATCH_RELEASED)/dms_top.def: $(ECO_BATCH_RELEASED)/dms_top.odb ;

# The edits are rewritten only when their content changes, so that the stages behind them rerun
# on content alone
$(eval $(call stamp,$(ECO_BATCH)/plan.inputs,$(ECO_BATCH_PLAN_INPUTS) eco/batch/plan.rst))
$(ECO_BATCH)/edits.txt: $(ECO_BATCH)/plan.inputs
	mkdir -p $(@D)
	python3 eco/batch/plan.py $(ECO_BATCH_PLAN_ARGS) --plan eco/batch/plan.rst --check --edits $@.new --used $(ECO_BATCH)/used.txt
	if cmp -s $@.new $@; then rm $@.new; touch -r $@ $(ECO_BATCH)/used.txt; else mv $@.new $@; fi

# Writes the plan page again after a change of the cone or of the release
eco-batch-plan: $(ECO_BATCH_PLAN_INPUTS)
	python3 eco/batch/plan.py $(ECO_BATCH_PLAN_ARGS) --plan eco/batch/plan.rst

.PHONY: eco-batch-plan

# Routing of the planned nets in a scratch copy, with every other net held, and the splice of
# their wires into release 2.0's DEF
ECO_BATCH_ENV = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BATCH) FLOW_DESIGN=dms_top FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS)

$(eval $(call stamp,$(ECO_BATCH)/route.inputs,$(ECO_BATCH)/edits.txt $(ECO_BATCH_RELEASED)/dms_top.def eco/batch/route.tcl \
  $(FLOW_LIBS) flow/dms_top/setup.tcl))
$(ECO_BATCH)/route/scratch.def: $(ECO_BATCH)/route.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(ECO_BATCH_ENV) ECO_RELEASED_DEF=$(ECO_BATCH_RELEASED)/dms_top.def ECO_EDITS=$(ECO_BATCH)/edits.txt ECO_OUT=$(@D) \
	  $(OPENROAD_EXE) -exit eco/batch/route.tcl > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	@if [ -s $(@D)/route_drc.rpt ]; then echo "eco-batch: the scratch route left violations, see $(@D)/route_drc.rpt"; rm $@; exit 1; fi

$(ECO_BATCH)/splice/dms_top.def: $(ECO_BATCH)/route/scratch.def eco/batch/splice.py
	mkdir -p $(@D)
	python3 eco/batch/splice.py $(ECO_BATCH_RELEASED)/dms_top.def $< $(ECO_BATCH)/edits.txt $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The final stage: the spliced DEF read back, checked and saved
$(eval $(call stamp,$(ECO_BATCH)/final.inputs,$(ECO_BATCH)/splice/dms_top.def eco/batch/final.tcl $(FLOW_LIBS) \
  flow/dms_top/setup.tcl flow/dms_top/clock.tcl constraints/dms_top.sdc $(PARTITION_VIEWS)/dms_partition_slow.lib))
$(ECO_BATCH)/final/dms_top.odb: $(ECO_BATCH)/final.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	$(ECO_BATCH_ENV) ECO_DEF=$(ECO_BATCH)/splice/dms_top.def $(OPENROAD_EXE) -exit eco/batch/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -n 30 $(@D)/final.log; rm -f $@; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(@D)/final.log; then rm $@; exit 1; fi
	@if [ -s $(@D)/route_drc.rpt ]; then echo "eco-batch: the ECO top has routing violations, see $(@D)/route_drc.rpt"; rm $@; exit 1; fi

# Parasitics by sign-off's extractor, and timing on them, a session a corner
$(ECO_BATCH)/final/dms_top_slow.spef: $(ECO_BATCH)/final/dms_top.odb flow/stages/extract.tcl
	FLOW_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TOP_MACRO_LEFS)" FLOW_DEF=$(@D)/dms_top.def FLOW_OUT=$(@D) FLOW_DESIGN=dms_top \
	  $(FLOW_EXTRACTOR) -no_init -threads 1 -exit flow/stages/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 30 $(@D)/extract.log; exit 1; }

$(ECO_BATCH)/final/timing_extracted.rpt: $(ECO_BATCH)/final/dms_top_slow.spef flow/stages/final_timing.tcl
	for corner in slow fast; do \
	  $(ECO_BATCH_ENV) FLOW_CORNER=$$corner $(OPENROAD_EXE) -exit flow/stages/final_timing.tcl > $(@D)/final_timing_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/final_timing_$$corner.log; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $(@D)/final_timing_$$corner.log; then exit 1; fi; \
	done
	{ sed -n 1,2p $(@D)/timing_extracted_slow.rpt; sed -n 3,4p $(@D)/timing_extracted_fast.rpt; } > $@

# Stream-out, as the release's top is streamed out
$(ECO_BATCH)/final/dms_top.gds: $(ECO_BATCH)/final/dms_top.odb $(PARTITION_OWN_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/dms_top.lyt --reference-dir $(@D) --lef-files $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TOP_MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=dms_top -rd in_def=$(@D)/dms_top.def \
	  -rd in_files="$(FLOW_CELL_GDS) $(PARTITION_OWN_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/dms_top.lyt \
	  -rd out_file=$(@D)/partial.gds -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 30 $(@D)/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@if grep -E "^\[ERROR\]" $(@D)/gds.log; then rm -f $(@D)/partial.gds; exit 1; fi
	strm2gds --no-timestamps $(@D)/partial.gds $@
	rm $(@D)/partial.gds

# Slack and load slew of every net that the ECO made, at both corners
$(ECO_BATCH)/final/eco_paths.txt: $(ECO_BATCH)/final/dms_top_slow.spef eco/batch/paths.tcl
	for corner in slow fast; do \
	  $(ECO_BATCH_ENV) FLOW_CORNER=$$corner $(OPENROAD_EXE) -exit eco/batch/paths.tcl > $(@D)/eco_paths_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/eco_paths_$$corner.log; exit 1; }; \
	done
	{ echo "# slow corner"; cat $(@D)/eco_paths_slow.txt; echo "# fast corner"; cat $(@D)/eco_paths_fast.txt; } > $@

# The inventory after the ECO: every spare with the net that a used one now drives, and what each
# control register still finds within reach
$(ECO_BATCH)/final/dms_top_spares.csv: $(ECO_BATCH)/final/dms_top.odb $(ECO_BATCH)/edits.txt scripts/spare_inventory.py
	python3 scripts/spare_inventory.py $(@D)/dms_top.def --used $(ECO_BATCH)/used.txt -o $@

$(ECO_BATCH)/final/dms_top_spare_reach.csv: $(ECO_BATCH)/final/dms_top.odb $(ECO_BATCH)/edits.txt scripts/check_spares.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/dms_top FLOW_DESIGN=dms_top FLOW_DEF=$(@D)/dms_top.def \
	  SPARES_USED=$(ECO_BATCH)/used.txt SPARES_REACH_CSV=$@.new $(FLOW_VIEWER) -exit scripts/check_spares.tcl > $(@D)/spare_reach.log 2>&1 \
	  || { grep -E "^(FAIL|check)" $(@D)/spare_reach.log; rm -f $@.new; exit 1; }
	grep -q "^check: all passed" $(@D)/spare_reach.log && mv $@.new $@

eco-batch: eco-batch-src eco-batch-synth $(ECO_BATCH)/final/dms_top.gds $(ECO_BATCH)/final/timing_extracted.rpt \
  $(ECO_BATCH)/final/eco_paths.txt $(ECO_BATCH)/final/dms_top_spares.csv $(ECO_BATCH)/final/dms_top_spare_reach.csv

# Release 2.0's bench on release 2.0's RTL and on the patched RTL, with a trace of every port
# transfer. The traces must be equal line by line but for the batch count, STATUS bits 31:16:
# the framing_count run writes ERROR_CLEAR with every bit but 0 and 1 set, as release 2.0's
# "bits without a field are ignored" allowed, and on the patched RTL bit 2 then clears the count.
# The data that the port returns with a write is the last read's, so it differs in the same bits.
# That run's last check of the count fails on the patched RTL, and only that check may.
ECO_BATCH_COMPARE := $(ECO_BATCH)/compare
ECO_BATCH_COMPARE_ALLOW := --read-bits 02:ffff0000 --write-rdata-bits ffff0000
ECO_BATCH_COMPARE_FAILS_framing_count := framing_breaks, STATUS at the end: register 02 reads
eco_batch_design_list = python3 -c "import json, sys; d = json.load(open('designs/dms_top.json')); print('\n'.join(eval(sys.argv[1])))"

eco-batch-compare: $(ECO_BATCH_SRC)/applied eco/port_trace.sv eco/compare_traces.py
	rm -rf $(ECO_BATCH_COMPARE) && mkdir -p $(ECO_BATCH_COMPARE)
	$(eco_batch_design_list) "d['files']" > $(ECO_BATCH_COMPARE)/released.f
	$(eco_batch_design_list) "d['files']" | sed 's|^|$(ECO_BATCH_SRC)/|' > $(ECO_BATCH_COMPARE)/patched.f
	for side in released patched; do \
	  ls rtl/models/*.sv >> $(ECO_BATCH_COMPARE)/$$side.f; \
	  $(eco_batch_design_list) "d['bench']['files']" >> $(ECO_BATCH_COMPARE)/$$side.f; \
	  echo eco/port_trace.sv >> $(ECO_BATCH_COMPARE)/$$side.f; \
	  $(call two_state_bench,$(ECO_BATCH_COMPARE)/$$side,dms_tb,$(ECO_BATCH_COMPARE)/$$side.f); \
	done
	status=0; \
	for run in $$($(eco_batch_design_list) "[p.split()[0].split('=')[1] for p in d['bench']['plusargs']]"); do \
	  args=$$($(eco_batch_design_list) "[p for p in d['bench']['plusargs'] if p.split()[0] == '+test=$$run']"); \
	  for side in released patched; do \
	    timeout 300 $(ECO_BATCH_COMPARE)/$$side/Vdms_tb $$args +period_ns=0.889 > $(ECO_BATCH_COMPARE)/$$side.$$run.log 2>&1 \
	      || { echo "$$side $$run: exit $$?"; if [ $$side = released ] || [ $$run != framing_count ]; then status=1; fi; }; \
	  done; \
	  echo -n "$$run: "; \
	  fails=""; if [ $$run = framing_count ]; then fails="$(ECO_BATCH_COMPARE_FAILS_framing_count)"; fi; \
	  python3 eco/compare_traces.py $(ECO_BATCH_COMPARE)/released.$$run.log $(ECO_BATCH_COMPARE)/patched.$$run.log \
	    $(ECO_BATCH_COMPARE_ALLOW) $${fails:+--changed-fails "$$fails"} || status=1; \
	done; \
	exit $$status

.PHONY: eco-batch-compare

# Pictures of the changed area, after the ECO and in release 2.0, with the used spares and the
# nets whose wires change highlighted
eco-batch-pictures: $(ECO_BATCH)/final/dms_top.odb eco/changed_area.tcl
	rm -f $(ECO_BATCH)/changed_area.txt
	sed -n 's/^reroute //p' $(ECO_BATCH)/edits.txt | tr ' ' '\n' > $(ECO_BATCH)/rerouted.txt
	for side in after before; do \
	  if [ $$side = after ]; then def=$(ECO_BATCH)/final/dms_top.def; else def=$(ECO_BATCH_RELEASED)/dms_top.def; fi; \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BATCH) FLOW_DESIGN=dms_top ECO_DEF=$$def ECO_CELLS=$(ECO_BATCH)/used.txt \
	    ECO_NETS=$(ECO_BATCH)/rerouted.txt ECO_AREA=$(ECO_BATCH)/changed_area.txt ECO_IMAGE=$(ECO_BATCH)/changed_$$side.png \
	    QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -exit eco/changed_area.tcl > $(ECO_BATCH)/changed_$$side.log 2>&1 \
	    || { tail -n 30 $(ECO_BATCH)/changed_$$side.log; exit 1; }; \
	done

.PHONY: eco-batch-pictures

# The own checks that judge the ECO top: scan shift with the used spare flip-flop outside scan,
# the four-state reset check of its netlist, the spare check with the used spares, flat timing
# with the partition, and the IR drop of the partition and the ECO top added up
ECO_BATCH_OWN := OWN_CHECKS=$(BUILD)/own_checks_batch OWN_STAGE=final TOP_CHECK_NETLIST=$(ECO_BATCH)/final/dms_top.v \
  TOP_CHECK_DEF=$(ECO_BATCH)/final/dms_top.def FLAT_TOP_NETLIST=$(ECO_BATCH)/final/dms_top.v \
  FLAT_TOP_SPEF=$(ECO_BATCH)/final/dms_top_CORNER.spef SCAN_USED_SPARES=$(ECO_BATCH)/used.txt \
  LEVEL_REPORTS="$(BUILD)/signoff/dms_partition/report.json $(BUILD)/signoff/dms_top_batch/report.json"
ECO_BATCH_OWN_STEPS := check-scan-dms_top check-reset-unknowns-final check-spares-batch check-flat-timing check-ir-drop \
  check-nets-batch check-masks-batch

own-checks-batch:
	@passed=0; failed=0; \
	for step in $(ECO_BATCH_OWN_STEPS); do \
	  echo "== $$step (ECO top)"; \
	  if $(MAKE) --no-print-directory $$step $(ECO_BATCH_OWN); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-spares-batch:
	@mkdir -p $(OWN_CHECKS)/spares
	@FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/dms_top FLOW_DESIGN=dms_top FLOW_DEF=$(ECO_BATCH)/final/dms_top.def \
	  SPARES_USED=$(ECO_BATCH)/used.txt $(FLOW_VIEWER) -exit scripts/check_spares.tcl > $(OWN_CHECKS)/spares/batch.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check)" $(OWN_CHECKS)/spares/batch.log; \
	if [ $$status -ne 0 ] || ! grep -q "^check: all passed" $(OWN_CHECKS)/spares/batch.log; then \
	  echo "FAIL check-spares-batch: exit $$status, see $(OWN_CHECKS)/spares/batch.log"; exit 1; fi

# The ECO's DEF differs from the release's in the planned nets alone, with the pins that the
# plan's edits give
check-nets-batch:
	@python3 eco/batch/check_nets.py $(ECO_BATCH_RELEASED)/dms_top.def $(ECO_BATCH)/final/dms_top.def $(ECO_BATCH)/edits.txt

# The masks that the ECO costs: the GDS of the ECO top against the release's, layer by layer.
# Only the routing layers up to M5 may change. The stream-out writes the DEF's placement
# blockages on 31/0, which the kit's layer table does not name and which is no mask.
ECO_BATCH_MAY_CHANGE := M1 V1 M2 V2 M3 V3 M4 V4 M5
check-masks-batch:
	@mkdir -p $(OWN_CHECKS)/masks
	@$(or $(PYTHON_EXE),python3) scripts/gds_layers.py $(ECO_BATCH_RELEASED)/dms_top.gds $(ECO_BATCH)/final/dms_top.gds \
	  --may-change $(ECO_BATCH_MAY_CHANGE) --layer-name PLACEMENT_BLK=31/0 --csv $(OWN_CHECKS)/masks/batch.csv \
	  > $(OWN_CHECKS)/masks/batch.txt 2>&1; status=$$?; \
	sed -n '/^base layers:/,$$p' $(OWN_CHECKS)/masks/batch.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL check-masks-batch: exit $$status, see $(OWN_CHECKS)/masks/batch.txt"; exit 1; fi

.PHONY: own-checks-batch check-spares-batch check-nets-batch check-masks-batch
