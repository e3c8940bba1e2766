# SRAM chip enables against the reference model

.PHONY: sram-enables sram-enables-faults

SRAM_ENABLES = $(CHECKS)/sram_enables
SRAM_ENABLES_BENCH := model/mau_model_pkg.sv tb/mau_bench_pkg.sv tb/mau_stage_tb.sv tests/sram_enable_monitor.sv
SRAM_ENABLES_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module mau_stage_tb -o mau_stage_tb
SRAM_ENABLES_RUN := +sram_enables +period_ns=1.0

# Every run of the bench, with a monitor bound into each macro. The sign-off
# bench may not reach inside the stage, so the enables are checked here.
sram-enables:
	@mkdir -p $(SRAM_ENABLES)
	@test -n "$(DESIGN_RTL)" || { echo "sram-enables: no RTL files listed in design.json"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "sram-enables: no ASAP7 Verilog model of the clock gate under $(FLOW_HOME)"; exit 1; }
	@echo "sram-enables: building the bench with a monitor in each SRAM"
	@$(SRAM_ENABLES_VERILATOR) --Mdir $(SRAM_ENABLES)/obj $(DESIGN_RTL) macros/*.sv $(GATE_MODEL) $(SRAM_ENABLES_BENCH) > $(SRAM_ENABLES)/build.log 2>&1 || { tail -20 $(SRAM_ENABLES)/build.log; echo "sram-enables: FAIL, the build failed"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SRAM_ENABLES)/runs.txt
	@test -s $(SRAM_ENABLES)/runs.txt || { echo "sram-enables: FAIL, design.json lists no bench run"; exit 1; }
	@failed=0; count=0; \
	while read -r arguments; do \
	  count=$$((count + 1)); \
	  log=$(SRAM_ENABLES)/run$$count.log; \
	  timeout 120 $(SRAM_ENABLES)/obj/mau_stage_tb $$arguments $(SRAM_ENABLES_RUN) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && grep -q 'SRAM enabled cycles' $$log; then \
	    echo "sram-enables: $$arguments passed"; \
	  else \
	    echo "sram-enables: $$arguments FAILED, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < $(SRAM_ENABLES)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "sram-enables: FAIL, $$failed of $$count runs failed"; exit 1; fi; \
	echo "sram-enables: passed, every SRAM enable of all $$count runs as the model predicts"

# The check must fail on a program SRAM whose chip enable is held at 1
sram-enables-faults:
	@mkdir -p $(SRAM_ENABLES)/fault
	@test -n "$(filter rtl/mau_program.sv,$(DESIGN_RTL))" || { echo "sram-enables-faults: rtl/mau_program.sv is not listed in design.json"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "sram-enables-faults: no ASAP7 Verilog model of the clock gate under $(FLOW_HOME)"; exit 1; }
	@echo "sram-enables-faults: building with tests/cases/program_enable_stuck.patch applied to a copy of the program memory"
	@patch -s -r $(SRAM_ENABLES)/fault/program_enable_stuck.rej -o - rtl/mau_program.sv tests/cases/program_enable_stuck.patch > $(SRAM_ENABLES)/fault/mau_program.sv || { echo "sram-enables-faults: FAIL, tests/cases/program_enable_stuck.patch does not apply to rtl/mau_program.sv"; exit 1; }
	@$(SRAM_ENABLES_VERILATOR) --Mdir $(SRAM_ENABLES)/fault/obj $(filter-out rtl/mau_program.sv,$(DESIGN_RTL)) $(SRAM_ENABLES)/fault/mau_program.sv macros/*.sv $(GATE_MODEL) $(SRAM_ENABLES_BENCH) > $(SRAM_ENABLES)/fault/build.log 2>&1 || { tail -20 $(SRAM_ENABLES)/fault/build.log; echo "sram-enables-faults: FAIL, the build failed"; exit 1; }
	@echo "sram-enables-faults: running +test=tables on the faulty copy"
	-@timeout 120 $(SRAM_ENABLES)/fault/obj/mau_stage_tb +test=tables $(SRAM_ENABLES_RUN) > $(SRAM_ENABLES)/fault/run.log 2>&1
	@if grep -v '^- ' $(SRAM_ENABLES)/fault/run.log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "sram-enables-faults: FAIL, the check passed a program SRAM enabled in every cycle"; exit 1; fi
	@grep -m 1 "u_program0 chip enable 1, write enable 0" $(SRAM_ENABLES)/fault/run.log || { echo "sram-enables-faults: FAIL, the run failed but not on the chip enable, see $(SRAM_ENABLES)/fault/run.log"; exit 1; }
	@echo "sram-enables-faults: the check failed on the planted fault, as it must"
