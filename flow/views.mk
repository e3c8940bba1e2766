# Hand-off views of the base and ECO revisions

VIEWS ?= build/views
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 2

# Run one session, print its progress lines, and on failure its last lines
views_session = $(1) $(VIEWS_OPENROAD) $(3) > $(2) 2>&1 || { tail -n 3 $(2); echo "views: FAIL, see $(2)"; exit 1; }; grep "^views:" $(2)

# Final database and GDS of each revision. The views are written from a copy
# of the database, which is never remade from here: run the flow first.
VIEWS_BASE_ODB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_BASE_GDS ?= $(VIEWS_BASE_ODB:.odb=.gds)
VIEWS_ECO_ODB ?= build/eco/flow/6_final.odb
VIEWS_ECO_GDS ?= $(VIEWS_ECO_ODB:.odb=.gds)
views_source = $(VIEWS_$(if $(filter eco,$(1)),ECO,BASE)_$(2))

VIEWS_FILES := mau_stage.odb mau_stage.gds mau_stage.lef mau_stage.v mau_stage_pg.v \
  mau_stage_ss.spef mau_stage_tt.spef mau_stage_ff.spef \
  mau_stage_func.sdc mau_stage_shift.sdc mau_stage_capture.sdc \
  mau_stage_ss.lib mau_stage_tt.lib mau_stage_ff.lib

.PHONY: views views-base views-eco

views: views-base views-eco

views-base: $(addprefix $(VIEWS)/base/,$(VIEWS_FILES)) $(VIEWS)/base/corners.txt
views-eco: $(addprefix $(VIEWS)/eco/,$(VIEWS_FILES)) $(VIEWS)/eco/corners.txt
views-base views-eco:
	@echo "views: $(@:views-%=%) revision written to $(VIEWS)/$(@:views-%=%)"

# Copy the database and GDS, keeping the copy's date while its content is the same
$(VIEWS)/%/mau_stage.odb: flow-force
	@test -f "$(call views_source,$*,ODB)" || { echo "views: no $* database $(call views_source,$*,ODB)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(call views_source,$*,ODB) $@ || { echo "views: copying $(call views_source,$*,ODB)"; cp $(call views_source,$*,ODB) $@; }

$(VIEWS)/%/mau_stage.gds: flow-force
	@test -f "$(call views_source,$*,GDS)" || { echo "views: no $* GDS $(call views_source,$*,GDS)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(call views_source,$*,GDS) $@ || { echo "views: copying $(call views_source,$*,GDS)"; cp $(call views_source,$*,GDS) $@; }

# Abstract, netlists and parasitics in one session
$(VIEWS)/%/mau_stage.lef $(VIEWS)/%/mau_stage.v $(VIEWS)/%/mau_stage_pg.v $(VIEWS)/%/mau_stage_ss.spef $(VIEWS)/%/mau_stage_tt.spef $(VIEWS)/%/mau_stage_ff.spef: \
    $(VIEWS)/%/mau_stage.odb flow/views.tcl flow/views_common.tcl flow/settings.tcl flow/platform.tcl
	@mkdir -p $(@D)/logs
	@echo "views: $* abstract, netlists and parasitics"
	@$(call views_session,VIEWS_DIR=$(@D),$(@D)/logs/views.log,flow/views.tcl)

# Constraints of each mode, a session each
$(VIEWS)/%/mau_stage_func.sdc $(VIEWS)/%/mau_stage_shift.sdc $(VIEWS)/%/mau_stage_capture.sdc: \
    $(VIEWS)/%/mau_stage_ss.spef $(VIEWS)/%/mau_stage_ff.spef flow/views_sdc.tcl flow/views_common.tcl $(FLOW_SDC)
	@for mode in func shift capture; do \
	  echo "views: $* $$mode constraints"; \
	  $(call views_session,VIEWS_DIR=$(@D) VIEWS_MODE=$$mode,$(@D)/logs/sdc_$$mode.log,flow/views_sdc.tcl); \
	done

# Timing abstract of each corner, a session each with that corner's Liberty alone
$(VIEWS)/%/mau_stage_ss.lib $(VIEWS)/%/mau_stage_tt.lib $(VIEWS)/%/mau_stage_ff.lib: \
    $(VIEWS)/%/mau_stage_ss.spef $(VIEWS)/%/mau_stage_tt.spef $(VIEWS)/%/mau_stage_ff.spef flow/views_timing.tcl flow/views_common.tcl $(FLOW_SDC)
	@for corner in ss tt ff; do \
	  echo "views: $* $$corner timing abstract"; \
	  $(call views_session,VIEWS_DIR=$(@D) VIEWS_CORNER=$$corner,$(@D)/logs/timing_$$corner.log,flow/views_timing.tcl); \
	done

# Each corner's timing abstract must carry its own clock-to-output: with
# several corners loaded in one session, the fast view took the slow delays
$(VIEWS)/%/corners.txt: $(VIEWS)/%/mau_stage_ff.lib $(VIEWS)/%/mau_stage_tt.lib $(VIEWS)/%/mau_stage_ss.lib scripts/check_view_corners.py
	@python3 scripts/check_view_corners.py $(@D)/mau_stage_ff.lib $(@D)/mau_stage_tt.lib $(@D)/mau_stage_ss.lib > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The corner check must fail on a fast view that has the slow delays
.PHONY: views-corners-faults
views-corners-faults: $(VIEWS)/base/mau_stage_ss.lib $(VIEWS)/base/mau_stage_tt.lib
	@if python3 scripts/check_view_corners.py $(VIEWS)/base/mau_stage_ss.lib $(VIEWS)/base/mau_stage_tt.lib $(VIEWS)/base/mau_stage_ss.lib > $(VIEWS)/base/corners_fault.txt 2>&1; then \
	  echo "views-corners-faults: the check passed a fast view with the slow delays"; exit 1; fi
	@grep -q "FAIL, 425 of 425 output pins out of order" $(VIEWS)/base/corners_fault.txt
	@echo "views-corners-faults: the check failed on a fast view with the slow delays, as it must"
