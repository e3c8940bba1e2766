# Two stages chained on the ring

.PHONY: ring-chain ring-chain-faults

RING_CHAIN = $(CHECKS)/ring_chain
RING_CHAIN_BENCH := model/mau_model_pkg.sv tb/mau_bench_pkg.sv tests/ring_chain_tb.sv
RING_CHAIN_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique --top-module ring_chain_tb -o ring_chain
RING_CHAIN_RUN := +verilator+seed+3 +verilator+rand+reset+2

# Both stages start from random flop and memory contents, so the run also
# shows that the resets and the clear bring them to a known state.
ring-chain:
	@mkdir -p $(RING_CHAIN)
	@test -n "$(DESIGN_RTL)" || { echo "ring-chain: no RTL files listed in design.json"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "ring-chain: no ASAP7 Verilog model of the clock gate under $(FLOW_HOME)"; exit 1; }
	@echo "ring-chain: building two chained stages"
	@$(RING_CHAIN_VERILATOR) --Mdir $(RING_CHAIN)/obj $(DESIGN_RTL) macros/*.sv $(GATE_MODEL) $(RING_CHAIN_BENCH) > $(RING_CHAIN)/build.log 2>&1 || { tail -20 $(RING_CHAIN)/build.log; echo "ring-chain: FAIL, the build failed"; exit 1; }
	@rm -f $(RING_CHAIN)/run.log
	-@timeout 300 $(RING_CHAIN)/obj/ring_chain $(RING_CHAIN_RUN) | tee $(RING_CHAIN)/run.log
	@if grep -v '^- ' $(RING_CHAIN)/run.log | tail -1 | grep -qx 'ring-chain: PASS'; then \
	  echo "ring-chain: passed, each command taken by its target stage alone"; \
	else \
	  echo "ring-chain: FAIL, no final PASS line in $(RING_CHAIN)/run.log"; exit 1; fi

# The test must fail on a ring node that keeps the hop count of a command it takes
ring-chain-faults:
	@mkdir -p $(RING_CHAIN)/fault
	@test -n "$(filter rtl/mau_ring_node.sv,$(DESIGN_RTL))" || { echo "ring-chain-faults: rtl/mau_ring_node.sv is not listed in design.json"; exit 1; }
	@test -n "$(GATE_MODEL)" || { echo "ring-chain-faults: no ASAP7 Verilog model of the clock gate under $(FLOW_HOME)"; exit 1; }
	@echo "ring-chain-faults: building with tests/cases/ring_hop_kept.patch applied to a copy of the ring node"
	@patch -s -r $(RING_CHAIN)/fault/ring_hop_kept.rej -o - rtl/mau_ring_node.sv tests/cases/ring_hop_kept.patch > $(RING_CHAIN)/fault/mau_ring_node.sv || { echo "ring-chain-faults: FAIL, tests/cases/ring_hop_kept.patch does not apply to rtl/mau_ring_node.sv"; exit 1; }
	@$(RING_CHAIN_VERILATOR) --Mdir $(RING_CHAIN)/fault/obj $(filter-out rtl/mau_ring_node.sv,$(DESIGN_RTL)) $(RING_CHAIN)/fault/mau_ring_node.sv macros/*.sv $(GATE_MODEL) $(RING_CHAIN_BENCH) > $(RING_CHAIN)/fault/build.log 2>&1 || { tail -20 $(RING_CHAIN)/fault/build.log; echo "ring-chain-faults: FAIL, the build failed"; exit 1; }
	@rm -f $(RING_CHAIN)/fault/run.log
	@echo "ring-chain-faults: running on the faulty copy"
	-@timeout 300 $(RING_CHAIN)/fault/obj/ring_chain $(RING_CHAIN_RUN) > $(RING_CHAIN)/fault/run.log 2>&1
	@if grep -v '^- ' $(RING_CHAIN)/fault/run.log | tail -1 | grep -qx 'ring-chain: PASS'; then \
	  echo "ring-chain-faults: FAIL, the test passed a ring node that keeps the hop count"; exit 1; fi
	@grep -m 1 "header after stage 0 has hop 0, expected 127" $(RING_CHAIN)/fault/run.log || { echo "ring-chain-faults: FAIL, the test failed but not on the hop count, see $(RING_CHAIN)/fault/run.log"; exit 1; }
	@echo "ring-chain-faults: the test failed on the planted fault, as it must"
