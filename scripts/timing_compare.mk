# Side-by-side timing of the layout flow and sign-off, included by the Makefile

# The run whose layouts and reports are compared, which the record names
COMPARE_RUN ?=
COMPARE_OUTPUT ?= runs/timing_compare.txt
COMPARE_WORK ?= $(BUILD)/timing_compare
COMPARE_THREADS := 4
COMPARE_TIMEOUT := 1800
COMPARE_PATHS := 10

# Final layouts and the flow's reports
COMPARE_TOP_FINAL ?= $(BUILD)/dms_top/final
COMPARE_PARTITION_FINAL ?= $(BUILD)/dms_partition/final
COMPARE_PARTITION_VIEWS ?= $(PARTITION_VIEWS)

# Reports and parasitics of sign-off's whole runs
COMPARE_TOP_SIGNOFF ?= $(BUILD)/signoff/dms_top
COMPARE_PARTITION_SIGNOFF ?= $(BUILD)/signoff/dms_partition
TOP_SIGNOFF_SS_SPEF ?= $(COMPARE_TOP_SIGNOFF)/parasitics/SS.spef
TOP_SIGNOFF_FF_SPEF ?= $(COMPARE_TOP_SIGNOFF)/parasitics/FF.spef
PARTITION_SIGNOFF_SS_SPEF ?= $(COMPARE_PARTITION_SIGNOFF)/parasitics/SS.spef
PARTITION_SIGNOFF_FF_SPEF ?= $(COMPARE_PARTITION_SIGNOFF)/parasitics/FF.spef

# Logs of flat timing, as check-flat-timing writes them
COMPARE_FLAT_LOGS ?= $(OWN_CHECKS)/flat

.PHONY: timing-compare

