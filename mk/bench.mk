# TOP-LEVEL TESTBENCH
# Verilator builds the bench once; each run is one +test= of it. The file
# lists here are the ones that design.json gives the sign-off bench check.
BENCH_DIR    ?= $(BUILD)/tb
BENCH_TOP    := meerkat_toe_tb
BENCH_RUNS   := workload workload_rmii arp_icmp tcp retransmit review_rx review_spi \
                resets reset_sweep mode_switch speed10
BENCH_RTL_DIR ?= rtl
BENCH_RTL    := $(BENCH_RTL_DIR)/toe_pkg.sv $(BENCH_RTL_DIR)/sock_pkg.sv \
                $(filter-out %/toe_pkg.sv %/sock_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_FILES  := tb/model/bench_if.sv tb/model/net_pkg.sv tb/model/peer_pkg.sv tb/model/bfm_pkg.sv \
                tb/bench_pkg.sv tb/tests_pkg.sv tb/meerkat_toe_tb.sv
BENCH_INC    := tb
BENCH_DEPS   := $(BENCH_FILES) tb/harness.svh

# The staging probe watches the parser's ports, so it stays out of the
# sign-off bench, which must keep to the pins.
BENCH_PROBES := tb/staging_probe.sv

# Kit models, in the order their definitions need
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

VERILATOR       ?= verilator
BENCH_VFLAGS    := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint \
                   -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN --top-module $(BENCH_TOP) -j $(THREADS)
BENCH_EXE       := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS ?= 8

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS)) bench-scan-enable test-pair

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_DEPS) $(BENCH_PROBES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) -Mdir $(BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# One run: its log, its wall time, and a fail unless the last line is BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_EXE)
	@mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s.%N); \
	  $(BENCH_EXE) +verilator+quiet +test=$* +staging_probe +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/runs/$*.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v 'Verilog \$$finish' $(BENCH_DIR)/runs/$*.log | tail -n 1); \
	  printf '%-14s %6.1f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -q "BENCH FAIL" $(BENCH_DIR)/runs/$*.log && exit 1; \
	  test "$$last" = "BENCH PASS"

# Every run, with a count of passes and fails at the end
bench: $(BENCH_EXE)
	@passed=0; failed=0; \
	  for run in $(BENCH_RUNS); do \
	    if $(MAKE) --no-print-directory bench-$$run; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "bench: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Two chips back to back, outside the sign-off bench since that one has one chip
PAIR_EXE := $(BENCH_DIR)/pair/Vpair_tb

$(PAIR_EXE): $(BENCH_RTL) $(BENCH_FILES) tb/pair_tb.sv
	@mkdir -p $(BENCH_DIR)/pair
	$(VERILATOR) $(subst $(BENCH_TOP),pair_tb,$(BENCH_VFLAGS)) -Mdir $(BENCH_DIR)/pair \
	  $(KIT_MODELS) $(BENCH_RTL) $(filter-out tb/tests_pkg.sv tb/meerkat_toe_tb.sv,$(BENCH_FILES)) tb/pair_tb.sv \
	  > $(BENCH_DIR)/pair/build.log 2>&1 || { tail -30 $(BENCH_DIR)/pair/build.log; exit 1; }

test-pair: $(PAIR_EXE)
	@$(PAIR_EXE) +verilator+quiet > $(BENCH_DIR)/pair/run.log 2>&1; \
	  grep -v "Verilog \$$finish" $(BENCH_DIR)/pair/run.log | tail -n 3; \
	  test "$$(grep -v 'Verilog \$$finish' $(BENCH_DIR)/pair/run.log | tail -n 1)" = "BENCH PASS"

# scan_en at a pin of its own, a second bench that sign-off runs for coverage and mutants
SCAN_BENCH_EXE := $(BENCH_DIR)/scan_enable/Vscan_enable_tb

$(SCAN_BENCH_EXE): $(BENCH_RTL) $(BENCH_DEPS) tests/scan_enable_tb.sv
	@mkdir -p $(BENCH_DIR)/scan_enable
	$(VERILATOR) $(subst $(BENCH_TOP),scan_enable_tb,$(BENCH_VFLAGS)) -Mdir $(BENCH_DIR)/scan_enable \
	  $(addprefix -I,$(BENCH_INC)) $(KIT_MODELS) $(BENCH_RTL) $(filter-out tb/meerkat_toe_tb.sv,$(BENCH_FILES)) tests/scan_enable_tb.sv \
	  > $(BENCH_DIR)/scan_enable/build.log 2>&1 || { tail -30 $(BENCH_DIR)/scan_enable/build.log; exit 1; }

bench-scan-enable: $(SCAN_BENCH_EXE)
	@$(SCAN_BENCH_EXE) +verilator+quiet +test=scan_enable +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/scan_enable/run.log 2>&1; \
	  last=$$(grep -v 'Verilog \$$finish' $(BENCH_DIR)/scan_enable/run.log | tail -n 1); \
	  echo "scan_enable: $$last"; \
	  test "$$last" = "BENCH PASS"
