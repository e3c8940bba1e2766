# Trials whose results the run records quote (runs r14 to r18, r21 and r23). None is a
# flow stage, none writes a database that the flow reads, and none runs in
# make ci or make signoff. Each reads the flow's own databases, which it
# needs built first; outputs go under build/trials.

TRIALS := build/trials
TRIAL_ECO_NETS := u_front/accept_hit_s5\[6\] u_front/u_predicate/eco_net_600 u_front/eco_net_602 u_front/u_predicate/eco_net_580 net11687

.PHONY: trials trial-layer-shift trial-guide-compare trial-reuse-bound trial-detour trial-channel-density trial-scan-en-hold trial-scan-en-ring-hold

trials: trial-layer-shift trial-guide-compare trial-reuse-bound trial-detour trial-channel-density trial-scan-en-hold trial-scan-en-ring-hold

# Share of each long net's length on M2 and M3, before and after the timing
# ECO stage's route
trial-layer-shift: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_3_swap.odb
	@mkdir -p $(TRIALS)
	openroad -no_init -no_splash -exit -python scripts/trials/layer_shift.py $^ > $(TRIALS)/layer_shift.txt 2>&1 || { tail -n 5 $(TRIALS)/layer_shift.txt; exit 1; }
	@grep -v '^\[' $(TRIALS)/layer_shift.txt | head -n 8

# Stored guides against those of a full global route: the base's port buffer
# net, and the ECO revision's predicate nets in its routed database
trial-guide-compare: $(FLOW_BUILD)/5_3_swap.odb $(ECO_FLOW)/6_final.odb
	@mkdir -p $(TRIALS)
	CMP_DB=$(FLOW_BUILD)/5_3_swap.odb CMP_NETS="net11687" openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(TRIALS)/guide_compare_base.log scripts/trials/guide_compare.tcl > /dev/null
	CMP_SLVT=1 CMP_DB=$(ECO_FLOW)/6_routed.odb CMP_NETS="$(TRIAL_ECO_NETS)" openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(TRIALS)/guide_compare_eco.log scripts/trials/guide_compare.tcl > /dev/null
	@grep -h '^cmp: .* stored' $(TRIALS)/guide_compare_base.log $(TRIALS)/guide_compare_eco.log

# The ECO patch step with the hand-over of copied cells to freed base cells
# bounded to 10 and to 20 um
trial-reuse-bound: $(ECO_FLOW)/1_synth.odb $(ECO_BASE)
	@mkdir -p $(TRIALS)
	python3 scripts/trials/reuse_bound.py eco/eco.tcl $(TRIALS)/reuse_eco.tcl
	@for um in 10 20; do \
	  dir=$(TRIALS)/reuse_$$um; rm -rf $$dir; mkdir -p $$dir; cp $(ECO_FLOW)/1_synth.odb $(ECO_FLOW)/1_synth.v $$dir/; \
	  TRIAL_REUSE_UM=$$um ECO_STEP=patch ECO_FLOW=$$dir ECO_BASE=$(ECO_BASE) $(FLOW_OPENROAD) -log $$dir/patch.log $(TRIALS)/reuse_eco.tcl > /dev/null || { tail -n 5 $$dir/patch.log; exit 1; }; \
	  echo "reuse bound $$um um:"; grep -E '^eco: ([0-9]+ cells copied|against the base)' $$dir/patch.log || exit 1; \
	done

# Routed length against half-perimeter of the nets that the ECO patch
# changed, in the ECO revision's final database and extraction
trial-detour: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(TRIALS)
	DETOUR_DB=$(ECO_FLOW)/6_final.odb DETOUR_NETS=$(ECO_FLOW)/5_eco_patch.nets DETOUR_OUT=$(TRIALS)/detour_hpwl.txt \
	  openroad -no_init -no_splash -exit -log $(TRIALS)/detour.log scripts/trials/detour.tcl > /dev/null || { tail -n 5 $(TRIALS)/detour.log; exit 1; }
	python3 scripts/trials/detour.py $(TRIALS)/detour_hpwl.txt $(ECO_FLOW)/6_final.spef

