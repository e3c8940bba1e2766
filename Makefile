# Hauerite-MAU stage

include flow/flow.mk

SIGNOFF_CONFIG := signoff/mau_stage.toml
CHECKS := build/checks

.PHONY: ci function early check-floorplan check-floorplan-faults prove-shift doc-images signoff signoff-base power-sources check-power-sources

# Bench, design rules, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECKS)/function

# Constraints and taps on the globally placed database
early: $(FLOW_BUILD)/3_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_1_global.odb --out $(CHECKS)/early

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_BUILD)/3_1_global.odb
	@mkdir -p $(CHECKS)
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(CHECKS)/floorplan.log scripts/check_floorplan.tcl

# SRAM chip enables held low in shift, the reason for the shift false paths
prove-shift:
	@mkdir -p $(CHECKS)
	PROVE_FILES="rtl/sram_256x128.sv rtl/sram_64x256.sv" yosys -q -l $(CHECKS)/prove_shift.log -c scripts/prove_sram_shift.tcl
	@if PROVE_FILES=tests/cases/sram_256x128.sv yosys -q -l $(CHECKS)/prove_shift_fault.log -c scripts/prove_sram_shift.tcl > /dev/null 2>&1; then \
	  echo "prove-shift: the proof passed a wrapper that enables its SRAM in shift"; exit 1; fi
	@grep -q "proof did fail" $(CHECKS)/prove_shift_fault.log
	@echo "prove-shift: proved for both wrappers, and failed on the faulty one, as it must"

# The floorplan check must fail on a floorplan with planted faults
check-floorplan-faults: $(FLOW_BUILD)/3_1_global.odb
	@mkdir -p $(CHECKS)
	CHECK_SOURCE=$(FLOW_BUILD)/3_1_global.odb CHECK_DATABASE=$(CHECKS)/faults.odb openroad -no_init -no_splash -exit -log $(CHECKS)/faults_build.log tests/cases/floorplan_faults.tcl
	@if CHECK_DATABASE=$(CHECKS)/faults.odb openroad -no_init -no_splash -exit -log $(CHECKS)/faults.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-faults: the check passed a floorplan with planted faults"; exit 1; fi
	@grep -q "stands MY, the plan says R0" $(CHECKS)/faults.log
	@grep -q "is on the north edge, not west" $(CHECKS)/faults.log
	@grep -q "SLVT is .* above 32%" $(CHECKS)/faults.log
	@grep -q "channel C4 is .* full, above 70%" $(CHECKS)/faults.log
	@echo "check-floorplan-faults: the check failed on all four planted faults, as it must"

.PHONY: four-state four-state-faults scan-shift scan-shift-faults

# Cell models and RTL for the project's own simulations. The kit has Verilog
# for its RVT cells only, so the LVT and SLVT models are made from them by
# renaming (the ECO revision's repair may take SLVT cells).
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
GATE_MODEL := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
LVT_MODELS := $(CHECKS)/cells/lvt_models.v
DESIGN_JSON ?= design.json
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ICARUS := iverilog -g2012 -gsupported-assertions

