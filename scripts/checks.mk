# The project's own checks, included by the Makefile

OWN_CHECKS := $(BUILD)/own_checks
OWN_THREADS := 3
OWN_TIMEOUT := 1800

# Layout results under check: the placed ones now, OWN_STAGE=final once both levels are routed
OWN_STAGE ?= place
PARTITION_CHECK_NETLIST ?= $(BUILD)/dms_partition/$(OWN_STAGE)/dms_partition.v
TOP_CHECK_NETLIST ?= $(BUILD)/dms_top/$(OWN_STAGE)/dms_top.v
PARTITION_CHECK_DEF ?= $(BUILD)/dms_partition/$(OWN_STAGE)/dms_partition.def
TOP_CHECK_DEF ?= $(BUILD)/dms_top/$(OWN_STAGE)/dms_top.def
PARTITION_CHAIN_REPORT ?= $(BUILD)/dms_partition/global/chains.rpt
TOP_CHAIN_REPORT ?= $(BUILD)/dms_top/global/chains.rpt
# After a metal-only ECO, the spares that it connected, whose flip-flops are outside scan
SCAN_USED_SPARES ?=
PARTITION_CHECK_LEF ?= $(PARTITION_VIEWS)/dms_partition.lef

# Reports of the whole sign-off runs of both levels
LEVEL_REPORTS ?= $(BUILD)/signoff/dms_partition/report.json $(BUILD)/signoff/dms_top/report.json

# Final netlists and extracted parasitics for flat timing, as the layout flow's last stage
# writes them. In a SPEF path CORNER stands for slow or fast and LIBCORNER for SS or FF, the
# names of a whole sign-off run's files (build/signoff/LEVEL/parasitics/LIBCORNER.spef).
FLAT_PARTITION_NETLIST ?= $(BUILD)/dms_partition/final/dms_partition.v
FLAT_TOP_NETLIST ?= $(BUILD)/dms_top/final/dms_top.v
FLAT_PARTITION_SPEF ?= $(BUILD)/dms_partition/final/dms_partition_CORNER.spef
FLAT_TOP_SPEF ?= $(BUILD)/dms_top/final/dms_top_CORNER.spef
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated

# Views and models
CHECK_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS := $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_LEFS := $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) $(PARTITION_CHECK_LEF)
PARTITION_MACRO_MODELS := $(foreach macro,$(PARTITION_MACROS),rtl/models/$(macro).sv)
TOP_MACRO_MODELS := $(foreach macro,$(TOP_MACROS),rtl/models/$(macro).sv)
LATENCY_BENCH := tb/dms_tb_pkg.sv tb/dms_tb_source.sv tb/dms_tb_sink.sv tb/dms_tb_host.sv tb/dms_tb_monitor.sv \
  tb/dms_latency_tb.sv

# The four-state simulator's command comes from the tool include
need_simulator = $(if $(value four_state_simulation),,$(error the tool include defines no four_state_simulation))

# Models of the kit's cells in some netlists, from Liberty
# $(call cell_models,OUTPUT,NETLISTS)
define cell_models
	python3 scripts/cell_models.py $(addprefix --lib ,$(ALL_SLOW_LIBS)) $(addprefix --netlist ,$(2)) \
	  $(addprefix --skip ,$(PARTITION_MACROS) $(TOP_MACROS)) -o $(1)
endef

# A simulation of DIR/files.f in the build folder DIR. It passes on exit 0 with the
# testbench's line WORD PASS in DIR/sim.log and no WORD FAIL.
# $(call judged_simulation,DIR,TOP,WORD)
define judged_simulation
	timeout $(OWN_TIMEOUT) $(call four_state_simulation,$(1)/files.f,$(2),$(1),$(OWN_THREADS)) > $(1)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $(2): timed out after $(OWN_TIMEOUT) s"; exit 1; fi; \
	grep -E "^(chain [0-9]+[:,]|[0-9]+ core samples|$(3) PASS)|$(3) FAIL" $(1)/sim.log | head -n 20; \
	if [ $$status -ne 0 ] || ! grep -qx "$(3) PASS" $(1)/sim.log || grep -q "$(3) FAIL" $(1)/sim.log; then \
	  echo "FAIL $(2): exit $$status, see $(1)/sim.log"; exit 1; \
	fi; \
	echo "PASS $(2)"
endef

.PHONY: own-checks check-scan check-scan-dms_partition check-scan-dms_top check-reset-unknowns \
        check-reset-unknowns-rtl check-reset-unknowns-synth check-reset-unknowns-final check-slvt-share check-channels check-utilization \
        check-outline check-port-edges check-latencies check-ir-drop check-flat-timing

