# Testbench runs in Poppy, for inclusion by the top Makefile. The sign-off bench runs every test
# at the default slot count; these targets run one test at any accepted count, which the top
# tma_tb_size sets in the engine.

BENCH_DIR ?= build/bench
BENCH_TEST ?= workload
BENCH_SLOTS ?= 8
BENCH_SEED ?= 1
BENCH_THREADS ?= 2
BENCH_LOG = $(BENCH_DIR)/$(BENCH_TEST)_$(BENCH_SLOTS).log
BENCH_FILES = rtl/macros/fakeram_32x46.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/ICGx1_ASAP7_75t_R.sv \
  $(shell cat rtl/files.f) $(shell cat tb/bench.f) tb/tma_tb_size.sv

.PHONY: bench-test bench-largest

# one run: make bench-test BENCH_TEST=split_rate [BENCH_SLOTS=56]
bench-test:
	@mkdir -p $(BENCH_DIR)
	poppy sim $(BENCH_FILES) --top tma_tb --top tma_tb_size -G SLOTS=$(BENCH_SLOTS) --timescale 1ns/1ps \
	  --threads $(BENCH_THREADS) --seed $(BENCH_SEED) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) \
	  > $(BENCH_LOG) 2>&1 || { tail -30 $(BENCH_LOG); exit 1; }
	@grep "^$(BENCH_TEST):\|^SLOTS\|^ERROR\|^BENCH" $(BENCH_LOG) | tail -20
	@! grep -q "BENCH FAIL" $(BENCH_LOG)
	@grep -q "^BENCH PASS" $(BENCH_LOG)

# throughput at the top of the slot range, which the sign-off bench cannot build
bench-largest:
	$(MAKE) bench-test BENCH_TEST=largest BENCH_SLOTS=56
