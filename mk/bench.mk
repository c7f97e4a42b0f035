# Top-level testbench of pcu, built with Verilator as sign-off builds it

BENCH_BUILD := $(BUILD)/tb
BENCH_RTL = rtl/pcu_pkg.sv $(filter-out rtl/pcu_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := tb/pcu_tb_sender.sv tb/pcu_tb_receiver.sv tb/pcu_tb_passthrough.sv tb/pcu_tb_axi.sv tb/pcu_tb.sv
BENCH_TESTS := workload credit arith reduce intops counters scalars backpressure axi passthrough resets gaps splitreset
BENCH_PERIOD_NS := 1.176
BENCH_BINARY := $(BENCH_BUILD)/obj_dir/pcu_tb
VERILATOR ?= verilator

BENCH_STAMP := $(BENCH_BUILD)/sources.sha256

.PHONY: bench bench-one bench-build bench-sources

bench-sources:

bench-build: $(BENCH_BINARY)

# The build goes by a hash of the sources, because a file that changes while Verilator runs would otherwise
# look older than the binary. Verilator leaves the binary alone when nothing changed, so it is touched.
$(BENCH_STAMP): bench-sources
	mkdir -p $(BENCH_BUILD)
	sha256sum $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BINARY): $(BENCH_STAMP)
	$(VERILATOR) --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pcu_tb \
	  --Mdir $(BENCH_BUILD)/obj_dir -o pcu_tb $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/build.log; exit 1)
	touch $@

# A run passes when its last line is BENCH PASS, not counting the report that Verilator prints after $finish.
# Every run is tried before the target fails.
bench: $(BENCH_BINARY)
	@failed=""; start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_BUILD)/$$test.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(BENCH_BUILD)/$$test.log; then \
	    printf "%-14s pass  %6.2f s\n" $$test $$seconds; \
	  else \
	    printf "%-14s FAIL  %6.2f s  (%s)\n" $$test $$seconds $(BENCH_BUILD)/$$test.log; failed="$$failed $$test"; \
	  fi; \
	done; \
	printf "total %.2f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_BUILD)/$(TEST).log
	test "$$(grep -v '^- ' $(BENCH_BUILD)/$(TEST).log | tail -n 1)" = "BENCH PASS"
	! grep -q "BENCH FAIL" $(BENCH_BUILD)/$(TEST).log
