# Workload activity of the lanes, weight buses, trunk and SRAMs, from the RTL

ACTIVITY := $(BUILD)/activity
ACTIVITY_MONITOR ?= scripts/activity_monitor.sv
ACTIVITY_MODELS := $(wildcard rtl/models/*.sv)
ACTIVITY_BENCH := dms_tb

# One level's workload run with its part of the monitor, then its tables
# $(call activity_run,LEVEL,DEFINE)
define activity_run
	$(need_simulator)
	@rm -rf $(ACTIVITY)/$(1) && mkdir -p $(ACTIVITY)/$(1)
	@python3 scripts/activity_trace.py files designs/$(1).json --bench $(ACTIVITY_BENCH) \
	  --monitor $(ACTIVITY_MONITOR) --define $(2) $(addprefix --model ,$(ACTIVITY_MODELS)) -o $(ACTIVITY)/$(1)/files.f
	@$(call judged_simulation,$(ACTIVITY)/$(1),$(ACTIVITY_BENCH),BENCH)
	@python3 scripts/activity_trace.py tables designs/$(1).json $(ACTIVITY)/$(1)/sim.log -o $(ACTIVITY)/$(1)/activity.txt
endef

.PHONY: activity-trace
activity-trace:
	$(call activity_run,dms_partition,DMS_ACTIVITY_PARTITION)
	$(call activity_run,dms_top,DMS_ACTIVITY_TOP)
