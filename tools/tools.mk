# Tool commands, included by the Makefile
#
#   synthesis      gatesyn 0.19.0
#   layout         laypnr 0.25.0, which takes OpenROAD's commands
#   simulation     poppy 2026-12-14
#   equivalence    eqcheck 0.14.0

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# The layout flow runs its OpenROAD steps on laypnr
OPENROAD_EXE := $(shell command -v $(LAYPNR))

# Synthesis of one level
# $(call synthesize,TOP,OUT,SDC,RTL,MACRO_LIBS,BLACKBOXES)
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	SYNTH_LIBS="$(SLOW_LIBS) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(6)" \
	  $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log || true
	cat $(2)/counts.txt
endef

# Equivalence of a synthesized level with its RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with every input one level below. Only exit code 0 is a pass.
# $(call prove,TOP,OUT,NETLIST,STAGES,RTL,MACRO_LIBS,BLACKBOXES,CLOCKS,RESETS)
# RESETS are words PORT=LEVEL.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(6)) $(addprefix --blackbox ,$(7)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 \
	  || { tail -n 30 $(2)/reference.log; exit 1; }
	cp $(3) $(2)/in/netlist.v
	cp -r $(4) $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS) $(6)))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(8)))|" \
	    -e "s|@RESET@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(9))))|" \
	    tools/eqcheck/job.yaml.in > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(2)/eqcheck.log
	touch $(2)/pass
endef

empty :=
space := $(empty) $(empty)
comma := ,