$(LVT_MODELS): $(CELL_MODELS)
	@test -n "$(GATE_MODEL)" || { echo "cell models: no ASAP7 Verilog models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	{ sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS); sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS); } > $@

# No control output unknown from the first clock edge in reset, on the RTL
# and on the synthesized netlist
FOUR_STATE ?= $(CHECKS)/four_state
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/1_synth.v

four-state: $(FOUR_STATE_NETLIST) $(LVT_MODELS)
	@mkdir -p $(FOUR_STATE)
	@test -n "$(DESIGN_RTL)" || { echo "four-state: no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	@echo "four-state: RTL"
	$(ICARUS) -o $(FOUR_STATE)/rtl.vvp -s four_state_tb $(DESIGN_RTL) macros/*.sv $(GATE_MODEL) tests/four_state_tb.sv > $(FOUR_STATE)/rtl_build.log 2>&1 || { cat $(FOUR_STATE)/rtl_build.log; exit 1; }
	vvp -n -l $(FOUR_STATE)/rtl.log $(FOUR_STATE)/rtl.vvp
	@grep -q "^four-state: PASS" $(FOUR_STATE)/rtl.log
	@echo "four-state: synthesized netlist"
	$(ICARUS) -o $(FOUR_STATE)/netlist.vvp -s four_state_tb $(firstword $(DESIGN_RTL)) $(FOUR_STATE_NETLIST) macros/*.sv $(CELL_MODELS) $(LVT_MODELS) tests/four_state_tb.sv > $(FOUR_STATE)/netlist_build.log 2>&1 || { cat $(FOUR_STATE)/netlist_build.log; exit 1; }
	vvp -n -l $(FOUR_STATE)/netlist.log $(FOUR_STATE)/netlist.vvp
	@grep -q "^four-state: PASS" $(FOUR_STATE)/netlist.log
	@echo "four-state: passed on the RTL and the synthesized netlist"

# The four-state check must fail on a ring node whose ring_out_first has no
# reset and holds between words
four-state-faults:
	@mkdir -p $(FOUR_STATE)
	@test -n "$(filter rtl/mau_ring_node.sv,$(DESIGN_RTL))" || { echo "four-state-faults: rtl/mau_ring_node.sv is not listed in design.json"; exit 1; }
	patch -s -o - rtl/mau_ring_node.sv tests/cases/ring_out_first_no_reset.patch > $(FOUR_STATE)/mau_ring_node.sv
	$(ICARUS) -o $(FOUR_STATE)/fault.vvp -s four_state_tb $(filter-out rtl/mau_ring_node.sv,$(DESIGN_RTL)) $(FOUR_STATE)/mau_ring_node.sv macros/*.sv $(GATE_MODEL) tests/four_state_tb.sv > $(FOUR_STATE)/fault_build.log 2>&1 || { cat $(FOUR_STATE)/fault_build.log; exit 1; }
	@if vvp -n -l $(FOUR_STATE)/fault.log $(FOUR_STATE)/fault.vvp > /dev/null; then \
	  echo "four-state-faults: the check passed a ring node with no reset on ring_out_first"; exit 1; fi
	@grep -m 1 "ring_out_first is x" $(FOUR_STATE)/fault.log
	@echo "four-state-faults: the check failed on the planted fault, as it must"

include tests/ring_chain.mk
include tests/sram_enables.mk
include eco/eco.mk
include flow/views.mk
include scripts/trials/trials.mk

# Shift a pattern through every chain of the stitched netlist. The chain
# lengths and polarities are traced from the netlist itself.
SCAN_SHIFT := $(CHECKS)/scan_shift
SCAN_CHAINS := --chains 17 --max-length 600 --domain clk:0-15 --domain ring_clk:16

# The stitched database by default, the final one in make signoff
SCAN_DATABASE ?= $(FLOW_BUILD)/4_1_stitch.odb

scan-shift: $(SCAN_DATABASE) $(LVT_MODELS)
	@mkdir -p $(SCAN_SHIFT)
	@rm -f $(SCAN_SHIFT)/stitch.v $(SCAN_SHIFT)/scan_chains_pkg.sv
	@echo "scan-shift: writing the netlist of $<"
	printf 'read_db %s\nwrite_verilog %s\n' $< $(SCAN_SHIFT)/stitch.v | openroad -no_init -no_splash -threads 3 -log $(SCAN_SHIFT)/netlist.log > /dev/null
	@test -s $(SCAN_SHIFT)/stitch.v || { echo "scan-shift: openroad wrote no netlist, see $(SCAN_SHIFT)/netlist.log"; exit 1; }
	python3 tests/scan_chains.py $(SCAN_SHIFT)/stitch.v $(SCAN_SHIFT)/scan_chains_pkg.sv $(SCAN_CHAINS)
	$(ICARUS) -o $(SCAN_SHIFT)/shift.vvp -s scan_shift_tb rtl/mau_pkg.sv $(SCAN_SHIFT)/scan_chains_pkg.sv $(SCAN_SHIFT)/stitch.v macros/*.sv $(CELL_MODELS) $(LVT_MODELS) tests/scan_shift_tb.sv > $(SCAN_SHIFT)/shift_build.log 2>&1 || { cat $(SCAN_SHIFT)/shift_build.log; exit 1; }
	vvp -n -l $(SCAN_SHIFT)/shift.log $(SCAN_SHIFT)/shift.vvp
	@grep -q "^scan-shift: PASS" $(SCAN_SHIFT)/shift.log

# The scan shift check must fail on a database with one chain broken
scan-shift-faults: $(FLOW_BUILD)/4_1_stitch.odb
	@mkdir -p $(SCAN_SHIFT)
	@rm -f $(SCAN_SHIFT)/fault.odb $(SCAN_SHIFT)/fault.v
	CHECK_SOURCE=$< CHECK_DATABASE=$(SCAN_SHIFT)/fault.odb openroad -no_init -no_splash -exit -threads 3 -log $(SCAN_SHIFT)/fault_build.log tests/cases/scan_chain_break.tcl > /dev/null
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_SHIFT)/fault.odb $(SCAN_SHIFT)/fault.v | openroad -no_init -no_splash -threads 3 -log $(SCAN_SHIFT)/fault_netlist.log > /dev/null
	@test -s $(SCAN_SHIFT)/fault.v || { echo "scan-shift-faults: openroad wrote no netlist, see $(SCAN_SHIFT)/fault_netlist.log"; exit 1; }
	@if python3 tests/scan_chains.py $(SCAN_SHIFT)/fault.v $(SCAN_SHIFT)/fault_pkg.sv $(SCAN_CHAINS) > $(SCAN_SHIFT)/fault.log; then \
	  echo "scan-shift-faults: the check passed a database with a broken chain"; exit 1; fi
	@grep "is broken" $(SCAN_SHIFT)/fault.log
	@echo "scan-shift-faults: the check failed on the planted fault, as it must"

# Sign-off's IR sources, where the chip's M8 straps cross the M7 pins of the
# floorplan's grid. The generated file is committed.
POWER_SOURCES := signoff/mau_stage.power.toml

power-sources: $(FLOW_BUILD)/2_floorplan.odb
	SOURCES_DATABASE=$< SOURCES_FILE=$(POWER_SOURCES) openroad -no_init -no_splash -exit -log $(CHECKS)/power_sources.log scripts/power_sources.tcl

# The committed sources must be those of the database that sign-off reads
check-power-sources: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECKS)
	SOURCES_DATABASE=$< SOURCES_FILE=$(CHECKS)/power.toml openroad -no_init -no_splash -exit -log $(CHECKS)/power_sources_check.log scripts/power_sources.tcl
	@cmp -s $(CHECKS)/power.toml $(POWER_SOURCES) || { echo "check-power-sources: $(POWER_SOURCES) differs from the final database's grid, run make power-sources"; exit 1; }
	@echo "check-power-sources: the committed sources match the final grid"

# Small layout picture for the README
doc-images: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/congestion.png
	convert $(FLOW_BUILD)/reports/place.png -resize 600x -colors 64 -set comment "Made by flow/picture.tcl (make place) from build/flow/3_place.odb and reduced by make doc-images" doc/images/placement.png
	python3 scripts/macro_labels.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/reports/final.png doc/images/layout.png 600 "Made by flow/gds_picture.py (make finish) from build/flow/6_final.gds, reduced and its macros labelled by scripts/macro_labels.py (make doc-images)"
	convert $(FLOW_BUILD)/reports/congestion.png -resize 600x -colors 64 -set comment "Made by flow/congestion_picture.tcl from build/flow/5_1_grt.odb and reduced by make doc-images" doc/images/congestion.png

# Congestion map of the flow's global route, drawn outside the flow's
# stages: no stage depends on it
$(FLOW_BUILD)/reports/congestion.png: $(FLOW_BUILD)/5_1_grt.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/congestion_picture.log flow/congestion_picture.tcl > /dev/null
	@test -s $@ || { echo "congestion picture: $@ was not written"; exit 1; }

# Whole sign-off from a clean checkout: both revisions, each with its own
# verdict, and one verdict over both. The ECO revision's layout starts from
# the base's final database.
SIGNOFF_ARGS ?=
signoff:
	-@$(MAKE) --no-print-directory signoff-base
	-@$(MAKE) --no-print-directory signoff-eco
	@base=$$(grep -h "^make signoff-base:" $(CHECKS)/signoff_base_verdict.txt 2>/dev/null || echo "make signoff-base: no verdict"); \
	eco=$$(grep -h "^make signoff-eco:" $(CHECKS)/signoff_eco_verdict.txt 2>/dev/null || echo "make signoff-eco: no verdict"); \
	echo "$$base"; echo "$$eco"; \
	echo "$$base" | grep -q "SIGNOFF PASS, own scripts pass$$" && echo "$$eco" | grep -q "SIGNOFF PASS, scan-shift pass, four-state pass, check-floorplan pass$$" \
	  && echo "make signoff: both revisions signed off" || { echo "make signoff: not signed off"; exit 1; }

# The base revision: the flow to GDS, every check of the sign-off command
# and the project's own scripts, then one verdict. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
signoff-base: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff_own.txt $(CHECKS)/signoff_base_verdict.txt
	-signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(CHECKS)/signoff | tee $(CHECKS)/signoff.txt
	-@$(MAKE) --no-print-directory four-state > $(CHECKS)/four_state.txt 2>&1 && echo "four-state pass" >> $(CHECKS)/signoff_own.txt || echo "four-state FAIL" >> $(CHECKS)/signoff_own.txt
	-@$(MAKE) --no-print-directory ring-chain > $(CHECKS)/ring_chain.txt 2>&1 && echo "ring-chain pass" >> $(CHECKS)/signoff_own.txt || echo "ring-chain FAIL" >> $(CHECKS)/signoff_own.txt
	-@$(MAKE) --no-print-directory sram-enables > $(CHECKS)/sram_enables.txt 2>&1 && echo "sram-enables pass" >> $(CHECKS)/signoff_own.txt || echo "sram-enables FAIL" >> $(CHECKS)/signoff_own.txt
	-@$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(FLOW_BUILD)/6_final.odb > $(CHECKS)/scan_shift.txt 2>&1 && echo "scan-shift pass" >> $(CHECKS)/signoff_own.txt || echo "scan-shift FAIL" >> $(CHECKS)/signoff_own.txt
	-@CHECK_DATABASE=$(FLOW_BUILD)/6_final.odb openroad -no_init -no_splash -exit -log $(CHECKS)/floorplan_final.log scripts/check_floorplan.tcl > /dev/null 2>&1 && echo "check-floorplan pass" >> $(CHECKS)/signoff_own.txt || echo "check-floorplan FAIL" >> $(CHECKS)/signoff_own.txt
	-@$(MAKE) --no-print-directory check-power-sources > $(CHECKS)/power_sources.txt 2>&1 && echo "check-power-sources pass" >> $(CHECKS)/signoff_own.txt || echo "check-power-sources FAIL" >> $(CHECKS)/signoff_own.txt
	@cat $(CHECKS)/signoff_own.txt
	@verdict=$$(grep -o "^SIGNOFF [A-Z]*" $(CHECKS)/signoff.txt | tail -1); \
	if [ -z "$$verdict" ]; then verdict="SIGNOFF ERROR (no verdict printed)"; fi; \
	if grep -q FAIL $(CHECKS)/signoff_own.txt; then own="own scripts FAIL"; else own="own scripts pass"; fi; \
	echo "make signoff-base: $$verdict, $$own" | tee $(CHECKS)/signoff_base_verdict.txt; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ "$$own" = "own scripts pass" ]

# The test command. The checks run side by side, the sign-off bench and
# mutants beside the flow through global placement.
CI_CHECKS := function prove-shift four-state four-state-faults ring-chain ring-chain-faults sram-enables sram-enables-faults early check-floorplan check-floorplan-faults

ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"
