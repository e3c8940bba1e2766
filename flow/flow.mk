# Implementation flow, from RTL to a placed database

# Results repeat only at a fixed thread count
FLOW_THREADS ?= 6

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
export FLOW_RTL := rtl/mau_pkg.sv $(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_SDC := constraints/mau_stage.sdc

FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_PLATFORM = flow/platform.tcl

.PHONY: synth floorplan scan global_place place flow-clean flow-force

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
global_place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_place.odb

# Each stage depends only on its own settings and the platform's, which are
# copied out of the settings file and kept when unchanged
$(FLOW_BUILD)/settings/%.tcl: flow-force
	@mkdir -p $(@D)
	@awk '/^set / { keep = ($$2 ~ /^(platform|$*)_/) } keep' flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_synth.v: flow/synth.tcl flow/stored_inverted.v $(FLOW_BUILD)/settings/synth.tcl $(FLOW_RTL)
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "synth: yosys, log in $(FLOW_BUILD)/logs/1_synth.log"
	yosys -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/synth.tcl
	@tail -n 3 $(FLOW_BUILD)/reports/synth_area.txt

$(FLOW_BUILD)/2_floorplan.odb: flow/floorplan.tcl $(FLOW_PLATFORM) $(FLOW_BUILD)/settings/floorplan.tcl $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_scan.odb: flow/scan.tcl $(FLOW_PLATFORM) $(FLOW_BUILD)/settings/scan.tcl $(FLOW_BUILD)/2_floorplan.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_scan.log flow/scan.tcl

$(FLOW_BUILD)/3_1_global.odb: flow/global_place.tcl $(FLOW_PLATFORM) $(FLOW_BUILD)/settings/place.tcl $(FLOW_SDC) $(FLOW_BUILD)/2_scan.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_1_global.log flow/global_place.tcl

$(FLOW_BUILD)/3_place.odb: flow/place.tcl flow/picture.tcl $(FLOW_PLATFORM) $(FLOW_BUILD)/settings/place.tcl $(FLOW_SDC) $(FLOW_BUILD)/3_1_global.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log flow/place.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -log $(FLOW_BUILD)/logs/3_picture.log flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

flow-force:
