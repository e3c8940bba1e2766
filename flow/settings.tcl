# Flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_top mau_stage
set platform_site asap7sc7p5t
set platform_macros {fakeram7_64x256 fakeram_256x128}

# The first flavour gives flops, taps, ties and clock buffers. RVT must stay in
# the list, because the clock gate wrapper instantiates ICGx1_ASAP7_75t_R.
set platform_vts {L R}

set platform_lib_groups {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set platform_signal_layers {M2 M7}
set platform_clock_layers {M4 M7}

# Synthesis
set synth_period_ps 1000

# ABC load, about four BUFx2 inputs
set synth_load_ff 3.898

# Floorplan outline
set floorplan_utilization 0.55
set floorplan_aspect 1.6
set floorplan_min_core_height 133.0
set floorplan_channel_density 0.70
set floorplan_halo 2.0

# Core inside the die, in whole sites and rows
set floorplan_core_offset {1.08 1.08}

# Fixed core, width and height in um, in whole sites and rows; empty to
# solve it from the synthesized area and floorplan_growth. The outline is
# the block's footprint in 96 places, so it no longer follows synthesis:
# run r23's outline grew to 33,588 um2 (limit 33,400) when synthesis gave
# 88 um2 more in modules whose RTL had not changed. This is the core that
# the solve gave runs r18 to r22, a die of 230.31 x 144.99 um (33,393 um2).
set floorplan_core {228.15 142.83}

# Area that port, repair, clock and hold buffers add to the synthesized cells
# and scan flops, as a fraction of the synthesized area. The final database
# of run r06 had 20.6% (6,789 um2 against 5,202 um2 synthesized and 513 um2
# of scan twins). Run r18's channels, shared by measured area, left 55.7% at
# global route both at 0.19 and at 0.20, against the bound of 56% on the
# final database, where r17 had gone from 55.0% to 55.3%. At 0.21 the die is
# 33,393 um2, under the limit of 33,400.
set floorplan_growth 0.21

# Macros in four columns, west to east. Each stands R0 with its pins west or
# MY with its pins east, at that side of its column, in the north or south tier.
set floorplan_macros {
  u_program0/    1 north MY
  u_match0_way0/ 1 south R0
  u_match0_way1/ 1 south MY
  u_match0_way2/ 2 south R0
  u_match0_way3/ 2 south MY
  u_program1/    2 north R0
  u_action0/     3 north MY
  u_match1_way0/ 3 south R0
  u_match1_way1/ 3 south MY
  u_match1_way2/ 4 south R0
  u_match1_way3/ 4 south MY
  u_action1/     4 north R0
}

# Logic by channel, west to east, as patterns on instance names. The first
# match wins. A way's tag compare sits in the channel its pins face.
set floorplan_logic {
  C0 {^u_front/g_match\\\[0\\\]\.u_match_unit/g_way\\\[0\\\]\.}
  C1 {^u_front/g_match\\\[0\\\]\.u_match_unit/g_way\\\[[12]\\\]\.}
  C2 {^u_front/g_match\\\[0\\\]\.u_match_unit/g_way\\\[3\\\]\.}
  C2 {^u_front/g_match\\\[1\\\]\.u_match_unit/g_way\\\[0\\\]\.}
  C3 {^u_front/g_match\\\[1\\\]\.u_match_unit/g_way\\\[[12]\\\]\.}
  C4 {^u_front/g_match\\\[1\\\]\.u_match_unit/g_way\\\[3\\\]\.}
  C1 {^u_front/g_match\\\[[01]\\\]\.u_match_unit/u_hash/}
  C2 {^u_front/g_match\\\[[01]\\\]\.u_match_unit/}
  C0 {^u_front/u_input/}
  C0 {^u_front/u_gate_s1/}
  C1 {^u_front/u_program/}
  C1 {^u_front/u_key_crossbar}
  C1 {^u_front/g_gateway}
  C1 {^u_front/u_table_decode/}
  C1 {^u_front/(u_gate_)?[a-z_]*_s[234]\b}
  C2 {^u_front/(u_gate_)?[a-z_]*_s5\b}
  C2 {^u_front/u_predicate/}
  C2 {^u_ring_node/}
  C2 {^u_write_engine/}
  C2 {^u_[a-z_]*reset_sync/}
  C3 {^u_front/u_action_memory/}
  C3 {^u_front/}
  C3 {^u_back/g_slot\\\[[0-9]+\\\]\.g_action\.u_slot/[^/]*$}
  C3 {^u_back/u_next_table/}
  C3 {^u_back/(u_gate_)?[a-z_]*_s7\b}
  C4 {^u_back/}
  C2 {^}
}

# Standard-cell area that each channel holds on the final database, in um2,
# by which the floorplan shares the channels' width. Measured by the
# check-floorplan channel rule (cells by centre, taps and fill left out) on
# run r17's ECO revision, the larger of the two revisions that share this
# outline. Sharing by the synthesized logic in each channel (floorplan_logic)
# had left C2 70.1% full (base) and 70.4% (ECO) while C3 and C4 stood at 52%
# and 51%: C2's placed logic, clock, hold and repair buffers outgrew its
# synthesized share. An empty dict shares by the synthesized logic.
set floorplan_channel_final {C0 669.0 C1 1152.6 C2 820.4 C3 2106.1 C4 1466.7}

# Rows of a channel with little logic, so that its pins and its port and hold
# buffers fit. C0 had 5 um and ended 82.7% full in run r06.
set floorplan_min_channel 7.0

# Pins
set floorplan_pin_layer_west_east M4
set floorplan_pin_layer_north M5
set floorplan_pin_length 0.2
set floorplan_pin_margin 2.0
set floorplan_north_pin_pitch 0.96

# Power grid, straps as width, spacing, pitch and offset in um
set floorplan_rail_width 0.018
set floorplan_m5_strap {0.12 0.072 5.4 0.300}
set floorplan_m6_strap {0.288 0.096 5.4 0.513}
set floorplan_m7_strap {0.544 0.256 10.8 1.0}
set floorplan_m6_m7_cut_pitch {0.34 0.08}
set floorplan_tap_distance 25

# The chip's M8 straps, which feed the block where they cross its M7 pins,
# in um: one strap per rail at this pitch, VDD first at this offset
set power_m8_pitch 21.6
set power_m8_offset 5.4

# Scan flop swap, and the reset synchronizers' flops, which stay off the chains
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_unchained {^u_[a-z_]*reset_sync/}

# Free sites that each cell keeps on its east side in every legalization, so
# that abutting cells leave the router room to reach their M1 pins from M2
set platform_padding_sites 1

# Placement, margins in ps
set place_density 0.62

# Channels whose rows global placement may fill only to about this
# percentage of the density target, by a partial blockage that is removed
# after it, to keep room for the port, clock, hold and repair buffers that
# come later. In run r17 these took C2 from 60.3% after placement, at the
# target, to 70.1%, and C0 from 50.8% to 67.3%. On r18's channels, shared
# by measured area, the placer filled C2 to the target again (59.9%) and C0
# took gateway logic from C1 (70.5% at global route). With both blockages,
# C0 stood at 45.1% and C2 at 54.0% after placement, and 57.9% and 65.2% at
# global route. The same blockages on r17's narrower channels pushed C2's
# logic into the rows between the tiers, and the clock tree's skew and the
# hold buffers that followed took utilization to 56.7%.
set place_channel_max_density {C0 75 C2 85}
set place_setup_margin 0

# Scan stitching
set stitch_flops SDFH*

# Chains by clock port, as scan port bits, each at most stitch_max_length
# flops. A chain is ordered in bands of rows, in um.
set stitch_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} ring_clk {16}}
set stitch_max_length 600
set stitch_band 1.08
set stitch_synchronizer_first *sync/first*

