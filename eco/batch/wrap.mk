# The batch count through its wrap at the ports, on the patched RTL and on the ECO top's netlist,
# included by eco.mk. The bench deposits the count and then works at the ports alone. Only the
# deposit differs between the two levels.

WRAP := $(ECO_BATCH)/wrap
WRAP_OUT ?= $(WRAP)
WRAP_BENCH = $(addprefix $(ECO_BATCH_SRC)/tb/,dms_tb_pkg.sv dms_tb_source.sv dms_tb_sink.sv dms_tb_host.sv dms_tb_monitor.sv)

# Inputs under check. The final netlists are read where they lie and never rebuilt from here,
# so a run on a cached layout names them, for example WRAP_TOP_NETLIST=CACHE/eco/batch/final/dms_top.v.
WRAP_RTL_DIR ?= $(ECO_BATCH_SRC)
WRAP_TOP_NETLIST ?= $(ECO_BATCH)/final/dms_top.v
WRAP_PARTITION_NETLIST ?= $(FLAT_PARTITION_NETLIST)
WRAP_RELEASED_NETLIST ?= $(ECO_BATCH_RELEASED)/dms_top.v

# A run takes 2 s on the RTL and under 20 s on the netlists
WRAP_TIMEOUT := 600

wrap_rtl = $(patsubst %,$(WRAP_RTL_DIR)/%,$(TOP_RTL))

# $(call wrap_need,TARGET,FILES)
wrap_need = for file in $(2); do \
	  if [ ! -s $$file ]; then echo "FAIL $(1): $$file is missing"; exit 1; fi; \
	done

# $(call wrap_run,TARGET,DIR): the simulation of DIR/files.f, judged as the own checks judge theirs
define wrap_run
	SECONDS=0; \
	$(call judged_simulation,$(2),dms_wrap_tb,BENCH); \
	grep -E "^PASS |trials the completion" $(2)/sim.log; \
	echo "$(1): $$SECONDS s in the simulator"
endef

.PHONY: check-wrap check-wrap-rtl check-wrap-gates check-wrap-bad-inputs

check-wrap: check-wrap-rtl check-wrap-gates

