FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/meerkat_toe.v

LAYPNR   ?= laypnr
OPENROAD ?= openroad

# laypnr's repair weighs 1% of the period against 1.2% of cell area unless
# told otherwise, and stopped the setup repair after the tree with room
# to spare on the core; it advises 10 to 30 where area counts for little.
LAYPNR_REPAIR_OPTIONS ?= -area_per_period 20

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) REPAIR_OPTIONS="$(LAYPNR_REPAIR_OPTIONS)"

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/3_place.odb:
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(LAYPNR) -exit flow/$(word 2,$(subst _, ,$(notdir $(basename $@)))).tcl \
	  > $(FLOW_DIR)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/$(notdir $(basename $@)).log; exit 1; }

$(FLOW_DIR)/reports/3_place_%.summary: flow/report_place.tcl flow/settings.tcl flow/common.tcl $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) REPORT_MODE=$* $(LAYPNR) -exit flow/report_place.tcl \
	  > $(FLOW_DIR)/logs/3_place_$*.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/3_place_$*.log; exit 1; }

$(FLOW_DIR)/reports/3_place_congestion.rpt:
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(LAYPNR) -exit flow/report_congestion.tcl > $(FLOW_DIR)/logs/3_place_congestion.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/3_place_congestion.log; exit 1; }
	grep -h "GRT-9010\|overflow" $(FLOW_DIR)/logs/3_place_congestion.log || true

$(FLOW_DIR)/reports/3_place.png:
	@mkdir -p $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/picture.log; exit 1; }

# CLOCK TREES TO THE FINAL DATABASE
# One laypnr session a stage; the route stage takes its step by name.
define laypnr_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(2) $(LAYPNR) -exit $(1) > $(FLOW_DIR)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# 0 asks for none, and keeps repair_timing off the trees.
LAYPNR_CTS_ARGS ?= -max_skew 0

$(FLOW_DIR)/4_cts.odb:
	$(call laypnr_stage,flow/cts.tcl,CTS_ARGS="$(LAYPNR_CTS_ARGS)")
$(FLOW_DIR)/5_post_cts.odb:
	$(call laypnr_stage,flow/post_cts.tcl)
$(FLOW_DIR)/6_groute.odb:
	$(call laypnr_stage,flow/route.tcl,ROUTE_STEP=global)
$(FLOW_DIR)/7_fill.odb:
	$(call laypnr_stage,flow/fill.tcl)
$(FLOW_DIR)/8_route.odb:
	$(call laypnr_stage,flow/route.tcl,ROUTE_STEP=detailed)
	@grep -h "DRT-0199" $(FLOW_DIR)/logs/8_route.log | tail -1
# Between the ECO's rounds the router can stop with markers left, which
# the next round's route clears; laypnr's extraction refuses such a
# layout unless told to keep the result.
LAYPNR_ECO_EXTRACT_ARGS ?= -allow_connection_faults

$(FLOW_DIR)/9_eco.odb:
	$(call laypnr_stage,flow/eco.tcl,EXTRACT_ARGS="$(LAYPNR_ECO_EXTRACT_ARGS)")
	@cat $(FLOW_DIR)/reports/9_eco.rpt
$(FLOW_DIR)/final.def:
	$(call laypnr_stage,flow/final.tcl)
	@cat $(FLOW_DIR)/reports/final_slack.rpt

$(FLOW_DIR)/reports/final.png:
	@mkdir -p $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/picture_final.log; exit 1; }
