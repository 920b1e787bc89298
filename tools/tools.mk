# SYNTHESIS
# gatesyn at the slow corner, full size. SOCKETS and THREADS come from the
# top Makefile. SYNTH_SDC holds the constraints that synthesis times.
SYNTH_DIR  ?= $(BUILD)/synth
SYNTH_SDC  ?= constraints/synthesis.sdc
RTL_FILES  ?= rtl/toe_pkg.sv $(filter-out rtl/toe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES  := $(wildcard constraints/*.sdc)

.PHONY: synth
synth: $(SYNTH_DIR)/meerkat_toe.v

$(SYNTH_DIR)/meerkat_toe.v: tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SOCKETS) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  2> $(SYNTH_DIR)/synth.log || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	awk -f tools/paths_by_unit.awk $(SYNTH_DIR)/paths.txt | sort -k2 -g > $(SYNTH_DIR)/units.txt
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
