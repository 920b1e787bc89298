FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/meerkat_toe.v

LAYPNR   ?= laypnr
OPENROAD ?= openroad

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST)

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