# Gate that holds each scan port off while scan_en is 0, and the buffer
# between it and the port
set stitch_gate AND2x2_ASAP7_75t_L
set stitch_port_buffer BUFx2_ASAP7_75t_L

# Buffer on the scan_en port's net that drives the scan output gates, which
# stand at their pins on the north edge, 71 to 87 um east of scan_en's pin
set stitch_enable_buffer BUFx4f_ASAP7_75t_L

# Clock tree, margins in ps
set cts_buffer BUFx12_ASAP7_75t_L
set cts_wire_layer M5
set cts_macro_clock_pin clk
set cts_flops SDFH*

# Delay of one tree buffer driving a clock gate, at the slow corner
set cts_delay_step_ps 24

# Leaves that arrive more than this before their group's mean get a small
# buffer in front
set cts_leaf_window_ps 8
set cts_leaf_buffer BUFx4_ASAP7_75t_L
set cts_setup_margin 0

# Hold is repaired with its margin at global route, where the wires are
# known. A margin of 10 ps here left 2,791 hold buffers in run r06.
set cts_hold_margin 0

# Hold repair in this stage, 1 to run it. Its clock arrivals come from an
# estimate of the tree's wires on M5, and in run r23 the mean arrival of
# each clock gate's registers moved by -11 to +39 ps from that estimate to
# the routed tree (u_back's stages 8 to 11 +25 to +30 ps, the write data
# +39 ps, stages 5 and 6 -6 and -11 ps). The 2,493 hold buffers of this
# stage were placed for the estimated skew. On the routed database, of the
# 2,049 register inputs that a hold buffer chain fed directly or through
# one inverter or buffer, 470 had over 60 ps of hold slack at FF, while
# global route's repair, on the routed tree's global routes, had added
# 4,676 buffers more. Hold is left to global route.
set cts_hold_repair 0
set cts_port_spread_ps 30

