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
