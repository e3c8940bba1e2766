# Hauerite-MAU stage

include flow/flow.mk

SIGNOFF_CONFIG := signoff/mau_stage.toml
CHECKS := build/checks

.PHONY: ci function early check-floorplan check-floorplan-faults prove-shift

# Bench, design rules and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CHECKS)/function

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

ci: function prove-shift early check-floorplan check-floorplan-faults
	@echo "ci: 5 passed, 0 failed"

# The floorplan check must fail on a floorplan with planted faults
check-floorplan-faults: $(FLOW_BUILD)/3_1_global.odb
	@mkdir -p $(CHECKS)
	CHECK_SOURCE=$(FLOW_BUILD)/3_1_global.odb CHECK_DATABASE=$(CHECKS)/faults.odb openroad -no_init -no_splash -exit -log $(CHECKS)/faults_build.log tests/cases/floorplan_faults.tcl
	@if CHECK_DATABASE=$(CHECKS)/faults.odb openroad -no_init -no_splash -exit -log $(CHECKS)/faults.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-faults: the check passed a floorplan with planted faults"; exit 1; fi
	@grep -q "stands MY, the plan says R0" $(CHECKS)/faults.log && grep -q "is on the north edge, not west" $(CHECKS)/faults.log
	@echo "check-floorplan-faults: the check failed on both planted faults, as it must"
