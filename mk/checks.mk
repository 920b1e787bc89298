# OWN CHECKS
# The targets that sign-off does not measure. Each writes CHECKS_DIR/NAME.txt,
# whose last line is PASS or FAIL with the figure, and fails when that does.
# They read the routed DEF once it exists and the placed one until then. A
# routed layout is timed with the parasitics that the sign-off run extracted.
CHECKS_DIR     ?= $(BUILD)/checks
FLOW_DIR       ?= $(BUILD)/flow
CHECK_DEF      ?= $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/3_place.def)
CHECK_GDS      ?= $(wildcard $(FLOW_DIR)/meerkat_toe.gds)
CHECK_SPEF_DIR ?= $(BUILD)/signoff/meerkat_toe/parasitics
STITCH_REPORT  ?= $(FLOW_DIR)/reports/scan_chains.rpt
CHECK_MODES    := mii rmii scan_shift
CHECK_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
OPENROAD       ?= openroad
PYTHON_EXE     ?= python3

CHECK_ENV  = CHECK_DEF=$(CHECK_DEF)
CHECK_SPEF = $(if $(filter %/final.def,$(CHECK_DEF)),CHECK_SPEF=$(CHECK_SPEF_DIR)/$$corner.spef)

# The simulations and the equivalence check add their targets in TOOL_CHECKS.
OWN_CHECKS = check-clocks check-clock-slew check-hold-buffers check-utilisation check-tm2 $(TOOL_CHECKS)

.PHONY: own-checks check-clocks check-clock-slew check-hold-buffers check-utilisation check-tm2

# Every check, with a count at the end; one that fails does not stop the rest
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	  for check in $(OWN_CHECKS); do tail -n 1 $(CHECKS_DIR)/$${check#check-}.txt 2>/dev/null || echo "FAIL $$check: no result"; done \
	    > $(CHECKS_DIR)/summary.txt; \
	  cat $(CHECKS_DIR)/summary.txt; \
	  echo "own checks: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# The last line of a result, which must be a pass
define verdict
	@tail -n 1 $(1) 2>/dev/null | grep '^PASS' || { tail -n 1 $(1) 2>/dev/null || echo "FAIL: no result in $(1)"; exit 1; }
endef

# One result of several sessions: each part's last line, then the verdict
define collect
	@{ for part in $(2); do tail -n 1 $$part 2>/dev/null || echo "FAIL $$part: no result"; done; } > $(1).parts; \
	  if grep -qv '^PASS' $(1).parts; then verdict=FAIL; else verdict=PASS; fi; \
	  { cat $(2) 2>/dev/null; echo; cat $(1).parts; echo "$$verdict $(3)"; } > $(1); \
	  rm -f $(1).parts
	$(call verdict,$(1))
endef

# One session of the timer's shell
define session
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).txt
	@$(CHECK_ENV) CHECK_REPORT=$(CHECKS_DIR)/$(1).txt $(OPENROAD) -no_init -exit $(2) > $(CHECKS_DIR)/$(1).log 2>&1; true
	$(call verdict,$(CHECKS_DIR)/$(1).txt)
endef

# CLOCK TREES
# Insertion and skew per clock, one session a mode and corner
CLOCK_PARTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clocks/$(mode)_$(corner).txt))

check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@rm -f $(CLOCK_PARTS)
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    $(CHECK_SPEF) \
	    CHECK_REPORT=$(CHECKS_DIR)/clocks/$${mode}_$$corner.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(CHECKS_DIR)/clocks/$${mode}_$$corner.log 2>&1 || true; \
	  done; done
	$(call collect,$(CHECKS_DIR)/clocks.txt,$(CLOCK_PARTS),clock_trees)

# CLOCK-PIN SLEW
# Measured only where the constraints limit it on clock paths
SLEW_PARTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clock-slew/$(mode)_$(corner).txt))

check-clock-slew:
	@mkdir -p $(CHECKS_DIR)/clock-slew
	@rm -f $(SLEW_PARTS)
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    $(CHECK_SPEF) \
	    CHECK_REPORT=$(CHECKS_DIR)/clock-slew/$${mode}_$$corner.txt \
	    $(OPENROAD) -no_init -exit scripts/clock_pin_slew.tcl > $(CHECKS_DIR)/clock-slew/$${mode}_$$corner.log 2>&1 || true; \
	  done; done
	$(call collect,$(CHECKS_DIR)/clock-slew.txt,$(SLEW_PARTS),clock_pin_slew)

# CELL AREA AND CORE
check-hold-buffers:
	$(call session,hold-buffers,scripts/hold_buffers.tcl)

check-utilisation:
	$(call session,utilisation,scripts/utilisation.tcl)

# TOPMETAL2 SPACING
# On the final GDS, or until it exists on a GDS streamed from the DEF
check-tm2:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/tm2.txt $(CHECKS_DIR)/streamed_*.gds
	@gds=$(CHECK_GDS); \
	  if [ -z "$$gds" ]; then \
	    gds=$(CHECKS_DIR)/streamed_$(notdir $(basename $(CHECK_DEF))).gds; \
	    $(PYTHON_EXE) scripts/stream_def.py $(CHECK_DEF) $$gds > $(CHECKS_DIR)/tm2.log 2>&1; \
	  fi; \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $$gds $(CHECKS_DIR)/tm2.txt >> $(CHECKS_DIR)/tm2.log 2>&1; true
	$(call verdict,$(CHECKS_DIR)/tm2.txt)

# STITCHED NETLIST
# Written afresh from the layout for the scan shift simulation, since
# CHECK_DEF may name another layout than the last run's
.PHONY: $(CHECKS_DIR)/stitched.v
$(CHECKS_DIR)/stitched.v: $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_NETLIST=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(CHECKS_DIR)/stitched.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/stitched.log; exit 1; }

# DELAYS OF THE ROUTED LAYOUT
# One SDF a corner for the mode-switch simulation, from CHECK_DEF and the
# flow's extraction of that layout. The typical corner takes the nominal
# extraction. The two _ocv files are the slow and fast ones with every delay
# scaled by the constraints' late and early derates. A corner whose session
# fails leaves no SDF, and that simulation fails on its absence.
SDF_CORNERS  := slow typ fast slow_ocv fast_ocv
SDF_SPEF_DIR ?= $(FLOW_DIR)

.PHONY: routed-sdf
routed-sdf:
	@mkdir -p $(CHECKS_DIR)/sdf
	@for corner in $(SDF_CORNERS); do \
	  case $$corner in \
	    slow_ocv) base=slow; derate=1.05 ;; \
	    fast_ocv) base=fast; derate=0.95 ;; \
	    *) base=$$corner; derate=1.0 ;; \
	  esac; \
	  spef=$(SDF_SPEF_DIR)/meerkat_toe_$$base.spef; \
	  [ $$base = typ ] && spef=$(SDF_SPEF_DIR)/meerkat_toe.spef; \
	  rm -f $(CHECKS_DIR)/sdf/$$corner.sdf; \
	  $(CHECK_ENV) CHECK_CORNER=$$base CHECK_DERATE=$$derate CHECK_SPEF=$$spef \
	    CHECK_SDF=$(CHECKS_DIR)/sdf/$$corner.sdf \
	    $(OPENROAD) -no_init -exit scripts/write_sdf.tcl > $(CHECKS_DIR)/sdf/$$corner.log 2>&1 \
	    || tail -n 3 $(CHECKS_DIR)/sdf/$$corner.log; \
	done