check-wrap-rtl: OWN_TIMEOUT := $(WRAP_TIMEOUT)
check-wrap-rtl: $(ECO_BATCH_SRC)/applied
	$(need_simulator)
	@$(call wrap_need,check-wrap-rtl,$(wrap_rtl) $(WRAP_BENCH))
	@rm -rf $(WRAP_OUT)/rtl && mkdir -p $(WRAP_OUT)/rtl
	@printf '%s\n' $(wrap_rtl) $(wildcard rtl/models/*.sv) $(WRAP_BENCH) eco/batch/wrap/count_rtl.sv \
	  eco/batch/wrap/dms_wrap_tb.sv +cases=$(ECO_BATCH_SRC)/tests/cases > $(WRAP_OUT)/rtl/files.f
	@echo "check-wrap-rtl: RTL in $(WRAP_RTL_DIR)"
	@$(call wrap_run,check-wrap-rtl,$(WRAP_OUT)/rtl)

check-wrap-gates: OWN_TIMEOUT := $(WRAP_TIMEOUT)
check-wrap-gates: $(ECO_BATCH_SRC)/applied
	$(need_simulator)
	@$(call wrap_need,check-wrap-gates,$(WRAP_TOP_NETLIST) $(WRAP_PARTITION_NETLIST) $(WRAP_BENCH))
	@rm -rf $(WRAP_OUT)/gates && mkdir -p $(WRAP_OUT)/gates
	@$(call cell_models,$(WRAP_OUT)/gates/cells.v,$(WRAP_PARTITION_NETLIST) $(WRAP_TOP_NETLIST))
	@printf '%s\n' $(WRAP_OUT)/gates/cells.v $(PARTITION_MACRO_MODELS) $(TOP_MACRO_MODELS) $(WRAP_PARTITION_NETLIST) \
	  $(WRAP_TOP_NETLIST) $(WRAP_BENCH) eco/batch/wrap/count_gates.sv eco/batch/wrap/dms_wrap_tb.sv \
	  +cases=$(ECO_BATCH_SRC)/tests/cases > $(WRAP_OUT)/gates/files.f
	@echo "check-wrap-gates: netlists $(WRAP_TOP_NETLIST) and $(WRAP_PARTITION_NETLIST)"
	@$(call wrap_run,check-wrap-gates,$(WRAP_OUT)/gates)

# Each bad input must fail with the bench's own verdict, in the check named here
WRAP_RTL_MUTANTS := wrapped_stuck_low wrapped_in_breaks clear_keeps_high
WRAP_CAUGHT_wrapped_stuck_low := wrap, after the completion from 0xFFFF: register 02
WRAP_CAUGHT_wrapped_in_breaks := wrap, after the completion from 0xFFFF: register 06
WRAP_CAUGHT_clear_keeps_high := high_clears, ffff, after ERROR_CLEAR 00000004: register 02
WRAP_CAUGHT_pin_back := high_clears, ffff, after ERROR_CLEAR 00000004: register 02
WRAP_CAUGHT_released := wrap, after the completion from 0xFFFF: register 02

# $(call wrap_caught,NAME,LOG): the first failure of the bench must be the expected one
define wrap_caught
	first=$$(grep -m 1 "BENCH FAIL" $(2)); \
	if [ -z "$$first" ]; then echo "FAIL $(1): no verdict of the bench, see $(2)"; failed=1; \
	elif [[ "$$first" != *"$(WRAP_CAUGHT_$(1))"* ]]; then echo "FAIL $(1): caught by another check: $$first"; failed=1; \
	else echo "PASS $(1) caught: $$first"; fi
endef

# $(call wrap_bad_input,NAME,TARGET,SOURCE,COPY,VARIABLES): a bad input made and run
define wrap_bad_input
	SECONDS=0; \
	if $(if $(3),python3 eco/batch/wrap/mutate.py $(1) $(3) $(4) > $(WRAP)/bad/$(1).log 2>&1,true); then \
	  if $(MAKE) --no-print-directory $(2) $(5) WRAP_OUT=$(WRAP)/bad/$(1) >> $(WRAP)/bad/$(1).log 2>&1; then \
	    echo "FAIL $(1): the bench passes on it"; failed=1; \
	  else $(call wrap_caught,$(1),$(WRAP)/bad/$(1)/$(patsubst check-wrap-%,%,$(2))/sim.log); fi; \
	else echo "FAIL $(1): the bad input could not be made, see $(WRAP)/bad/$(1).log"; failed=1; fi; \
	echo "  $(1): $$SECONDS s";
endef

# Three mutants of the patched RTL, the ECO netlist with count bit 8's reset pin put back on
# its release 2.0 net, and release 2.0's netlist, which has no wrapped bit
check-wrap-bad-inputs: $(ECO_BATCH_SRC)/applied
	@$(call wrap_need,check-wrap-bad-inputs,$(WRAP_TOP_NETLIST) $(WRAP_RELEASED_NETLIST))
	@rm -rf $(WRAP)/bad && mkdir -p $(WRAP)/bad
	@failed=0; \
	$(foreach mutant,$(WRAP_RTL_MUTANTS),$(call wrap_bad_input,$(mutant),check-wrap-rtl,$(ECO_BATCH_SRC),$(WRAP)/bad/$(mutant)/src,WRAP_RTL_DIR=$(WRAP)/bad/$(mutant)/src)) \
	$(call wrap_bad_input,pin_back,check-wrap-gates,$(WRAP_TOP_NETLIST),$(WRAP)/bad/pin_back.v,WRAP_TOP_NETLIST=$(WRAP)/bad/pin_back.v) \
	$(call wrap_bad_input,released,check-wrap-gates,,,WRAP_TOP_NETLIST=$(WRAP_RELEASED_NETLIST)) \
	test $$failed -eq 0
