FLOW_DIR     ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/meerkat_toe.v
FLOW_COMMON  := flow/settings.tcl flow/common.tcl
FLOW_SDC     := $(wildcard constraints/*.sdc)
FLOW_MODES   := mii rmii scan_shift

.PHONY: floorplan pdn place place_reports check_floorplan picture

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb place_reports check_floorplan

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl flow/scan_swap.tcl \
                             $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
$(FLOW_DIR)/2_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_pdn.odb

# Placed timing at the slow corner, one mode a run, and a trial global route
place_reports: $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/reports/3_place_$(mode).summary) \
               $(FLOW_DIR)/reports/3_place_congestion.rpt
$(FLOW_DIR)/reports/3_place_congestion.rpt: flow/report_congestion.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_place.odb

# Floorplan and scan targets, on the grid and on the placed layout
check_floorplan: $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --stage floorplan $(FLOW_DIR)/2_pdn.def
	python3 scripts/check_floorplan.py --stage place $(FLOW_DIR)/3_place.def

# Picture of the placed layout for the documents
picture: doc/images/placed.png
$(FLOW_DIR)/reports/3_place.png: flow/picture.tcl $(FLOW_DIR)/3_place.odb
doc/images/placed.png: $(FLOW_DIR)/reports/3_place.png
	mkdir -p $(dir $@)
	magick $< -resize 800x800 -colors 32 $@