# A session of the timer. It fails on a constraint that names nothing, as a
# layout stage does.
# $(call compare_session,NAME,SCRIPT,ENV)
define compare_session
	$(3) timeout $(COMPARE_TIMEOUT) $(OPENROAD_EXE) -threads $(COMPARE_THREADS) -exit $(2) \
	  > $(COMPARE_WORK)/$(1).log 2>&1 || { tail -n 20 $(COMPARE_WORK)/$(1).log; echo "FAIL timing_compare: $(1), see $(COMPARE_WORK)/$(1).log"; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(COMPARE_WORK)/$(1).log; then echo "FAIL timing_compare: $(1)"; exit 1; fi
endef

# A level's final layout with the flow's parasitics and with sign-off's, setup
# at the slow corner and hold at the fast one, each in a session of its own
# $(call compare_level_corner,DESIGN,FINAL,SS_SPEF,FF_SPEF,CORNER)
compare_level_corner = $(call compare_session,$(1)_$(5),scripts/timing_compare.tcl, \
  FLOW_ROOT=$(CURDIR) FLOW_DESIGN=$(1) FLOW_CORNER=$(5) FLOW_PARTITION_VIEWS=$(COMPARE_PARTITION_VIEWS) FLOW_THREADS=$(COMPARE_THREADS) \
  FLOW_HOOKS=$(FLOW_HOOKS) COMPARE_VIEW=level COMPARE_CORNER=$(5) COMPARE_FINAL=$(2) COMPARE_SIGNOFF_SLOW_SPEF=$(3) \
  COMPARE_SIGNOFF_FAST_SPEF=$(4) COMPARE_PATHS=$(COMPARE_PATHS) COMPARE_OUTPUT=$(COMPARE_WORK)/$(1)_$(5).tsv)

# $(call compare_level,DESIGN,FINAL,SS_SPEF,FF_SPEF)
define compare_level
$(call compare_level_corner,$(1),$(2),$(3),$(4),slow)
$(call compare_level_corner,$(1),$(2),$(3),$(4),fast)
	@grep -qx done $(COMPARE_WORK)/$(1)_slow.tsv || { echo "FAIL timing_compare: $(1)_slow did not finish"; exit 1; }
	{ grep -vx done $(COMPARE_WORK)/$(1)_slow.tsv; cat $(COMPARE_WORK)/$(1)_fast.tsv; } > $(COMPARE_WORK)/$(1).tsv
endef

# Flat timing's inputs in the functional mode at the fast corner, the same
# layouts as the levels'
COMPARE_FLAT_ENV := FLAT_ROOT=$(CURDIR) FLAT_MODE=func FLAT_CORNER=fast FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
  FLAT_PARTITION_NETLIST=$(COMPARE_PARTITION_FINAL)/dms_partition.v FLAT_TOP_NETLIST=$(COMPARE_TOP_FINAL)/dms_top.v \
  FLAT_PARTITION_LEF=$(COMPARE_PARTITION_VIEWS)/dms_partition.lef \
  FLAT_PARTITION_LIBERTY=$(COMPARE_PARTITION_VIEWS)/dms_partition_fast.lib \
  FLAT_PARTITION_SPEF=$(COMPARE_PARTITION_FINAL)/dms_partition_fast.spef \
  FLAT_TOP_SPEF=$(COMPARE_TOP_FINAL)/dms_top_fast.spef COMPARE_PATHS=$(COMPARE_PATHS)

timing-compare:
	@test -n "$(COMPARE_RUN)" || { echo "FAIL timing_compare: COMPARE_RUN must name the run, such as r11"; exit 1; }
	rm -rf $(COMPARE_WORK) && mkdir -p $(COMPARE_WORK)
	$(call compare_level,dms_top,$(COMPARE_TOP_FINAL),$(TOP_SIGNOFF_SS_SPEF),$(TOP_SIGNOFF_FF_SPEF))
	$(call compare_level,dms_partition,$(COMPARE_PARTITION_FINAL),$(PARTITION_SIGNOFF_SS_SPEF),$(PARTITION_SIGNOFF_FF_SPEF))
	@# The top view picks the port budgets' reference registers, which the flat view then takes, as in check-flat-timing
	$(call compare_session,references,scripts/flat_timing.tcl,$(COMPARE_FLAT_ENV) FLAT_VIEW=top)
	$(call compare_session,flat,scripts/timing_compare.tcl,$(COMPARE_FLAT_ENV) FLAT_VIEW=flat \
	  FLAT_REFERENCES="$$(sed -n 's/^reference \(clk\|reg_clk\) /\1 /p' $(COMPARE_WORK)/references.log | tr '\n' ' ')" \
	  COMPARE_VIEW=strip COMPARE_QUERIES=$(COMPARE_WORK)/dms_top.tsv COMPARE_OUTPUT=$(COMPARE_WORK)/flat.tsv)
	$(call compare_session,top_view,scripts/timing_compare.tcl,$(COMPARE_FLAT_ENV) FLAT_VIEW=top \
	  COMPARE_VIEW=strip COMPARE_QUERIES="$(COMPARE_WORK)/dms_top.tsv $(COMPARE_WORK)/flat.tsv" \
	  COMPARE_OUTPUT=$(COMPARE_WORK)/top_view.tsv)
	python3 scripts/timing_compare.py --run $(COMPARE_RUN) --command "make timing-compare COMPARE_RUN=$(COMPARE_RUN)" \
	  --top $(COMPARE_WORK)/dms_top.tsv --partition $(COMPARE_WORK)/dms_partition.tsv \
	  --flat $(COMPARE_WORK)/flat.tsv --top-view $(COMPARE_WORK)/top_view.tsv \
	  --top-flow-report $(COMPARE_TOP_FINAL)/timing_extracted.rpt \
	  --partition-flow-report $(COMPARE_PARTITION_FINAL)/timing_extracted.rpt \
	  --top-setup-report $(COMPARE_TOP_SIGNOFF)/timing/func/SS/setup.rpt \
	  --top-hold-report $(COMPARE_TOP_SIGNOFF)/timing/func/FF/hold.rpt \
	  --partition-setup-report $(COMPARE_PARTITION_SIGNOFF)/timing/func/SS/setup.rpt \
	  --partition-hold-report $(COMPARE_PARTITION_SIGNOFF)/timing/func/FF/hold.rpt \
	  --flat-log $(COMPARE_FLAT_LOGS)/func_fast.log -o $(COMPARE_OUTPUT)
	@echo "PASS timing_compare: $(COMPARE_OUTPUT)"

# Slack at the partition's pin groups, for the integration notes: sign-off's
# reports of both levels, with a timer session of each level at SS and FF that
# lists every endpoint each boundary pin reaches
PIN_SLACK_SIGNOFF ?= $(BUILD)/signoff
PIN_SLACK_VIEWS ?= $(PARTITION_VIEWS)
PIN_SLACK_WORK ?= $(BUILD)/pin_slack

.PHONY: pin-slack

pin-slack:
	rm -rf $(PIN_SLACK_WORK) && mkdir -p $(PIN_SLACK_WORK)
	for session in dms_partition_SS dms_partition_FF dms_top_SS dms_top_FF; do \
	  level=$${session%_*}; log=$(PIN_SLACK_WORK)/$$session.log; \
	  FLOW_ROOT=$(CURDIR) FLOW_THREADS=$(COMPARE_THREADS) FLOW_PARTITION_VIEWS=$(PIN_SLACK_VIEWS) \
	    PIN_SLACK_LEVEL=$$level PIN_SLACK_CORNER=$${session##*_} PIN_SLACK_SIGNOFF=$(PIN_SLACK_SIGNOFF)/$$level \
	    PIN_SLACK_OUTPUT=$(PIN_SLACK_WORK)/$$session.tsv \
	    timeout $(COMPARE_TIMEOUT) $(OPENROAD_EXE) -exit scripts/pin_group_slack.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "FAIL pin_group_slack: $$session, see $$log"; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $$log; then echo "FAIL pin_group_slack: $$session"; exit 1; fi; \
	done
	python3 scripts/pin_group_slack.py --signoff $(PIN_SLACK_SIGNOFF) --sessions $(PIN_SLACK_WORK)
