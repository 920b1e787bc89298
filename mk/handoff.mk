# HAND-OFF VIEWS
# The views of the final database for chip integration, as listed in the
# integration notes. Nothing here is committed.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := mii rmii scan_shift
HANDOFF_SDC     := $(filter-out constraints/synthesis.sdc,$(wildcard constraints/*.sdc))

HANDOFF_LAYOUT  := $(HANDOFF_DIR)/meerkat_toe.lef $(HANDOFF_DIR)/meerkat_toe.v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/meerkat_toe_$(corner).spef) \
                   $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_SDC)))
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/meerkat_toe_$(mode)_$(corner).lib))
HANDOFF_VIEWS   := $(HANDOFF_DIR)/meerkat_toe.gds $(HANDOFF_LAYOUT) $(HANDOFF_MODELS)
HANDOFF_STAMPS  := $(HANDOFF_WORK)/layout.done $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/models_$(corner).done)

.PHONY: handoff

# Every view present and not empty, then a list of them with their sizes
handoff: $(HANDOFF_DIR)/meerkat_toe.gds $(HANDOFF_STAMPS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@grep -q "^MACRO meerkat_toe" $(HANDOFF_DIR)/meerkat_toe.lef || { echo "handoff: the abstract has no macro meerkat_toe"; exit 1; }
	@for model in $(HANDOFF_MODELS); do \
	  grep -q "cell *( *\"*meerkat_toe\"* *)" $$model || { echo "handoff: $$model has no cell meerkat_toe"; exit 1; }; \
	done
	@for spef in $(filter %.spef,$(HANDOFF_LAYOUT)); do \
	  grep -q -m 1 "^\*D_NET" $$spef || { echo "handoff: $$spef has no net"; exit 1; }; \
	done
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$9 }'
	@grep -h "unannotated" $(HANDOFF_WORK)/models_*.log | sort | uniq -c

# GDS
$(HANDOFF_DIR)/meerkat_toe.gds: $(FLOW_DIR)/meerkat_toe.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
# One session on the final database; the stamp stands for all its files.
$(HANDOFF_WORK)/layout.done: flow/handoff_views.tcl $(FLOW_COMMON) $(HANDOFF_SDC) $(FLOW_DIR)/final.def

# TIMING MODELS
# One session a corner, each writing a model of every mode
$(filter-out $(HANDOFF_WORK)/layout.done,$(HANDOFF_STAMPS)): flow/handoff_views.tcl $(FLOW_COMMON) $(HANDOFF_WORK)/layout.done
