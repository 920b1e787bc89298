# HAND-OFF SESSIONS
# The targets and what they depend on are in mk/handoff.mk. Each session
# leaves a stamp once all its files are written.
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
LAYPNR       ?= laypnr

$(HANDOFF_WORK)/layout.done:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR) -exit flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -30 $(HANDOFF_WORK)/layout.log; exit 1; }
	@touch $@

$(HANDOFF_WORK)/models_%.done:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* $(LAYPNR) -exit flow/handoff_views.tcl \
	  > $(HANDOFF_WORK)/models_$*.log 2>&1 || { tail -30 $(HANDOFF_WORK)/models_$*.log; exit 1; }
	@touch $@
