# OWN CHECKS BY POPPY AND EQCHECK
# The targets and the checks' folder are those of mk/checks.mk, which
# gathers them under own-checks.
CHECKS_DIR    ?= $(BUILD)/checks
SYNTH_DIR     ?= $(BUILD)/synth
EQ_NETLIST    ?= $(SYNTH_DIR)/meerkat_toe.v
EQ_BUDGET_S   ?= 3600
POPPY_WORDS   := -DFUNCTIONAL --timescale 1ns/1ps -nospecify

# Kit models, in the order their definitions need
POPPY_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POPPY_MODELS  := $(POPPY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(POPPY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(POPPY_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(POPPY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(POPPY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(POPPY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(POPPY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(POPPY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

TOOL_CHECKS   := check-four-state check-scan-shift check-mode-switch eqcheck

.PHONY: $(TOOL_CHECKS)

# FOUR-STATE RESET
# The synthesised netlist from unknown, clocks running, rst_n at its minimum
check-four-state: $(SYNTH_DIR)/meerkat_toe.v tests/xcheck_tb.sv
	@tools/sim_check.sh four_state XCHECK $(CHECKS_DIR)/four-state.txt $(CHECKS_DIR)/four-state.log 900 \
	  $(POPPY_WORDS) $(POPPY_MODELS) $(SYNTH_DIR)/meerkat_toe.v tests/xcheck_tb.sv --top xcheck_tb --seed 1

# SCAN SHIFT
# The netlist written from the stitched layout, every chain against the
# stitch report
check-scan-shift: $(CHECKS_DIR)/stitched.v tests/scan_shift_tb.sv
	@tools/scan_shift.sh $(CHECKS_DIR)/stitched.v $(STITCH_REPORT) $(CHECKS_DIR)/scan-shift.txt \
	  $(CHECKS_DIR)/scan-shift.log $(POPPY_MODELS)

# MODE SWITCH
# The netlist written from the layout, with the layout's delays at every
# corner of routed-sdf, through five interface switches under traffic.
# MSW_NETLIST may name another netlist of the same layout.
MSW_NETLIST   ?= $(CHECKS_DIR)/stitched.v
MSW_LIMIT_S   ?= 1800
MSW_JOBS      ?= 5
MSW_SOURCES   = $(POPPY_MODELS) $(MSW_NETLIST) $(filter-out %/meerkat_toe_tb.sv,$(BENCH_FILES)) tests/mode_switch_tb.sv

check-mode-switch: $(MSW_NETLIST) routed-sdf tests/mode_switch_tb.sv tb/harness.svh
	@printf '%s\n' $(MSW_SOURCES) > $(CHECKS_DIR)/mode-switch.f
	@MSW_CORNERS="$(SDF_CORNERS)" MSW_JOBS=$(MSW_JOBS) tools/mode_switch.sh $(MSW_NETLIST) $(CHECKS_DIR)/sdf $(CHECKS_DIR)/mode-switch.txt $(CHECKS_DIR)/mode-switch \
	  $(MSW_LIMIT_S) $(addprefix -I ,$(BENCH_INC)) -f $(CHECKS_DIR)/mode-switch.f

# SPEED10 ON THE NETLIST
# The main bench's speed10 run (10 Mb/s on MII, a switch to RMII during a
# maximum frame) in the mode-switch bench, with the same netlist, delays and
# judgement. A run of its own, outside the own checks.
.PHONY: check-speed10
check-speed10: $(MSW_NETLIST) routed-sdf tests/mode_switch_tb.sv tb/harness.svh
	@printf '%s\n' $(MSW_SOURCES) > $(CHECKS_DIR)/speed10.f
	@MSW_RUN=speed10 MSW_CORNERS="$(SDF_CORNERS)" MSW_JOBS=$(MSW_JOBS) tools/mode_switch.sh $(MSW_NETLIST) $(CHECKS_DIR)/sdf $(CHECKS_DIR)/speed10.txt $(CHECKS_DIR)/speed10 \
	  $(MSW_LIMIT_S) $(addprefix -I ,$(BENCH_INC)) -f $(CHECKS_DIR)/speed10.f

# EQUIVALENCE
# The synthesised netlist, or the later one that EQ_NETLIST names
eqcheck: $(EQ_NETLIST)
	@tools/eqcheck/run.sh $(EQ_NETLIST) $(CHECKS_DIR)/eqcheck $(CHECKS_DIR)/eqcheck.txt $(EQ_BUDGET_S) \
	  $(SYNTH_DIR)/stages $(RTL_FILES)

# The name that the landing checks use
.PHONY: equivalence
equivalence: eqcheck
