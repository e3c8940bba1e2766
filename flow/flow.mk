# Implementation flow, from RTL to a placed database

# Results repeat only at a fixed thread count
FLOW_THREADS ?= 12

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
export FLOW_RTL := rtl/mau_pkg.sv $(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_SDC := constraints/mau_stage.sdc

FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_PLATFORM = flow/platform.tcl

.PHONY: synth floorplan scan global_place place stitch cts global_route route eco swap pad finish flow-clean flow-force

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
global_place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_place.odb
stitch: $(FLOW_BUILD)/4_1_stitch.odb
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_2_eco.odb
swap: $(FLOW_BUILD)/5_3_swap.odb
pad: $(FLOW_BUILD)/5_4_pad.odb
finish: $(FLOW_BUILD)/6_final.gds

# Each stage depends on the content of its scripts and sources, not on their
# dates, so that a fresh checkout reruns nothing that its build already holds
flow_inputs = $(patsubst %,$(FLOW_BUILD)/inputs/%,$(1))

$(FLOW_BUILD)/inputs/%: % flow-force
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Each stage depends only on its own settings and the platform's, which are
# copied out of the settings file and kept when unchanged. Comments and blank
# lines are left out, so that editing one stage's notes reruns no other stage.
$(FLOW_BUILD)/settings/%.tcl: flow-force
	@mkdir -p $(@D)
	@awk '/^set / { keep = ($$2 ~ /^(platform|$*)_/) } /^(#|$$)/ { keep = 0 } keep' flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_synth.v: $(call flow_inputs,flow/synth.tcl $(FLOW_RTL)) $(FLOW_BUILD)/settings/synth.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "synth: yosys, log in $(FLOW_BUILD)/logs/1_synth.log"
	yosys -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/synth.tcl
	@tail -n 3 $(FLOW_BUILD)/reports/synth_area.txt

$(FLOW_BUILD)/2_floorplan.odb: $(call flow_inputs,flow/floorplan.tcl $(FLOW_PLATFORM)) $(FLOW_BUILD)/settings/floorplan.tcl $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_scan.odb: $(call flow_inputs,flow/scan.tcl $(FLOW_PLATFORM)) $(FLOW_BUILD)/settings/scan.tcl $(FLOW_BUILD)/2_floorplan.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_scan.log flow/scan.tcl

$(FLOW_BUILD)/3_1_global.odb: $(call flow_inputs,flow/global_place.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/place.tcl $(FLOW_BUILD)/2_scan.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global.log flow/global_place.tcl

$(FLOW_BUILD)/3_place.odb: $(call flow_inputs,flow/place.tcl flow/picture.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/place.tcl $(FLOW_BUILD)/3_1_global.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log flow/place.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -log $(FLOW_BUILD)/logs/3_picture.log flow/picture.tcl

$(FLOW_BUILD)/4_1_stitch.odb: $(call flow_inputs,flow/stitch.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/stitch.tcl $(FLOW_BUILD)/3_place.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_1_stitch.log flow/stitch.tcl

$(FLOW_BUILD)/4_cts.odb: $(call flow_inputs,flow/cts.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/cts.tcl $(FLOW_BUILD)/4_1_stitch.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_cts.log flow/cts.tcl

# One script routes in two steps, each with its own database. Detailed route
# stops after the minutes that the settings give it.
ROUTE_MINUTES := $(shell awk '$$1 == "set" && $$2 == "route_minutes" { print $$3 }' flow/settings.tcl)
$(FLOW_BUILD)/5_1_grt.odb: $(call flow_inputs,flow/route.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/route.tcl $(FLOW_BUILD)/4_cts.odb
	ROUTE_STEP=global $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_1_grt.log flow/route.tcl

$(FLOW_BUILD)/5_route.odb: $(call flow_inputs,flow/route.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/route.tcl $(FLOW_BUILD)/5_1_grt.odb
	ROUTE_STEP=detail timeout $(ROUTE_MINUTES)m $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_route.log flow/route.tcl || { echo "route: failed or stopped after $(ROUTE_MINUTES) minutes, see $(FLOW_BUILD)/logs/5_route.log"; exit 1; }

# Repair of the last timing misses with the routed wires' parasitics
$(FLOW_BUILD)/5_2_eco.odb: $(call flow_inputs,flow/eco.tcl flow/eco_route.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/eco.tcl $(FLOW_BUILD)/5_route.odb
	timeout $(ROUTE_MINUTES)m $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_2_eco.log flow/eco.tcl || { echo "eco: failed or stopped after $(ROUTE_MINUTES) minutes, see $(FLOW_BUILD)/logs/5_2_eco.log"; exit 1; }

# Threshold swap of the last setup misses, on the routed wires
$(FLOW_BUILD)/5_3_swap.odb: $(call flow_inputs,flow/swap.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/swap.tcl $(FLOW_BUILD)/5_2_eco.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_3_swap.log flow/swap.tcl

# Hold and slew pads of the last misses, routing only the nets they change
$(FLOW_BUILD)/5_4_pad.odb: $(call flow_inputs,flow/pad.tcl flow/eco_route.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/pad.tcl $(FLOW_BUILD)/5_3_swap.odb
	timeout $(ROUTE_MINUTES)m $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_4_pad.log flow/pad.tcl || { echo "pad: failed or stopped after $(ROUTE_MINUTES) minutes, see $(FLOW_BUILD)/logs/5_4_pad.log"; exit 1; }

# The final database, DEF and netlist come with the GDS, which is streamed
# from that DEF
$(FLOW_BUILD)/6_final.odb: $(call flow_inputs,flow/finish.tcl $(FLOW_PLATFORM) $(FLOW_SDC)) $(FLOW_BUILD)/settings/finish.tcl $(FLOW_BUILD)/5_4_pad.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/6_final.log flow/finish.tcl

$(FLOW_BUILD)/6_final.gds: $(call flow_inputs,flow/stream.py flow/gds_picture.py) $(FLOW_BUILD)/6_final.odb
	klayout -zz -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ -r flow/stream.py > $(FLOW_BUILD)/logs/6_stream.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/6_stream.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds_file=$@ -rd image_file=$(FLOW_BUILD)/reports/final.png -r flow/gds_picture.py > $(FLOW_BUILD)/logs/6_picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)

flow-force:
