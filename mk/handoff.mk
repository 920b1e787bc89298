# HAND-OFF VIEWS
# The views of the final database for chip integration, test and the
# board, as the hand-off notes list them. The small text views are committed
# in handoff/, where make handoff-update copies them, and nothing else is.
# The layout is only read: a view follows the final database by its
# checksum, and make never rebuilds the layout from here.
HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_WORK        ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS     := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PIN_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES       := mii rmii scan_shift
HANDOFF_STITCH      ?= $(FLOW_DIR)/reports/scan_chains.rpt
SIGNOFF_REPORT      ?= $(BUILD)/signoff/meerkat_toe/report.json
OPENROAD            ?= openroad

HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_TEXT    := $(HANDOFF_SDCS) $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/pin_timing.txt
HANDOFF_LAYOUT  := $(HANDOFF_DIR)/meerkat_toe.lef $(HANDOFF_DIR)/meerkat_toe.v $(HANDOFF_DIR)/meerkat_toe_physical.v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/meerkat_toe_$(corner).spef)
HANDOFF_SDFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/meerkat_toe_$(corner).sdf)
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/meerkat_toe_$(mode)_$(corner).lib))
HANDOFF_FIGURES := $(HANDOFF_DIR)/clock_figures.txt $(HANDOFF_DIR)/known_risks.txt $(HANDOFF_DIR)/signoff_figures.txt
HANDOFF_VIEWS   := $(HANDOFF_DIR)/meerkat_toe.gds $(HANDOFF_LAYOUT) $(HANDOFF_SDFS) $(HANDOFF_MODELS) $(HANDOFF_TEXT) \
                   $(HANDOFF_DIR)/scan_order.txt $(HANDOFF_FIGURES)
HANDOFF_STAMPS  := $(HANDOFF_WORK)/layout.done \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/models_$(corner).done $(HANDOFF_WORK)/sdf_$(corner).done)
HANDOFF_PINS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_PIN_CORNERS),$(HANDOFF_WORK)/pins/$(mode).$(corner).txt))
HANDOFF_CLOCKS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks/$(mode).$(corner).txt))

.PHONY: handoff handoff-text handoff-update handoff-database

# Every view present and not empty, the scan shift simulation passed, then
# a list of the views with their sizes
handoff: $(HANDOFF_VIEWS) $(HANDOFF_STAMPS) $(HANDOFF_WORK)/scan_shift.txt
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@grep -q "^MACRO meerkat_toe" $(HANDOFF_DIR)/meerkat_toe.lef || { echo "handoff: the abstract has no macro meerkat_toe"; exit 1; }
	@for netlist in $(HANDOFF_DIR)/meerkat_toe.v $(HANDOFF_DIR)/meerkat_toe_physical.v; do \
	  grep -q "^module meerkat_toe" $$netlist || { echo "handoff: $$netlist has no module meerkat_toe"; exit 1; }; \
	done
	@for model in $(HANDOFF_MODELS); do \
	  grep -q "cell *( *\"*meerkat_toe\"* *)" $$model || { echo "handoff: $$model has no cell meerkat_toe"; exit 1; }; \
	done
	@for spef in $(filter %.spef,$(HANDOFF_LAYOUT)); do \
	  grep -q -m 1 "^\*D_NET" $$spef || { echo "handoff: $$spef has no net"; exit 1; }; \
	done
	@for sdf in $(HANDOFF_SDFS); do \
	  grep -q -m 1 "(CELLTYPE" $$sdf || { echo "handoff: $$sdf has no cell"; exit 1; }; \
	done
	@tail -n 1 $(HANDOFF_WORK)/scan_shift.txt | grep -q "^PASS" || { echo "handoff: the scan shift simulation does not agree with the scan description"; exit 1; }
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$9 }'
	@grep -h "unannotated" $(HANDOFF_WORK)/models_*.log | sort | uniq -c

handoff-text: $(HANDOFF_TEXT)

# The committed copies of the text views, from the build
handoff-update: $(HANDOFF_TEXT)
	@mkdir -p handoff
	cp $(HANDOFF_TEXT) handoff/

