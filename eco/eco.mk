# ECO revision: gateway skip

ECO_BUILD := build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL := $(ECO_BUILD)/rtl/mau_pkg.sv $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_TEST_PATCHES := $(wildcard eco/model.patch eco/bench.patch)

.PHONY: eco-sources eco-synth eco-layout signoff-eco

eco-sources: $(ECO_BUILD)/sources.done
eco-synth: $(ECO_FLOW)/1_synth.v
eco-layout: $(ECO_FLOW)/6_final.gds

# Copy the frozen RTL, model and testbench, then patch the copies. A patch
# must apply exactly: a hunk that needs an offset or fuzz stops the build,
# because it was written against other sources.
$(ECO_BUILD)/sources.done: eco/gateway_skip.patch $(ECO_BUILD)/patches.txt $(ECO_TEST_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/model $(ECO_BUILD)/tb $@
	@mkdir -p $(ECO_BUILD)
	cp -r rtl model tb $(ECO_BUILD)/
	@for name in gateway_skip model bench; do \
	  file=eco/$$name.patch; \
	  if [ ! -f $$file ]; then \
	    echo "eco-sources: no $$file, its sources stay as the base has them"; continue; \
	  fi; \
	  echo "eco-sources: applying $$file"; \
	  if ! patch -p1 -d $(ECO_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file > $(ECO_BUILD)/$$name.log 2>&1; then \
	    cat $(ECO_BUILD)/$$name.log; echo "eco-sources: FAIL, $$file does not apply"; exit 1; \
	  fi; \
	  if grep -q "^Hunk" $(ECO_BUILD)/$$name.log; then \
	    cat $(ECO_BUILD)/$$name.log; echo "eco-sources: FAIL, $$file applies only with an offset or fuzz"; exit 1; \
	  fi; \
	done
	@touch $@

# Record which test patches exist, so that adding or removing one redoes the copy
$(ECO_BUILD)/patches.txt: flow-force
	@mkdir -p $(@D)
	@echo "$(ECO_TEST_PATCHES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize the patched copy with the base script, settings and libraries.
# As in the base flow, synthesis reruns on a change of content, not of date.
ECO_SYNTH_INPUTS := $(patsubst %,$(ECO_FLOW)/inputs/%,flow/synth.tcl flow/settings.tcl $(ECO_RTL))

$(ECO_RTL): $(ECO_BUILD)/sources.done ;

$(ECO_FLOW)/inputs/%: % flow-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(ECO_FLOW)/1_synth.v: $(ECO_SYNTH_INPUTS)
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco-synth: yosys, log in $(ECO_FLOW)/logs/1_synth.log"
	FLOW_BUILD=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL)" yosys -q -l $(ECO_FLOW)/logs/1_synth.log -c flow/synth.tcl
	@tail -n 3 $(ECO_FLOW)/reports/synth_area.txt

# Patch the base's final database with the ECO netlist's changed cones, then
# repair timing and fill. Each step reruns on a change of content, as the
# base flow does.
ECO_BASE ?= $(FLOW_BUILD)/6_final.odb
ECO_LAYOUT_INPUTS := $(patsubst %,$(ECO_FLOW)/inputs/%,eco/eco.tcl flow/eco_route.tcl flow/platform.tcl flow/settings.tcl $(FLOW_SDC))
ECO_OPENROAD = ECO_FLOW=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) $(FLOW_OPENROAD)

$(ECO_FLOW)/1_synth.odb: $(ECO_FLOW)/1_synth.v $(ECO_LAYOUT_INPUTS)
	@mkdir -p $(ECO_FLOW)/logs
	ECO_STEP=link $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/1_link.log eco/eco.tcl > /dev/null

$(ECO_FLOW)/5_eco_patch.odb: $(ECO_BASE) $(ECO_FLOW)/1_synth.odb $(ECO_LAYOUT_INPUTS)
	ECO_STEP=patch $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/5_eco_patch.log eco/eco.tcl

# The repair step routes and writes the final database; the swap step, a
# session of its own that reads no extraction of its own, then meets the last
# setup misses by threshold swaps on it
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/5_eco_patch.odb $(ECO_LAYOUT_INPUTS)
	ECO_STEP=repair $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/6_final.log eco/eco.tcl
	ECO_STEP=swap $(ECO_OPENROAD) -log $(ECO_FLOW)/logs/6_swap.log eco/eco.tcl

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/inputs/flow/stream.py $(ECO_FLOW)/6_final.odb
	klayout -zz -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_file=$@ -r flow/stream.py > $(ECO_FLOW)/logs/6_stream.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/6_stream.log; exit 1; }

# The fix step (eco/eco_fix.tcl) is kept outside the flow: in run r25 its
# route did not converge (314 violations). It runs on the routed ECO
# database, as at commit d6a4c68, with
#   ECO_STEP=fix ECO_FLOW=build/eco/flow ECO_BASE=build/flow/6_final.odb FLOW_SDC=constraints/mau_stage.sdc \
#     openroad -no_init -no_splash -exit -threads 12 eco/eco_fix.tcl

# Sign-off of the ECO revision, the shift simulation of its chains, its
# four-state simulation and the floorplan and scan target check on its final
# database. The last line is the verdict, and the target fails unless all
# pass.
signoff-eco: $(ECO_FLOW)/6_final.gds
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff_eco_verdict.txt
	-signoff run signoff/mau_stage_eco.toml $(SIGNOFF_ARGS) --out $(CHECKS)/signoff_eco | tee $(CHECKS)/signoff_eco.txt
	@if $(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(ECO_FLOW)/6_final.odb SCAN_SHIFT=$(CHECKS)/scan_shift_eco > $(CHECKS)/scan_shift_eco.txt 2>&1; \
	then shift=pass; else shift=FAIL; fi; \
	if $(MAKE) --no-print-directory four-state DESIGN_JSON=eco/design.json FOUR_STATE=$(CHECKS)/four_state_eco FOUR_STATE_NETLIST=$(ECO_FLOW)/1_synth.v > $(CHECKS)/four_state_eco.txt 2>&1; \
	then four=pass; else four=FAIL; fi; \
	if CHECK_DATABASE=$(ECO_FLOW)/6_final.odb openroad -no_init -no_splash -exit -log $(CHECKS)/floorplan_eco.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	then floor=pass; else floor=FAIL; fi; \
	verdict=$$(grep -o "^SIGNOFF [A-Z]*" $(CHECKS)/signoff_eco.txt | tail -1); \
	if [ -z "$$verdict" ]; then verdict="SIGNOFF ERROR (no verdict printed)"; fi; \
	echo "make signoff-eco: $$verdict, scan-shift $$shift, four-state $$four, check-floorplan $$floor" | tee $(CHECKS)/signoff_eco_verdict.txt; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ "$$shift" = "pass" ] && [ "$$four" = "pass" ] && [ "$$floor" = "pass" ]
