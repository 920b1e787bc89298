# FOUR-STATE BENCH RUN
# One run of the top-level testbench in poppy, four states from a seeded
# start: make bench-four-state RUN=tcp. The file lists come from mk/bench.mk.
POPPY      ?= poppy
RUN        ?= speed10
POPPY_SEED ?= 1

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	@$(POPPY) sim -DFUNCTIONAL --timescale 1ns/1ps $(addprefix -I ,$(BENCH_INC)) -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) \
	  --seed $(POPPY_SEED) +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/poppy/$(RUN).log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $(BENCH_DIR)/poppy/$(RUN).log); \
	  echo "poppy $(RUN): $$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"
