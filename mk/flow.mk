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
$(FLOW_DIR)/3_place.odb: flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_pdn.odb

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

# CLOCK TREES TO GDS
# Each stage starts from the database that the one before saved.
.PHONY: cts post_cts groute route eco final gds route_picture

cts: $(FLOW_DIR)/4_cts.odb
post_cts: $(FLOW_DIR)/5_post_cts.odb
groute: $(FLOW_DIR)/6_groute.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/meerkat_toe.gds

$(FLOW_DIR)/4_cts.odb: flow/cts.tcl flow/clock_common.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/5_post_cts.odb: flow/post_cts.tcl flow/scan_restitch.tcl flow/clock_common.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/6_groute.odb: flow/route.tcl flow/antenna.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_post_cts.odb
$(FLOW_DIR)/7_fill.odb: flow/fill.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_groute.odb
$(FLOW_DIR)/8_route.odb: flow/route.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_fill.odb
$(FLOW_DIR)/9_eco.odb: flow/eco.tcl flow/extract.tcl flow/clock_common.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_route.odb
$(FLOW_DIR)/final.def: flow/final.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_eco.odb

# GDS
# The kit's layouts for cells, pads, bond pads and memories, the seal ring
# around the die, and fill for the density rules.
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
               $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
               $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
               $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
GDS_CELLS    = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
               $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
               $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
               $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
               $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
KLAYOUT_KIT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(FLOW_DIR)/sealring.gds: $(FLOW_DIR)/final.def
	size=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	  $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$size -rd height=$$size -rd output=$@ > $(FLOW_DIR)/logs/sealring.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/sealring.log; exit 1; }

$(FLOW_DIR)/merged.gds: scripts/gds_merge.py $(FLOW_DIR)/final.def $(FLOW_DIR)/sealring.gds
	python3 scripts/gds_merge.py --def $(FLOW_DIR)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --seal $(FLOW_DIR)/sealring.gds --out $(basename $@)_part.gds \
	  > $(FLOW_DIR)/logs/gds_merge.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds_merge.log; exit 1; }
	mv $(basename $@)_part.gds $@

# The kit's metal fill on Metal1 to TopMetal2; its Activ and GatPoly fill
# would also cover the cells, which the GDS may not have, so our own fill
# puts those outside them, and fills Metal2 to Metal5 in the narrower gaps
# that the kit's fill leaves between the routes.
$(FLOW_DIR)/metal_fill.gds: $(FLOW_DIR)/merged.gds
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(basename $@)_part.gds -rd no_activ $< \
	  > $(FLOW_DIR)/logs/metal_fill.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/metal_fill.log; exit 1; }
	mv $(basename $@)_part.gds $@

$(FLOW_DIR)/meerkat_toe.gds: scripts/gds_merge.py $(FLOW_DIR)/metal_fill.gds
	python3 scripts/gds_merge.py --fill $(FLOW_DIR)/metal_fill.gds --lef $(GDS_LEFS) --out $(basename $@)_part.gds \
	  > $(FLOW_DIR)/logs/gds_fill.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds_fill.log; exit 1; }
	mv $(basename $@)_part.gds $@

# Picture of the routed layout for the documents
route_picture: doc/images/routed.png
doc/images/routed.png: $(FLOW_DIR)/reports/final.png
	mkdir -p $(dir $@)
	magick $< -resize 800x800 -colors 64 $@
$(FLOW_DIR)/reports/final.png: flow/picture.tcl $(FLOW_DIR)/final.def