# Ring port registers, 5% of the 8 ns ring period
set cts_ring_port_spread_ps 400

# Port registers are brought this close to the mean before repair, to leave
# room for the routed clock wires
set cts_port_target_ps 20

# Chains of hold buffers that global route's repair builds become delay
# cells. The platform's *xp* pattern bars its delay cells from ABC and the
# repair, and the hold repair picks the buffer below alone: in run r23 the
# final database held 7,335 of them, 535 um2, in 3,890 chains, 1,691 of
# which had two to 18 buffers. A delay cell gives about twice a BUFx2's
# delay at FF for its area (in ps at FF with 12 ps of input slew and 0.7 fF
# of load: BUFx2 13.7, HB1 15.2, HB2 22.3, HB3 29.9, HB4 38.3; area in um2:
# 0.073, 0.058, 0.073, 0.087, 0.102). At SS they are slower for that: with
# a falling input of 30 ps and 0.7 fF, 34.1 ps for a BUFx2 and 37.1, 57.5,
# 80.1 and 104.8 ps for HB1 to HB4 (the SS figures below add the 5% late
# derate). Each item is a cell with its delay at FF and at SS, in ps, from
# the Liberty alone. A chain may come out up to
# route_hold_chain_shortfall_ps short of its buffers' sum at FF, since the
# functional repair that follows adds a buffer where hold still needs one,
# and is replaced only where its setup at SS keeps
# route_hold_chain_setup_keep_ps after the delay that the cells add there.
# On run r23's global route database, with placement parasitics, replacing
# every chain took 4,972 buffers out for 2,168 delay cells, 168.6 um2 less,
# and moved the worst setup from -18.1 to -119.4 ps, on a path with three
# delay cells in place of six buffers.
set route_hold_chain_buffer BUFx2_ASAP7_75t_R
set route_hold_chain_buffer_ps {13.7 36}
set route_hold_chain_cells {{HB4xp67_ASAP7_75t_R 38.3 110} {HB3xp67_ASAP7_75t_R 29.9 84} {HB2xp67_ASAP7_75t_R 22.3 60} {HB1xp67_ASAP7_75t_R 15.2 39}}
set route_hold_chain_shortfall_ps 4
set route_hold_chain_setup_keep_ps 40

# Routing. Global route gives up this share of each layer's tracks, most on
# M2 and M3, which also serve the cells' pin access. In run r06, 0.10 on both
# left no overflow but 52,788 violations after the first detailed route
# iteration, mostly on M2 and M3. 0.45 and 0.30 also left no overflow and
# took 29% of the demand off M2.
set route_layer_adjustments {M2 0.45 M3 0.30 M4 0.10 M5 0.05 M6 0.05 M7 0.05}
set route_congestion_iterations 50

