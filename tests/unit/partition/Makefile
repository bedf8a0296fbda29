# Unit testbench of the partition: make run CASE=name, or make all
REPOSITORY := $(abspath ../../..)
BUILD ?= $(REPOSITORY)/build/partition_rtl/unit
CASES := $(REPOSITORY)/tests/cases
CASE ?= single_tile
ARGS ?=

PACKAGE ?= $(REPOSITORY)/rtl/dms_pkg.sv
RTL := $(PACKAGE) \
       $(REPOSITORY)/rtl/partition/dms_config_pkg.sv \
       $(filter-out %_pkg.sv,$(wildcard $(REPOSITORY)/rtl/partition/*.sv)) \
       $(REPOSITORY)/rtl/dms_clock_gate.sv \
       $(REPOSITORY)/rtl/dms_sram_256x64.sv \
       $(REPOSITORY)/rtl/dms_sram_256x32.sv \
       $(REPOSITORY)/rtl/models/ICGx2_ASAP7_75t_L.sv \
       $(REPOSITORY)/rtl/models/fakeram_256x64.sv \
       $(REPOSITORY)/rtl/models/fakeram7_256x32.sv

BENCH := $(CURDIR)/tb_dms_partition.sv
BINARY := $(BUILD)/tb_dms_partition

.PHONY: build run all

build: $(BINARY)

$(BINARY): $(RTL) $(BENCH)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_dms_partition -Mdir $(BUILD) -o tb_dms_partition $(RTL) $(BENCH)

run: $(BINARY)
	cd $(REPOSITORY) && $(BINARY) +case=$(CASES)/$(CASE) $(ARGS)

all: $(BINARY)
	@failed=0; passed=0; skipped=0; \
	for folder in $(sort $(dir $(wildcard $(CASES)/*/raw.hex))); do \
	  name=$$(basename $$folder); \
	  log=$(BUILD)/$$name.log; \
	  if ! (cd $(REPOSITORY) && $(BINARY) +case=$${folder%/} $(ARGS)) > $$log 2>&1; then \
	    echo "FAIL $$name, see $$log"; failed=$$((failed + 1)); \
	  elif grep -q '^SKIP' $$log; then \
	    grep '^SKIP' $$log; skipped=$$((skipped + 1)); \
	  else \
	    echo "pass $$name"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	test $$failed -eq 0
