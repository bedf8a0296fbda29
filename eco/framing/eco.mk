# ECO of release 1.2's top: the framing-break status bit and count, included by the Makefile.
# The frozen sources are copied into the build folder and patched there, so that rtl/ and tb/
# keep rebuilding release 1.2.

ECO_FRAMING := $(BUILD)/eco/framing
ECO_FRAMING_SRC := $(ECO_FRAMING)/src
ECO_FRAMING_PATCHES := $(sort $(wildcard eco/framing/*.patch))
ECO_FRAMING_FILES := $(wildcard eco/framing/tb/*.sv eco/framing/tb/*.svh)
ECO_FRAMING_FROZEN := $(SHARED_RTL) $(call level_rtl,rtl/partition) $(call level_rtl,rtl/top) \
  $(wildcard rtl/models/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f) designs/dms_top.json

.PHONY: eco-framing eco-framing-src eco-framing-synth

# Case folders of the framing-break runs, written by the copy's patched model
ECO_FRAMING_CASES := $(ECO_FRAMING_SRC)/tests/cases/framing_saturation/steps.hex

eco-framing-src: $(ECO_FRAMING_CASES)

$(ECO_FRAMING_CASES): $(ECO_FRAMING_SRC)/applied eco/framing/framing_cases.py
	python3 eco/framing/framing_cases.py $(ECO_FRAMING_SRC) $(ECO_FRAMING_SRC)/tests/cases

eco-framing: eco-framing-src eco-framing-synth

# Patched copy of the frozen sources
eco-framing-src: $(ECO_FRAMING_SRC)/applied

$(eval $(call stamp,$(ECO_FRAMING)/src.inputs,$(ECO_FRAMING_FROZEN) $(ECO_FRAMING_PATCHES) $(ECO_FRAMING_FILES) eco/framing/eco.mk eco/framing/relocate_design.py))
$(ECO_FRAMING_SRC)/applied: $(ECO_FRAMING)/src.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $(ECO_FRAMING_FROZEN) $(@D)
	for patch in $(ECO_FRAMING_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	$(if $(ECO_FRAMING_FILES),mkdir -p $(@D)/tb && cp $(ECO_FRAMING_FILES) $(@D)/tb/)
	python3 eco/framing/relocate_design.py $(@D)/designs/dms_top.json $(@D)
	@# The record of the patched files' contents, which the later steps' stamps read
	cd $(@D) && find . -type f -not -name applied | LC_ALL=C sort | xargs sha256sum > applied.new && mv applied.new applied

# Synthesis of the patched top, as the release's top was synthesized
ECO_FRAMING_TOP_RTL = $(patsubst %,$(ECO_FRAMING_SRC)/%,$(TOP_RTL))
ECO_FRAMING_SYNTH := $(ECO_FRAMING)/synth
ECO_FRAMING_NETLIST := $(ECO_FRAMING_SYNTH)/dms_top.v

eco-framing-synth: $(ECO_FRAMING_NETLIST)

$(ECO_FRAMING_TOP_RTL): $(ECO_FRAMING_SRC)/applied ;
$(eval $(call stamp,$(ECO_FRAMING)/synth.inputs,$(ECO_FRAMING_TOP_RTL) constraints/dms_top.sdc tools/synth.tcl tools/tools.mk))
$(ECO_FRAMING_NETLIST): $(ECO_FRAMING)/synth.inputs
	$(call synthesize,dms_top,$(ECO_FRAMING_SYNTH),constraints/dms_top.sdc,$(ECO_FRAMING_TOP_RTL),$(TOP_MACRO_LIBS),dms_partition)

# The plan: every point whose logic the patch changes, with the cone that drives it
ECO_FRAMING_RELEASED_SYNTH := $(TOP_NETLIST)
ECO_FRAMING_RELEASED := $(BUILD)/dms_top/final
ECO_FRAMING_CELL_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(filter %_$(group)_LVT_SS_nldm_211120.lib.gz %_$(group)_LVT_SS_nldm_220122.lib.gz %_$(group)_LVT_SS_nldm_220123.lib,$(SLOW_LIBS)))
ECO_FRAMING_LEFS := $(PARTITION_VIEWS)/dms_partition.lef $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO_FRAMING)/cones.tcl: $(ECO_FRAMING_NETLIST) $(ECO_FRAMING_RELEASED_SYNTH) $(ECO_FRAMING_RELEASED)/dms_top.odb \
  eco/framing/cone_patch.py scripts/netlist.py
	python3 eco/framing/cone_patch.py $(addprefix --liberty ,$(ECO_FRAMING_CELL_LIBS)) $(addprefix --lef ,$(ECO_FRAMING_LEFS)) \
	  --patterns 262144 --released $(ECO_FRAMING_RELEASED_SYNTH) --patched $(ECO_FRAMING_NETLIST) \
	  --layout $(ECO_FRAMING_RELEASED)/dms_top.v -o $@ --summary $(ECO_FRAMING)/cones.txt

# One ECO stage on the database of the one before it
# $(call eco_framing_stage,STAGE,SCRIPT,INPUTS,ENV)
ECO_FRAMING_ENV = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_FRAMING) FLOW_DESIGN=dms_top FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS)
define eco_framing_stage
$(call stamp,$(ECO_FRAMING)/$(1).inputs,$(2) $(3) flow/dms_top/setup.tcl flow/dms_top/clock.tcl flow/dms_top/eco.tcl \
  constraints/dms_top.sdc $(FLOW_LIBS) $(wildcard $(FLOW_HOOKS)/*.tcl))
$(ECO_FRAMING)/$(1)/dms_top.odb: $(ECO_FRAMING)/$(1).inputs
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(ECO_FRAMING_ENV) $(4) $(OPENROAD_EXE) -exit $(2) > $$(@D)/$(1).log 2>&1 || { tail -n 30 $$(@D)/$(1).log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $$(@D)/$(1).log; then rm $$@; exit 1; fi
endef

# Parasitics of a stage's DEF by sign-off's extractor
# $(call eco_framing_extract,STAGE)
define eco_framing_extract
$(ECO_FRAMING)/$(1)/dms_top_slow.spef: $(ECO_FRAMING)/$(1)/dms_top.odb flow/stages/extract.tcl
	FLOW_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TOP_MACRO_LEFS)" FLOW_DEF=$$(@D)/dms_top.def FLOW_OUT=$$(@D) FLOW_DESIGN=dms_top \
	  $(FLOW_EXTRACTOR) -no_init -threads 1 -exit flow/stages/extract.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -n 30 $$(@D)/extract.log; exit 1; }
endef

$(eval $(call eco_framing_stage,eco,eco/framing/eco.tcl,$(ECO_FRAMING)/cones.tcl $(ECO_FRAMING_RELEASED)/dms_top.odb $(PARTITION_VIEWS)/dms_partition_slow.lib,ECO_RELEASED_DB=$(ECO_FRAMING_RELEASED)/dms_top.odb ECO_CONES=$(ECO_FRAMING)/cones.tcl))
$(eval $(call eco_framing_extract,eco))
$(eval $(call eco_framing_stage,final_repair,eco/framing/repair.tcl,$(ECO_FRAMING)/eco/dms_top.odb $(ECO_FRAMING)/eco/dms_top_slow.spef $(PARTITION_VIEWS)/dms_partition_slow.lib,))
$(eval $(call eco_framing_stage,final,flow/stages/final.tcl,$(ECO_FRAMING)/final_repair/dms_top.odb $(wildcard flow/dms_top/final_hook.tcl) $(PARTITION_VIEWS)/dms_partition_slow.lib,))
$(eval $(call eco_framing_extract,final))

# Timing of the ECO's final layout on sign-off's parasitics, a session a corner
$(ECO_FRAMING)/final/timing_extracted.rpt: $(ECO_FRAMING)/final/dms_top_slow.spef flow/stages/final_timing.tcl
	for corner in slow fast; do \
	  $(ECO_FRAMING_ENV) FLOW_CORNER=$$corner $(OPENROAD_EXE) -exit flow/stages/final_timing.tcl > $(@D)/final_timing_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/final_timing_$$corner.log; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $(@D)/final_timing_$$corner.log; then exit 1; fi; \
	done
	{ sed -n 1,2p $(@D)/timing_extracted_slow.rpt; sed -n 3,4p $(@D)/timing_extracted_fast.rpt; } > $@

# Stream-out, as the release's top is streamed out
$(ECO_FRAMING)/final/dms_top.gds: $(ECO_FRAMING)/final/dms_top.odb $(PARTITION_OWN_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/dms_top.lyt --reference-dir $(@D) --lef-files $(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TOP_MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(FLOW_EMPTY_CELLS)' klayout -zz -rd design_name=dms_top -rd in_def=$(@D)/dms_top.def \
	  -rd in_files="$(FLOW_CELL_GDS) $(PARTITION_OWN_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/dms_top.lyt \
	  -rd out_file=$(@D)/partial.gds -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 30 $(@D)/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@if grep -E "^\[ERROR\]" $(@D)/gds.log; then rm -f $(@D)/partial.gds; exit 1; fi
	strm2gds --no-timestamps $(@D)/partial.gds $@
	rm $(@D)/partial.gds

eco-framing: $(ECO_FRAMING)/final/dms_top.gds $(ECO_FRAMING)/final/timing_extracted.rpt

# Chain report of the ECO top, for the scan shift check
$(ECO_FRAMING)/chains.rpt: $(ECO_FRAMING)/eco/dms_top.odb $(BUILD)/dms_top/global/chains.rpt $(BUILD)/dms_partition/global/chains.rpt \
  eco/framing/chain_report.py scripts/scan_chains.py
	python3 eco/framing/chain_report.py --report $(BUILD)/dms_top/global/chains.rpt --block-report $(BUILD)/dms_partition/global/chains.rpt \
	  --netlist $(ECO_FRAMING_RELEASED)/dms_top.v --netlist $(BUILD)/dms_partition/final/dms_partition.v \
	  --anchors $(ECO_FRAMING)/eco/anchors.txt --added $(ECO_FRAMING)/eco/added.txt -o $@ | tail -n 1

eco-framing: $(ECO_FRAMING)/chains.rpt

# Equivalence of the ECO's final netlist with the patched RTL, in functional mode. The top has
# two clocks, so the proof leaves their crossings to sign-off's crossing check.
ECO_FRAMING_ALL_LIBS = $(filter-out $(SLOW_LIBS),$(ALL_SLOW_LIBS)) $(TOP_MACRO_LIBS)

eco-framing-equivalence: $(ECO_FRAMING)/equivalence/pass

$(ECO_FRAMING)/equivalence/pass: $(ECO_FRAMING)/final/dms_top.odb $(ECO_FRAMING_NETLIST)
	$(call prove,dms_top,$(@D),$(ECO_FRAMING)/final/dms_top.v,$(ECO_FRAMING_SYNTH)/stages,$(ECO_FRAMING_TOP_RTL),$(ECO_FRAMING_ALL_LIBS),dms_partition,clk reg_clk,rst_n=0 reg_rst_n=0,scan_out,scan_en=0,control_rule: off)

.PHONY: eco-framing-equivalence

# The swept cells in the ECO's sign-off configuration
eco-framing-except: $(ECO_FRAMING)/eco/dms_top.odb
	python3 eco/framing/frozen_except.py $(ECO_FRAMING)/eco/swept.txt signoff/dms_top_framing.toml

eco-framing-except-check: $(ECO_FRAMING)/eco/dms_top.odb
	python3 eco/framing/frozen_except.py --check $(ECO_FRAMING)/eco/swept.txt signoff/dms_top_framing.toml

.PHONY: eco-framing-except eco-framing-except-check

# Pictures of the changed area: after the ECO with its new cells, then the same area of the
# release with the cells that the ECO swept
eco-framing-pictures: $(ECO_FRAMING)/final/dms_top.odb eco/framing/changed_area.tcl
	rm -f $(ECO_FRAMING)/changed_area.txt
	for side in after before; do \
	  if [ $$side = after ]; then def=$(ECO_FRAMING)/final/dms_top.def; cells=$(ECO_FRAMING)/eco/added.txt; \
	  else def=$(ECO_FRAMING_RELEASED)/dms_top.def; cells=$(ECO_FRAMING)/eco/swept.txt; fi; \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_FRAMING) FLOW_DESIGN=dms_top ECO_DEF=$$def ECO_CELLS=$$cells \
	    ECO_AREA=$(ECO_FRAMING)/changed_area.txt ECO_IMAGE=$(ECO_FRAMING)/changed_$$side.png QT_QPA_PLATFORM=offscreen \
	    $(FLOW_VIEWER) -exit eco/framing/changed_area.tcl > $(ECO_FRAMING)/changed_$$side.log 2>&1 \
	    || { tail -n 30 $(ECO_FRAMING)/changed_$$side.log; exit 1; }; \
	done

.PHONY: eco-framing-pictures

# Release 1.2's bench on release 1.2's RTL and on the patched RTL, with a trace of every port
# transfer. The traces must be equal but for STATUS bit 3 and the reads of index 0x06.
ECO_FRAMING_COMPARE := $(ECO_FRAMING)/compare
design_list = python3 -c "import json, sys; d = json.load(open('designs/dms_top.json')); print('\n'.join(eval(sys.argv[1])))"

eco-framing-compare: $(ECO_FRAMING_SRC)/applied eco/framing/port_trace.sv eco/framing/compare_traces.py
	rm -rf $(ECO_FRAMING_COMPARE) && mkdir -p $(ECO_FRAMING_COMPARE)
	$(design_list) "d['files']" > $(ECO_FRAMING_COMPARE)/released.f
	$(design_list) "d['files']" | sed 's|^|$(ECO_FRAMING_SRC)/|' > $(ECO_FRAMING_COMPARE)/patched.f
	for side in released patched; do \
	  ls rtl/models/*.sv >> $(ECO_FRAMING_COMPARE)/$$side.f; \
	  $(design_list) "d['bench']['files']" >> $(ECO_FRAMING_COMPARE)/$$side.f; \
	  echo eco/framing/port_trace.sv >> $(ECO_FRAMING_COMPARE)/$$side.f; \
	  $(call two_state_bench,$(ECO_FRAMING_COMPARE)/$$side,dms_tb,$(ECO_FRAMING_COMPARE)/$$side.f); \
	done
	status=0; \
	for run in $$($(design_list) "[p.split('=')[1] for p in d['bench']['plusargs']]"); do \
	  for side in released patched; do \
	    timeout 300 $(ECO_FRAMING_COMPARE)/$$side/Vdms_tb +test=$$run +period_ns=0.889 > $(ECO_FRAMING_COMPARE)/$$side.$$run.log 2>&1 \
	      || { echo "FAIL $$side $$run: exit $$?"; status=1; }; \
	  done; \
	  echo -n "$$run: "; \
	  python3 eco/framing/compare_traces.py $(ECO_FRAMING_COMPARE)/released.$$run.log $(ECO_FRAMING_COMPARE)/patched.$$run.log || status=1; \
	done; \
	exit $$status

.PHONY: eco-framing-compare