# Convergence rule of detailed route: the stage fails when the router still
# has violations after this many iterations, or when it runs longer than
# route_minutes at the pinned thread count. The router of run r06 went from
# 52,788 violations after iteration 0 to about 30,000 after iteration 1.
set route_end_iteration 64
set route_minutes 150

# Repair after global route, margins in ps
set route_setup_margin 0
set route_hold_margin 5

# Timing ECO on the routed database, margins in ps. Routing every net anew
# moved the crossbar path by 30 ps after a repair to +10 ps in run r09a, so
# setup is repaired with room for that.
set eco_setup_margin 40
set eco_hold_margin 5

# Slew margin of the timing ECO's repair_design, in percent of the limit:
# four gate inputs ended 1.5 ps over 320 ps at SS after the route of run r09,
# and with 5% a 42 um net ended 14.8% over (367.5 ps) after the full route of
# run r12, with 60 input pins within 10% of the limit. A net whose estimate
# stays 20% under the limit has room for the redrawn wires that run saw.
set eco_slew_margin 20

# Hold margin in shift mode on the paths from the scan inputs, in ps, met by
# hold buffers of this cell: sign-off read 7.5 ps less than the flow at
# scan_in[16] in run r09
set eco_scan_input_hold_margin 15
set eco_scan_input_hold_cell BUFx2_ASAP7_75t_R

# Hold margin in capture mode on the paths from scan_en to the scan enables,
# in ps, met by hold buffers of the same cell in at most this many rounds:
# sign-off's timer read -31.0 ps at FF on such a path of run r20's base with
# scan_en free, behind a clock leaf that the timing ECO had lengthened
set eco_scan_enable_hold_margin 15
set eco_scan_enable_hold_rounds 4

# Clock nets with a sink slew over eco_clock_slew_ps at SS have their driver
# moved to their sinks, or a buffer at their far sinks, where the driver
# stands more than eco_clock_distance_um from them. The limit is 60 ps at
# TT; the wire-bound slews of run r08 were 3 to 10% higher at SS, so every
# sink over the limit at TT is over it at SS.
set eco_clock_slew_ps 60
set eco_clock_distance_um 20

# Register clock pins over eco_clock_slew_ps at SS on a net whose driver
# stays get a chain of buffers with no wire longer than this, in um. Leaf
# wires of 45 to 55 um gave 64 to 83 ps at TT in run r09, and of 37 um 43 ps.
set eco_clock_split_um 35

# Loads of the scan enable tree further than eco_scan_enable_far_um from
# their net's driver get a chain of eco_scan_enable_cell buffers with no wire
# longer than eco_scan_enable_split_um. In run r10 the two loads over the
# 320 ps limit stood 97 and 117 um from their driver; every other load of
# the tree, up to 89 um away, stayed under 183 ps.
set eco_scan_enable_far_um 90
set eco_scan_enable_split_um 35
set eco_scan_enable_cell BUFx4f_ASAP7_75t_R

# A cell that the timing ECO only resized, and that legalization left within
# this distance of its place, in um, keeps its nets' guides; the detailed
# router joins its pins to them. In run r16, at two rows (0.54 um), 377 of
# the 398 resized cells kept their guides, but the port buffer of
# ring_in_data[0] had moved 4.4 um and its net was routed along a new guide
# as in run r14; the furthest resized cell moved 5.8 um.
set eco_guide_keep_um 6