# FINAL DATABASE
# Its checksum, rewritten only when the layout changed, so that the views
# follow the layout and nothing here builds it.
$(HANDOFF_WORK)/final.sum: handoff-database
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/meerkat_toe.spef $(HANDOFF_STITCH); do \
	  test -s $$file || { echo "handoff: no $$file; make final builds the final database"; exit 1; }; \
	done
	@cd $(FLOW_DIR) && sha256sum final.odb final.def meerkat_toe.spef reports/scan_chains.rpt > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
# The flow's merged, filled and sealed GDS, as it is.
$(HANDOFF_DIR)/meerkat_toe.gds: handoff-database
	@mkdir -p $(HANDOFF_DIR)
	@test -s $(FLOW_DIR)/meerkat_toe.gds || { echo "handoff: no GDS at $(FLOW_DIR)/meerkat_toe.gds; make gds builds it"; exit 1; }
	@cmp -s $(FLOW_DIR)/meerkat_toe.gds $@ || cp $(FLOW_DIR)/meerkat_toe.gds $@

# MODE CONSTRAINTS
# Each mode in one file, with the files that it reads written in place.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc scripts/handoff_sdc.py \
                 $(filter-out constraints/synthesis.sdc,$(wildcard constraints/*.sdc))
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_sdc.py $< $@

# ABSTRACT, NETLISTS AND PARASITICS
# One session on the final database, which also copies the final stage's
# extraction at each corner. Its stamp stands for all its files.
$(HANDOFF_WORK)/layout.done: flow/handoff_views.tcl $(FLOW_COMMON) $(HANDOFF_WORK)/final.sum $(HANDOFF_SDCS)
$(HANDOFF_LAYOUT): $(HANDOFF_WORK)/layout.done

# TIMING MODELS AND DELAYS
# One session a corner for the models of every mode, and one for its SDF
$(filter $(HANDOFF_WORK)/models_%,$(HANDOFF_STAMPS)): flow/handoff_views.tcl $(FLOW_COMMON) $(HANDOFF_WORK)/layout.done
$(filter $(HANDOFF_WORK)/sdf_%,$(HANDOFF_STAMPS)): flow/handoff_views.tcl $(FLOW_COMMON) constraints/board.sdc $(HANDOFF_WORK)/layout.done
$(HANDOFF_SDFS): $(HANDOFF_DIR)/meerkat_toe_%.sdf: $(HANDOFF_WORK)/sdf_%.done
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(filter %_$(corner).lib,$(HANDOFF_MODELS)): $(HANDOFF_WORK)/models_$(corner).done))

# SCAN DESCRIPTION
# The chains traced in the final database and held to the flow's stitch
# report. The session that traces them and the shift simulation that
# checks their lengths are in tools/.
$(HANDOFF_DIR)/scan_chains.txt: scripts/scan_description.tcl $(FLOW_COMMON) $(HANDOFF_WORK)/final.sum $(HANDOFF_DIR)/scan_shift.sdc
$(HANDOFF_DIR)/scan_order.txt: $(HANDOFF_DIR)/scan_chains.txt
$(HANDOFF_WORK)/scan_shift.txt: $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_WORK)/layout.done tests/scan_shift_tb.sv

# PIN DATA SHEET
# Each mode at the slow and fast corner in a session of its own, on the
# final layout with the hand-off parasitics and constraints. The router's
# timer can't read these parasitics through the shared corner loader, so
# OpenROAD times them.
$(HANDOFF_PINS): $(HANDOFF_WORK)/pins/%.txt: scripts/pin_timing.tcl scripts/load_corner.tcl \
                 $(HANDOFF_WORK)/layout.done $(HANDOFF_SDCS)
	@mkdir -p $(dir $@)
	@rm -f $@
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  CHECK_SPEF=$(HANDOFF_DIR)/meerkat_toe_$(subst .,,$(suffix $*)).spef CHECK_SDC_DIR=$(HANDOFF_DIR) \
	  CHECK_REPORT=$@ $(OPENROAD) -no_init -exit scripts/pin_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

$(HANDOFF_DIR)/pin_timing.txt: $(HANDOFF_PINS)
	@{ echo "# Written by scripts/pin_timing.tcl from the final database (make handoff-text); do not edit."; \
	  echo "# Times in ns from the clock edge at the pin. Margin: budget less layout, but layout less budget for held for."; \
	  echo; \
	  printf '%-10s %-16s %-9s %-33s %-14s %-9s %7s %7s %7s  %s\n' \
	    mode corner direction ports clock check budget layout margin "worst port"; \
	  cat $(HANDOFF_PINS); } > $@

# CLOCK FIGURES
# Insertion and skew of every clock, one session a mode and corner, by
# the clock check's own script, which marks its limits in each part.
$(HANDOFF_CLOCKS): $(HANDOFF_WORK)/clocks/%.txt: scripts/clock_tree_report.tcl scripts/load_corner.tcl \
                   $(HANDOFF_WORK)/layout.done $(HANDOFF_SDCS)
	@mkdir -p $(dir $@)
	@rm -f $@
	@CHECK_DEF=$(FLOW_DIR)/final.def CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  CHECK_SPEF=$(HANDOFF_DIR)/meerkat_toe_$(subst .,,$(suffix $*)).spef CHECK_SDC_DIR=$(HANDOFF_DIR) \
	  CHECK_REPORT=$@ $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(basename $@).log 2>&1; true
	@tail -n 1 $@ 2>/dev/null | grep -Eq "^(PASS|FAIL) clock_trees" || { echo "handoff: no clock figures in $@"; tail -5 $(basename $@).log; exit 1; }

$(HANDOFF_DIR)/clock_figures.txt: $(HANDOFF_CLOCKS)
	@for part in $(HANDOFF_CLOCKS); do \
	  sed -n '1p;/^clock  /,/^$$/p;/^FAIL /p' $$part; \
	done > $@

# KNOWN RISKS
# Match to write address and grant to the macros, in mii at slow
$(HANDOFF_DIR)/known_risks.txt: scripts/known_risks.tcl scripts/load_corner.tcl $(HANDOFF_WORK)/layout.done $(HANDOFF_SDCS)
	@rm -f $@
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_MODE=mii CHECK_CORNER=slow_1p08V_125C \
	  CHECK_SPEF=$(HANDOFF_DIR)/meerkat_toe_slow_1p08V_125C.spef CHECK_SDC_DIR=$(HANDOFF_DIR) \
	  CHECK_REPORT=$@ $(OPENROAD) -no_init -exit scripts/known_risks.tcl > $(HANDOFF_WORK)/known_risks.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/known_risks.log; exit 1; }

# SIGN-OFF FIGURES
# Power and static drop from the sign-off report of this layout, read
# anew at each call
$(HANDOFF_DIR)/signoff_figures.txt: scripts/signoff_figures.py $(HANDOFF_WORK)/final.sum handoff-database
	@rm -f $@
	python3 scripts/signoff_figures.py $(SIGNOFF_REPORT) $(FLOW_DIR)/final.def $@

# CORRELATION WITH SIGN-OFF
# Worst setup and hold per mode and corner on the hand-off parasitics,
# against the sign-off report of this layout, and the clock figures
# against the clock check on sign-off's own parasitics.
HANDOFF_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slack/$(mode).$(corner).txt))

.PHONY: handoff-correlation
handoff-correlation: $(HANDOFF_DIR)/correlation.txt

$(HANDOFF_SLACKS): $(HANDOFF_WORK)/slack/%.txt: scripts/handoff_slack.tcl scripts/load_corner.tcl \
                   $(HANDOFF_WORK)/layout.done $(HANDOFF_SDCS)
	@mkdir -p $(dir $@)
	@rm -f $@
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  CHECK_SPEF=$(HANDOFF_DIR)/meerkat_toe_$(subst .,,$(suffix $*)).spef CHECK_SDC_DIR=$(HANDOFF_DIR) \
	  CHECK_REPORT=$@ $(OPENROAD) -no_init -exit scripts/handoff_slack.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

$(HANDOFF_DIR)/correlation.txt: scripts/handoff_correlation.py $(HANDOFF_SLACKS) $(HANDOFF_CLOCKS) $(SIGNOFF_REPORT)
	python3 scripts/handoff_correlation.py $(SIGNOFF_REPORT) $(HANDOFF_WORK)/slack $(HANDOFF_WORK)/clocks \
	  $(CHECKS_DIR)/clocks $@
