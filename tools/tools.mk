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

# The layout flow runs its OpenROAD steps on laypnr, with two hooks in its own commands:
# timing estimates from the platform's extraction rules, and repair that closes every
# endpoint it can reach even where others cannot meet.
OPENROAD_EXE := $(shell command -v $(LAYPNR))
FLOW_HOOKS := tools/hooks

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
# $(call prove,TOP,OUT,NETLIST,STAGES,RTL,MACRO_LIBS,BLACKBOXES,CLOCKS,RESETS,REMOVED,CONSTANTS,OPTIONS)
# RESETS and CONSTANTS are words PORT=LEVEL. REMOVED names outputs that scan rewires:
# they are taken off the reference and turned into wires in a copy of the netlist.
# OPTIONS is one further line of the job, such as control_rule: off for a design with
# several clocks, whose crossings the check then leaves to sign-off's crossing check.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(6)) $(addprefix --blackbox ,$(7)) \
	  $(addprefix --remove-port ,$(10)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 \
	  || { tail -n 30 $(2)/reference.log; exit 1; }
	cp $(3) $(2)/in/netlist.v
	for port in $(10); do \
	  perl -0pi -e 's/^(module $(1)\b[^;]*?)(,\s*\b'"$$port"'\b|\b'"$$port"'\b\s*,)/$$1/ms' $(2)/in/netlist.v; \
	  sed -i -E -e "s/^( *)output( .*)? $$port;/\1wire\2 $$port;/" $(2)/in/netlist.v; \
	done
	cp -r $(4) $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS) $(6)))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(8)))|" \
	    -e "s|@RESET@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(9))))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(11))))|" \
	    tools/eqcheck/job.yaml.in > $(2)/job.yaml
	$(if $(12),printf '%s\n' '$(12)' >> $(2)/job.yaml)
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(2)/eqcheck.log
	touch $(2)/pass
endef

# Two-state build of a bench, as the sign-off command builds benches, into the folder OUT
# $(call two_state_bench,OUT,TOP,FILE_LIST)
two_state_bench = $(POPPY) verilate --binary --timing --top-module $(2) --timescale 1ns/1ps -Wno-fatal -j 4 \
  --Mdir $(1) -f $(3) > $(1).log 2>&1 || { tail -n 30 $(1).log; exit 1; }

# The simulator's two-state build command alone, for the project's scripts that give their own options
SIMULATOR_BUILD := $(POPPY) verilate

# Four-state simulation of a file list, from X and without timing checks
# $(call four_state_simulation,FILE_LIST,TOP,INCLUDE_DIR,THREADS)
four_state_simulation = $(POPPY) sim -f $(1) --top $(2) $(if $(3),+incdir+$(3)) -nospecify --threads $(4) --build-threads $(4)

empty :=
space := $(empty) $(empty)
comma := ,
