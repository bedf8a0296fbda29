# Unit testbench of the SRAM wrappers and their clock gates: make all
REPOSITORY := $(abspath ../../..)
BUILD ?= $(REPOSITORY)/build/unit/sram
WRAPPERS ?= $(REPOSITORY)/rtl
SEEDS := 1 2 3

RTL := $(WRAPPERS)/dms_sram_256x32.sv \
       $(WRAPPERS)/dms_sram_256x64.sv \
       $(WRAPPERS)/dms_sram_256x256.sv \
       $(REPOSITORY)/rtl/dms_clock_gate.sv \
       $(REPOSITORY)/rtl/models/ICGx2_ASAP7_75t_L.sv \
       $(REPOSITORY)/rtl/models/fakeram7_256x32.sv \
       $(REPOSITORY)/rtl/models/fakeram_256x64.sv \
       $(REPOSITORY)/rtl/models/fakeram7_256x256.sv

BENCH := $(CURDIR)/tb_dms_sram_gate.sv
BINARY := $(BUILD)/tb_dms_sram_gate

.PHONY: all

$(BINARY): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_dms_sram_gate -Mdir $(BUILD) -o tb_dms_sram_gate $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/build.log; exit 1; }

all: $(BINARY)
	@failed=0; passed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/seed_$$seed.log; \
	  $(BINARY) +seed=$$seed > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^TEST PASS' $$log && ! grep -q 'Error\|TEST FAIL' $$log; then \
	    echo "pass seed $$seed: $$(head -n 1 $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL seed $$seed, see $$log"; grep -m 5 'Error\|TEST FAIL' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
