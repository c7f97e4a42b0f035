# Function unit: vectors from the reference model and the unit testbench

FU_BUILD := $(BUILD)/fu
FU_VECTORS := tests/cases/fu/vectors.hex
FU_RTL := rtl/pcu_pkg.sv $(sort $(wildcard rtl/pcu_fma_*.sv)) rtl/pcu_fu_integer.sv rtl/pcu_fu.sv
PYTHON3 ?= python3
VERILATOR ?= verilator

.PHONY: test-fu fu-vectors

fu-vectors:
	PYTHONPYCACHEPREFIX=$(abspath $(FU_BUILD))/pycache $(PYTHON3) model/gen_fu_vectors.py --output $(FU_VECTORS)

test-fu: fu-vectors
	mkdir -p $(FU_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module pcu_fu_tb \
	  --Mdir $(FU_BUILD)/obj_dir -o pcu_fu_tb $(FU_RTL) tb/unit/pcu_fu_tb.sv
	$(FU_BUILD)/obj_dir/pcu_fu_tb +vectors=$(FU_VECTORS) | tee $(FU_BUILD)/test-fu.log
	grep -qx "BENCH PASS" $(FU_BUILD)/test-fu.log