# Every own check, each with its verdict, and a count on the last line
OWN_CHECK_STEPS := check-scan-dms_partition check-scan-dms_top check-reset-unknowns-rtl check-reset-unknowns-synth \
  check-reset-unknowns-final check-spares-dms_partition check-spares-dms_top \
  check-slvt-share check-channels check-utilization check-outline check-port-edges check-latencies check-ir-drop \
  check-flat-timing

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain
check-scan: check-scan-dms_partition check-scan-dms_top

check-scan-dms_partition:
	$(need_simulator)
	@rm -rf $(OWN_CHECKS)/scan/dms_partition && mkdir -p $(OWN_CHECKS)/scan/dms_partition
	@$(call cell_models,$(OWN_CHECKS)/scan/dms_partition/cells.v,$(PARTITION_CHECK_NETLIST))
	@python3 scripts/scan_chains.py --top dms_partition --netlist $(PARTITION_CHECK_NETLIST) \
	  --report $(PARTITION_CHAIN_REPORT) -o $(OWN_CHECKS)/scan/dms_partition/scan_chains.svh
	@printf '%s\n' $(OWN_CHECKS)/scan/dms_partition/cells.v $(PARTITION_MACRO_MODELS) $(PARTITION_CHECK_NETLIST) \
	  tb/scan/dms_scan_shifter.sv tb/scan/dms_partition_scan_tb.sv > $(OWN_CHECKS)/scan/dms_partition/files.f
	@$(call judged_simulation,$(OWN_CHECKS)/scan/dms_partition,dms_partition_scan_tb,SCAN)

# The top's chains 0 to 7 run through the partitions, so the partition's netlist goes in too
check-scan-dms_top:
	$(need_simulator)
	@rm -rf $(OWN_CHECKS)/scan/dms_top && mkdir -p $(OWN_CHECKS)/scan/dms_top
	@$(call cell_models,$(OWN_CHECKS)/scan/dms_top/cells.v,$(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST))
	@python3 scripts/scan_chains.py --top dms_top --netlist $(TOP_CHECK_NETLIST) --netlist $(PARTITION_CHECK_NETLIST) \
	  --block dms_partition --report $(TOP_CHAIN_REPORT) --report $(PARTITION_CHAIN_REPORT) \
	  $(if $(SCAN_USED_SPARES),--used-spares $(SCAN_USED_SPARES)) -o $(OWN_CHECKS)/scan/dms_top/scan_chains.svh
	@printf '%s\n' $(OWN_CHECKS)/scan/dms_top/cells.v $(PARTITION_MACRO_MODELS) $(TOP_MACRO_MODELS) \
	  $(PARTITION_CHECK_NETLIST) $(TOP_CHECK_NETLIST) tb/scan/dms_scan_shifter.sv tb/scan/dms_top_scan_tb.sv \
	  > $(OWN_CHECKS)/scan/dms_top/files.f
	@$(call judged_simulation,$(OWN_CHECKS)/scan/dms_top,dms_top_scan_tb,SCAN)

# Control outputs after the minimum resets, on the RTL and on the synthesized netlists
check-reset-unknowns: check-reset-unknowns-rtl check-reset-unknowns-synth

# $(call reset_on_rtl,DIR,SOURCES)
define reset_on_rtl
	$(need_simulator)
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(2) scripts/reset_unknowns_tb.sv > $(1)/files.f
	@$(call judged_simulation,$(1),dms_reset_unknowns_tb,RESET)
endef

# $(call reset_on_netlists,DIR,NETLISTS)
define reset_on_netlists
	$(need_simulator)
	@rm -rf $(1) && mkdir -p $(1)
	@$(call cell_models,$(1)/cells.v,$(2))
	@printf '%s\n' $(1)/cells.v $(PARTITION_MACRO_MODELS) $(TOP_MACRO_MODELS) $(2) scripts/reset_unknowns_tb.sv > $(1)/files.f
	@$(call judged_simulation,$(1),dms_reset_unknowns_tb,RESET)
endef

check-reset-unknowns-rtl:
	$(call reset_on_rtl,$(OWN_CHECKS)/reset/rtl,$(TOP_RTL) $(wildcard rtl/models/*.sv))

check-reset-unknowns-synth:
	$(call reset_on_netlists,$(OWN_CHECKS)/reset/synth,$(PARTITION_NETLIST) $(TOP_NETLIST))

check-reset-unknowns-final:
	$(call reset_on_netlists,$(OWN_CHECKS)/reset/final,$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST))

# Spare cells of each level in its layout under check: count, ties and reach
check-spares-%:
	@mkdir -p $(OWN_CHECKS)/spares
	@FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$* FLOW_DESIGN=$* FLOW_DEF=$(BUILD)/$*/$(OWN_STAGE)/$*.def \
	  $(FLOW_VIEWER) -exit scripts/check_spares.tcl > $(OWN_CHECKS)/spares/$*.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|check)" $(OWN_CHECKS)/spares/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "^check: all passed" $(OWN_CHECKS)/spares/$*.log; then \
	  echo "FAIL check-spares-$*: exit $$status, see $(OWN_CHECKS)/spares/$*.log"; exit 1; fi

# Targets read from the layouts
check-slvt-share:
	@python3 scripts/check_slvt_share.py $(addprefix --lef ,$(CHECK_LEFS)) $(PARTITION_CHECK_DEF) $(TOP_CHECK_DEF)

check-channels:
	@python3 scripts/check_channels.py --lef $(PARTITION_CHECK_LEF) $(TOP_CHECK_DEF)

check-utilization:
	@python3 scripts/check_utilization.py $(addprefix --lef ,$(CHECK_LEFS)) $(PARTITION_CHECK_DEF)

check-outline:
	@python3 scripts/check_outline.py $(TOP_CHECK_DEF)

check-port-edges:
	@python3 scripts/check_port_edges.py $(TOP_CHECK_DEF)

# Fixed latencies, from the latency testbench on the RTL
check-latencies:
	@rm -rf $(OWN_CHECKS)/latency && mkdir -p $(OWN_CHECKS)/latency
	@printf '%s\n' $(TOP_RTL) $(wildcard rtl/models/*.sv) $(LATENCY_BENCH) > $(OWN_CHECKS)/latency/files.f
	@timeout $(OWN_TIMEOUT) verilator --binary --timing -j $(OWN_THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module dms_latency_tb --Mdir $(OWN_CHECKS)/latency/obj -f $(OWN_CHECKS)/latency/files.f \
	  > $(OWN_CHECKS)/latency/build.log 2>&1 || { tail -n 20 $(OWN_CHECKS)/latency/build.log; echo "FAIL latencies: the testbench did not build"; exit 1; }
	@timeout $(OWN_TIMEOUT) $(OWN_CHECKS)/latency/obj/Vdms_latency_tb > $(OWN_CHECKS)/latency/run.log 2>&1; \
	  status=$$?; python3 scripts/check_latencies.py $(OWN_CHECKS)/latency/run.log && test $$status -eq 0 \
	  || { echo "FAIL latencies: exit $$status, see $(OWN_CHECKS)/latency/run.log"; exit 1; }

# Static IR drop of both levels added up
check-ir-drop:
	@python3 scripts/check_ir_drop.py $(LEVEL_REPORTS)

# Flat timing of both levels in both modes at the slow and fast corners, one session each
check-flat-timing:
	@rm -rf $(OWN_CHECKS)/flat && mkdir -p $(OWN_CHECKS)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow:SS fast:FF; do \
	    name=$${corner%%:*}; code=$${corner##*:}; log=$(OWN_CHECKS)/flat/$${mode}_$$name.log; \
	    export FLAT_ROOT=$(CURDIR) FLAT_MODE=$$mode FLAT_CORNER=$$name FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	      FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_PARTITION_LEF=$(PARTITION_VIEWS)/dms_partition.lef FLAT_PARTITION_LIBERTY=$(PARTITION_VIEWS)/dms_partition_$$name.lib \
	      FLAT_PARTITION_SPEF=$$(echo $(FLAT_PARTITION_SPEF) | sed "s/LIBCORNER/$$code/; s/CORNER/$$name/") \
	      FLAT_TOP_SPEF=$$(echo $(FLAT_TOP_SPEF) | sed "s/LIBCORNER/$$code/; s/CORNER/$$name/"); \
	    FLAT_VIEW=top timeout $(OWN_TIMEOUT) $(OPENROAD_EXE) -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $$log.top 2>&1; \
	    references=$$(sed -n 's/^reference \(clk\|reg_clk\) /\1 /p' $$log.top | tr '\n' ' '); \
	    FLAT_VIEW=flat FLAT_REFERENCES="$$references" \
	      timeout $(OWN_TIMEOUT) $(OPENROAD_EXE) -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^FAIL" $$log.top; \
	    if [ $$status -eq 124 ]; then echo "FAIL flat_timing $$mode $$name: timed out after $(OWN_TIMEOUT) s"; fi; \
	    grep -E "^(PASS|FAIL)" $$log; \
	    if grep -E "WARNING STA-[0-9]+\].* not found" $$log; then status=1; fi; \
	    if [ $$status -ne 0 ] || [ $$(grep -cE "^PASS flat_timing $$mode $$name (setup|hold):" $$log) -ne 2 ]; then \
	      echo "FAIL flat_timing $$mode $$name: exit $$status, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
