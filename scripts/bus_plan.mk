# The bus plan as built, measured on the routed top

BUS_PLAN := $(BUILD)/bus_plan
BUS_PLAN_DB ?= $(BUILD)/dms_top/final/dms_top.odb
BUS_PLAN_SPEF ?= $(BUILD)/dms_top/final/dms_top_slow.spef
BUS_PLAN_DOC ?= doc/bus_plan_as_built.rst
BUS_PLAN_THREADS := 4
BUS_PLAN_TIMEOUT := 600

# The run that made the layout must be named, as in BUS_PLAN_RUN='r11 layout',
# because every figure in the document names it.
.PHONY: bus-plan
bus-plan:
	@test -n "$(BUS_PLAN_RUN)" || { echo "FAIL bus_plan: name the run that made the layout in BUS_PLAN_RUN"; exit 1; }
	@rm -rf $(BUS_PLAN) && mkdir -p $(BUS_PLAN)
	@FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/dms_top FLOW_DESIGN=dms_top FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  FLOW_THREADS=$(BUS_PLAN_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
	  BUS_PLAN_DB=$(BUS_PLAN_DB) BUS_PLAN_SPEF=$(BUS_PLAN_SPEF) BUS_PLAN_OUT=$(BUS_PLAN)/spans.tsv \
	  timeout $(BUS_PLAN_TIMEOUT) $(OPENROAD_EXE) -threads $(BUS_PLAN_THREADS) -exit scripts/bus_plan.tcl \
	  > $(BUS_PLAN)/bus_plan.log 2>&1; \
	  status=$$?; \
	  grep -E "^(bus_plan|FAIL)" $(BUS_PLAN)/bus_plan.log; \
	  if [ $$status -eq 124 ]; then echo "FAIL bus_plan: timed out after $(BUS_PLAN_TIMEOUT) s"; fi; \
	  if grep -qE "WARNING STA-[0-9]+\].* not found" $(BUS_PLAN)/bus_plan.log; then \
	    grep -E "WARNING STA-[0-9]+\].* not found" $(BUS_PLAN)/bus_plan.log | head -n 5; status=1; \
	  fi; \
	  if [ $$status -ne 0 ] || [ ! -s $(BUS_PLAN)/spans.tsv ]; then echo "FAIL bus_plan: exit $$status, see $(BUS_PLAN)/bus_plan.log"; exit 1; fi
	@python3 scripts/bus_plan.py $(BUS_PLAN)/spans.tsv --run "$(BUS_PLAN_RUN)" --database $(BUS_PLAN_DB) \
	  --parasitics $(BUS_PLAN_SPEF) -o $(BUS_PLAN_DOC)