# Global placement with a partial blockage of 50% over C2, and with no
# blockage at a density of 0.58, which the placer raised to 0.59 for the
# whole core's fill (GPL-0302) and its timing-driven passes to 0.614: each
# channel's cell density after
# legalization (run r18). Four threads each. The record's figures came from
# the floorplan of r18's first try (596c3e7); on the committed floorplan,
# which is r17's, the figures differ.
trial-channel-density: $(FLOW_BUILD)/2_scan.odb
	@for trial in "TRIAL_OUT=$(TRIALS)/channel_c2_50 TRIAL_CHANNEL=C2 TRIAL_MAX_DENSITY=50" "TRIAL_OUT=$(TRIALS)/channel_d058 TRIAL_DENSITY=0.58"; do \
	  mkdir -p $(TRIALS); env $$trial openroad -no_init -no_splash -exit -threads 4 -log $(TRIALS)/channel_density.log scripts/trials/channel_density.tcl > /dev/null || { tail -n 5 $(TRIALS)/channel_density.log; exit 1; }; \
	  grep '^trial:' $(TRIALS)/channel_density.log || exit 1; \
	done

# Hold at FF in shift mode with scan_en free, as read_mode leaves it, and with
# the false path from scan_en that sign-off's case analysis implies: on the
# base's final database with the patch step's extraction of it, and at the
# ECO repair step's first estimate of the patch (run r21). Four threads each.
trial-scan-en-hold: $(FLOW_BUILD)/6_final.odb $(ECO_FLOW)/5_eco_patch.odb
	@mkdir -p $(TRIALS)
	TRIAL_DB=$(FLOW_BUILD)/6_final.odb TRIAL_SPEF=$(ECO_FLOW)/5_eco_base.spef openroad -no_init -no_splash -exit -threads 4 -log $(TRIALS)/scan_en_hold_base.log scripts/trials/scan_en_hold_base.tcl > /dev/null || { tail -n 5 $(TRIALS)/scan_en_hold_base.log; exit 1; }
	python3 scripts/trials/scan_en_hold.py eco/eco.tcl $(TRIALS)/scan_en_hold_eco.tcl
	ECO_STEP=repair ECO_FLOW=$(ECO_FLOW) ECO_BASE=$(FLOW_BUILD)/6_final.odb openroad -no_init -no_splash -exit -threads 4 -log $(TRIALS)/scan_en_hold_eco.log $(TRIALS)/scan_en_hold_eco.tcl > /dev/null || { tail -n 5 $(TRIALS)/scan_en_hold_eco.log; exit 1; }
	@grep -h '^trial:' $(TRIALS)/scan_en_hold_base.log $(TRIALS)/scan_en_hold_eco.log
	@test $$(cat $(TRIALS)/scan_en_hold_base.log $(TRIALS)/scan_en_hold_eco.log | grep -c '^trial:') -eq 6 || { echo "trial-scan-en-hold: a report is missing"; exit 1; }

# Hold at FF in capture mode from scan_en into the ring clock's registers,
# counted from the ring clock, on the base's final database
trial-scan-en-ring-hold: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(TRIALS)
	TRIAL_DB=$(FLOW_BUILD)/6_final.odb openroad -no_init -no_splash -exit -threads 4 -log $(TRIALS)/scan_en_ring_hold.log scripts/trials/scan_en_ring_hold.tcl > /dev/null || { tail -n 5 $(TRIALS)/scan_en_ring_hold.log; exit 1; }
	@grep -h '^trial:' $(TRIALS)/scan_en_ring_hold.log
	@test $$(grep -c '^trial:' $(TRIALS)/scan_en_ring_hold.log) -eq 3 || { echo "trial-scan-en-ring-hold: a report is missing"; exit 1; }
