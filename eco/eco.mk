# ECO revision: gateway skip

ECO_BUILD := build/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL := $(ECO_BUILD)/rtl/mau_pkg.sv $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_TEST_PATCHES := $(wildcard eco/model.patch eco/bench.patch)

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_BUILD)/sources.done
eco-synth: $(ECO_FLOW)/1_synth.v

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
