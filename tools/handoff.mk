# HAND-OFF SESSIONS
# The targets and what they depend on are in mk/handoff.mk. Each laypnr
# session leaves a stamp once all its files are written.
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
LAYPNR       ?= laypnr

$(HANDOFF_WORK)/layout.done:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=layout $(LAYPNR) -exit flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -30 $(HANDOFF_WORK)/layout.log; exit 1; }
	@touch $@

$(HANDOFF_WORK)/models_%.done:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=models HANDOFF_CORNER=$* $(LAYPNR) -exit flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/models_$*.log 2>&1 || { tail -30 $(HANDOFF_WORK)/models_$*.log; exit 1; }
	@touch $@

# laypnr's write_sdf leaves the arcs that its timer does not use (the
# flops' reset to output, arcs from constants) at 0 unless told to fill
# them in for the file.
LAYPNR_SDF_ARGS ?= -compute_unused_arcs

$(HANDOFF_WORK)/sdf_%.done:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=sdf HANDOFF_CORNER=$* SDF_ARGS="$(LAYPNR_SDF_ARGS)" $(LAYPNR) -exit flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/sdf_$*.log 2>&1 || { tail -30 $(HANDOFF_WORK)/sdf_$*.log; exit 1; }
	@touch $@

# SCAN DESCRIPTION
# laypnr reads the final DEF and traces the chains.
$(HANDOFF_DIR)/scan_chains.txt:
	@rm -f $@ $(HANDOFF_DIR)/scan_order.txt
	CHECK_DEF=$(FLOW_DIR)/final.def STITCH_REPORT=$(HANDOFF_STITCH) SCAN_SDC=$(HANDOFF_DIR)/scan_shift.sdc \
	  SCAN_DESCRIPTION=$@ SCAN_ORDER=$(HANDOFF_DIR)/scan_order.txt \
	  $(LAYPNR) -exit scripts/scan_description.tcl > $(HANDOFF_WORK)/scan_description.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/scan_description.log; exit 1; }

# The hand-off netlist shifted through every chain by poppy, with the
# lengths that the description gives
$(HANDOFF_WORK)/scan_shift.txt:
	@rm -f $@
	@set -- $$(awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^scan_in/ { print $$(NF - 2) }' $(HANDOFF_DIR)/scan_chains.txt); \
	  test $$# -eq 4 || { echo "handoff: the scan description gives $$# chain lengths, not 4"; exit 1; }; \
	  tools/sim_check.sh scan_shift SCAN $@ $(HANDOFF_WORK)/scan_shift.log 1800 \
	    $(POPPY_WORDS) $(POPPY_MODELS) $(HANDOFF_DIR)/meerkat_toe.v tests/scan_shift_tb.sv --top scan_shift_tb \
	    -G CHAIN0=$$1 -G CHAIN1=$$2 -G CHAIN2=$$3 -G CHAIN3=$$4 --seed 1 || true