# Detours of the nets that an ECO routes along new guides. In run r18 the
# incremental global route sent three nets that cross a macro column round
# it, mostly on M2 to M4, with guides of 339 to 460 um: a 43.8 um clock split
# net was routed 431.8 um (56.8 fF, 611 ps of slew), a 54.0 um scan enable
# split net 332.4 um and a 90.6 um repair net 318.2 um (design review finding
# 51). A net that takes new guides whose segments run longer than
# eco_detour_ratio times its half-perimeter plus eco_detour_um gets, in their
# place, a guide over its pins' bounding box on the layers of
# eco_detour_guide_layers and a stack of guides at each pin below them, so
# that the detailed router may cross a macro above its blockages. After the
# route, a net routed longer than the same rule fails the stage. No net of
# run r17's two final databases is routed longer than 2.5 times its
# half-perimeter plus 50 um; the four ECO nets of r18 that were, are.
set eco_detour_ratio 2.5
set eco_detour_um 50
set eco_detour_guide_layers {M4 M7}

# Clocks whose leaf drivers may move. The ring clock runs at 125 MHz with
# 400 ps of port skew allowed, while a moved leaf of clk left a hold miss
# that repair could not mend (run r09c).
set eco_clock_move_clocks {ring_clk}

# The repair of the timing ECO stage, 1 to run it and 0 to pass the routed
# database through
set eco_repair 1

# Threshold swap on the routed database: rounds, paths read in each (one to
# each endpoint), the setup margin in ps below which a path's regular-
# threshold cells take their low-threshold twins, and the hold margin in ps
# below which the worst hold at FF may not fall (unless it was lower before)
set swap_rounds 5
set swap_paths 200
set swap_setup_margin 10
set swap_hold_margin 0

# Hold slack at FF in ps under which a path's low-threshold cells take their
# regular-threshold twins, one a path in each round, where setup allows. The
# stage is placed 96 times, and a chip timed flat can read hold inside a
# block 4 to 6 ps worse than the block alone (the sign-off tool's notes on
# closing, section asap7 at 20,000 cells and more); the ECO revision's
# route moved the hold of the base's paths under 12 ps by up to 6.2 ps
# (runs r20 and r21, sign-off's func mode at FF). On run r20's routed
# database, 508 hold paths at FF were under 8 ps, and on 501 of them the
# launching register (SDFHx1, low threshold) was the only low-threshold
# cell; its regular-threshold twin has the same outline and pins and a
# clock pin 0.02 fF lighter. With a target of 2 ps run r20 ended at +2.3 ps.
set swap_hold_target 8

# Pad stage, 1 to run it and 0 to pass the swap stage's database through.
# It is off: in run r24 it added 212 hold buffers at endpoints under 8 ps
# and routed the nets of every cell within 3 um of them again, 20,199 nets,
# and its router stopped on DRT-1231 in its first try and ended with 2,740
# violations in its second, while sign-off on the swap stage's database
# read hold at FF of +3.0 ps in every mode with no other miss. The stage
# stays in the flow, off, for a later run.
set pad_repair 0

# Pad stage on the swap stage's database, margins in ps. Each endpoint under
# pad_hold_margin_ps of hold at FF, in func or shift mode, gets a buffer of
# pad_hold_cell in front of it, in up to pad_hold_rounds rounds, where its
# setup at SS is at least pad_setup_keep_ps. The margin is the swap stage's
# hold target: after run r23's swap the flow and sign-off both read -5.7 ps
# on three scan chain paths whose launching registers were already of the
# regular threshold. A BUFx2 adds 14 ps at FF and 24 ps at SS.
set pad_hold_margin_ps 8
set pad_hold_rounds 3
set pad_hold_cell BUFx2_ASAP7_75t_R
set pad_setup_keep_ps 40

# Load pins over pad_slew_ps at SS get a chain of pad_slew_cell buffers from
# their net's driver, no wire of it longer than pad_split_um. The limit is
# 320 ps; in run r23 a register 72 um from the repair buffer that drove it,
# across a macro column, read 411 ps after the timing ECO's route.
set pad_slew_ps 300
set pad_split_um 35
set pad_slew_cell BUFx4f_ASAP7_75t_R

# Nets with a pin on a cell within pad_neighbour_um of a new cell are routed
# again along their guides, and the router may stop on a pin without access
# point this many times, each time routing that pin's net again too
set pad_neighbour_um 3
set pad_route_tries 4

# Finish, fill cells without their threshold flavour
set finish_fill_cells {FILLER_ASAP7_75t_ FILLERxp5_ASAP7_75t_}
