# =============================================================================
# verify.mk
# Testbench, unit, four-state and sign-off function targets
# =============================================================================

SIGNOFF_CONFIG := signoff/prase_ltm.toml
SIGNOFF_CORES  ?= 4
VERILATOR_UNIT := verilator --binary --timing -Wall tb/macros/models.vlt

.PHONY: bench mutants coverage function unit xcheck

# Sign-off function checks, each in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# Unit benches of the exponent datapath
unit:
	rm -rf build/unit/committed
	mkdir -p build/unit
	cp -r tests/cases/unit build/unit/committed
	python3 tests/cases/unit/gen_ltm_unit.py
	diff -r -q build/unit/committed tests/cases/unit || { echo "unit: tests/cases/unit is stale"; exit 1; }
	mkdir -p build/unit/channel build/unit/weight
	$(VERILATOR_UNIT) -Mdir build/unit/channel --top-module ltm_channel_tb -o ltm_channel_tb \
	  tb/unit/ltm_channel_tb.sv rtl/ltm_channel.sv rtl/ltm_sram_64x28.sv rtl/ltm_clock_gate.sv \
	  tb/macros/fakeram7_64x28.sv tb/macros/ICGx1_ASAP7_75t_L.sv
	build/unit/channel/ltm_channel_tb
	$(VERILATOR_UNIT) -Mdir build/unit/weight --top-module ltm_weight_tb -o ltm_weight_tb \
	  tb/unit/ltm_weight_tb.sv rtl/ltm_weight.sv rtl/ltm_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_L.sv
	build/unit/weight/ltm_weight_tb

# Four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh
