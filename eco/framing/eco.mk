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

eco-framing: eco-framing-synth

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
