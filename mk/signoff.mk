# SIGN-OFF
# The level from the checkout to GDS, ECO stage included, then the whole
# sign-off run and the own checks. It fails unless the run's verdict is
# PASS, or OPEN with every miss listed as pending, and every own check
# passes; its last line says PASS only after SIGNOFF PASS, and OPEN with
# the open items named after SIGNOFF OPEN. Not part of CI.
SIGNOFF_CONFIG := signoff/meerkat_toe.toml
SIGNOFF_DIR    := $(BUILD)/signoff/meerkat_toe
SIGNOFF_LOG    := $(BUILD)/signoff/meerkat_toe.log
SIGNOFF_FAILED := $(BUILD)/signoff/own_checks.failed

# Cores pinned, so that the run's time and memory repeat
SIGNOFF_CORES  ?= 12

.PHONY: signoff signoff-layout

signoff-layout: synth place eco final gds handoff-text

# The run empties its own folder first, so its log stands beside it, and
# adds its figures to runs/signoff.csv. The
# own checks run whatever the verdict, and the summary decides.
signoff: signoff-layout
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@rm -f $(SIGNOFF_LOG) $(SIGNOFF_FAILED) $(CHECKS_DIR)/summary.txt
	signoff run --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_CONFIG) 2>&1 | tee $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory own-checks || touch $(SIGNOFF_FAILED)
	@echo "=== sign-off summary"
	@grep -E "^(FAIL|OPEN|ERROR) " $(SIGNOFF_LOG) || true
	@verdict=$$(tail -n 1 $(SIGNOFF_LOG) 2>/dev/null); \
	  echo "$${verdict:-no sign-off verdict}"; \
	  cat $(CHECKS_DIR)/summary.txt 2>/dev/null || echo "FAIL own checks: no summary"; \
	  own=1; \
	  test -f $(CHECKS_DIR)/summary.txt && test ! -f $(SIGNOFF_FAILED) || own=0; \
	  python3 scripts/signoff_summary.py $(SIGNOFF_LOG) $(SIGNOFF_DIR)/report.json $$own
