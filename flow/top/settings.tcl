# DESIGN
set design bodrog_acl
set flow_sdc constraints/bodrog_acl_flow.sdc
set slow_libraries {RVT LVT SLVT}
set macro_masters {acl_bank}
set site asap7sc7p5t

# FLOORPLAN
set die_aspect 1.6                      ;# width over height
set channel_sites 221                   ;# 11.934 um between columns of banks, below 12 um after the banks snap to their tracks
set channel_rows 44                     ;# 11.880 um between rows of banks
set margin_sites 111                    ;# from the die edge to the outer banks
set margin_rows 22
set bank_halo 1.0
set pin_approach_depth 0.5              ;# V5 keep-out inside each bank's pin edge

# Bank placements by index: column (0 west to 2 east), row (0 south to 2 north), orientation.
# The bank's pins are on its south edge in R0. The north row faces south, the south row north,
# and the east column is mirrored so that the bank's own pin order runs the same way towards
# the centre on both sides. The west bank sits at the top of the middle row and the east bank
# at its foot, each facing the strip that leads from its die edge to the centre.
set bank_places {
  0 {0 2 R0}   1 {1 2 R0}   2 {2 2 MY}
  3 {0 1 R0}                4 {2 1 R180}
  5 {0 0 MX}   6 {1 0 MX}   7 {2 0 R180}
}

# REGIONS
# The west input registers sit in the strip beside the west bank at the die edge, the east output
# registers in the strip beside the east bank, and the other named cells in the centre of the
# middle row. Synthesis names no gate by its module, so gates
# stay free and go where their registers draw them, as do the banks' reset copies.
set edge_region_width 54.0
set ingress_cells {u_ingress.*}
set egress_cells {u_combiner.east_*}
set centre_cells {u_* beat_* core_*}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_pins {west_*}
set east_pins {east_*}
set south_pins {rst_n pclk presetn apb_* scan_en test_mode scan_in* scan_out*}
set clock_entry_pins {clk}
set clock_entry_span 4.0
set pin_strap_clearance 0.25            ;# pins keep this far from straps that reach the die's edge

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set routing_adjustment 0.25
# M6 and M7 hold no cell pins at the top, only the long buses and the straps, which the router
# counts already, so they keep less in reserve.
set layer_adjustments {M6 0.10 M7 0.10}

# POWER GRID
# Cell rails on M1 and M2, M5 straps in the top's rows, M6 and M7 straps over the whole die to the
# banks' M5 pins, and M8 and M9 straps for the bumps with VDD and VSS each on a 50 um pitch. Each
# M8 and M9 strap is a group of fingers of the deck's widest metal (2 um), since one 1.6 um strap
# a rail dropped 4.9% at the banks. The groups are centred on the bump rows.
set rail_pitch 0.54
set m5_strap {0.12 0.072 10.8 0.3}     ;# width, spacing, pitch, offset
set m6_strap {0.288 0.096 10.8 2.0}    ;# the offset is chosen clear of the bank pin edges
set m6_track_pitch 0.064
set m7_strap {0.544 0.192 10.8 3.0}
set bump_pitch 50.0
set bump_offset 12.5                    ;# centre of the first VSS group; VDD lies half a pitch on
set top_finger_width 2.0
set top_finger_pitch 5.0                ;# closer fingers are dropped by the grid generator
set top_fingers 4

# SPARE CELLS
# Each group holds the gates that an ECO most often needs, with a two-input AND-OR standing in
# for the multiplexer that the library lacks. The groups are spread so that every free row point
# lies within the reach of one; the allowance covers legalization and the group's own extent.
set spare_prefix spare_
set spare_mix {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups 60
set spare_reach 40.0                   ;# um, over the logic region, channels and the ring
set spare_reach_allowance 1.0
set spare_max_density 0.3             ;# cell density over which a site is taken only where no other serves
# Eight radii of the greedy cover are tried, where the script's default is four.
set spare_cover_options {--radii 8}

# CLOCK ECO
# Clock pins over this slew at typical, on the routed layout's own extraction, get a larger leaf
# buffer or a twin. It keeps 5 ps under the 60 ps limit for the difference between extractions.
set clock_slew_target 55
set clock_eco_rounds 3
set routed_stage 10_hold

# HOLD ECO
# Hold at FF on the routed layout's own extraction is repaired to this margin, which covers the
# few picoseconds between that extraction and sign-off's; 15 ps put 361 buffers on the west inputs
# of t43, where the grid is weakest.
set hold_eco_margin 10
# Setup at SS is repaired first on the same extraction, to this margin, with the port budgets read
# again on it.
set setup_eco_margin 5

# SCAN
# The banks' chains take ports 0 to 31. The top has eleven clk chains and one pclk chain.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_inputs {}
set scan_outputs {}
set scan_clocks {}                      ;# clock domain of each chain
for {set chain 32} {$chain < 44} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
  lappend scan_clocks [expr {$chain < 43 ? "clk" : "pclk"}]
}
set scan_chain_limit 700
set equivalence_removed_ports {}        ;# the bank chains' outputs leave too, as the whole bus
for {set chain 0} {$chain < 44} {incr chain} {
  lappend equivalence_removed_ports "scan_out\[$chain\]"
}
set scan_band 2.16                      ;# height of the bands in which a chain runs across

# Reset synchronizer flops stay out of the chains, and no chain ends on a synchronizer's first
# stage. Both lists hold the flops' names as synthesis writes them.
set scan_excluded {}
foreach sync {u_core_reset_sync u_apb_bridge.u_preset_pclk u_apb_bridge.u_preset_clk} {
  foreach stage {first_stage second_stage} {
    lappend scan_excluded "$sync.$stage\$_DFF_PN0_"
  }
}
set scan_not_last {}
foreach sync {u_core_reset_pipe u_apb_bridge.u_preset_pclk_sync u_apb_bridge.u_preset_clk_sync
              u_apb_bridge.u_request_sync u_apb_bridge.u_acknowledge_sync} {
  lappend scan_not_last "$sync.first_stage\$_DFF_P_"
}

# PLACEMENT
set place_density 0.60
set slew_margin 10
set cap_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICG*}
set place_repair_setup 1                ;# the crossings to far banks need repair before the tree

# CLOCK TREE
# One tree from the clock entry over the top's registers and the banks' clock pins. The tree
# builder counts each bank's pin with the latency that the bank's timing view gives (its latest
# register), and the clock balance below then sets the pins. Its long wires run over the banks on
# M6 and M7. LVT buffers, as in the bank, and clusters of up to 32 sinks over 40 um.
set clock_wire_layer M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# With the west registers at the mean, the hold padding of the west inputs and the clock buffers
# beside it drew 2.77% of VDD drop at one clock leaf of the west corner (t43); free sites beside
# every clock buffer and a 10 ps hold target at the ECO took it to 2.32% (t46).
set clock_buffer_padding {BUFx4_ASAP7_75t_L 4 BUFx8_ASAP7_75t_L 4 BUFx12f_ASAP7_75t_L 4 BUFx16f_ASAP7_75t_L 4}
set clock_max_slew 60
set clock_max_skew 25
set clock_tree_options {-sink_clustering_size 32 -sink_clustering_max_diameter 40}

# CLOCK BALANCE
# Set after the tree, against the mean of the other clk registers at the slow corner, on estimated
# wires and without derates (runs/clock_balance.rst).
# - The west input registers are aimed at that mean (no lead). With the grade's bank of release
#   1.6 and a 10 ps aim they came out 16 ps ahead of the others flat, and the live map's read from
#   west_profile into the lane selects and enables missed setup by 1.3 ps (5 ps aim: 3.0 ps); at
#   0 ps the flow's setup on its extraction is +34.9 ps. The cost is hold padding on the west
#   inputs, whose earliest arrival is 0.
# - Each bank's clock pin aims at the mean less the bank's own latency from its pin to its
#   registers' mean, 182.0 ps: the mean over the eight banks of b47, the 1.2 GHz grade's bank,
#   that make clock-latency read flat with a first top (t35, 179.9 to 186.7 ps at SS; b41 gave
#   177.4 ps). The bank's view gives the tree builder the latency of its latest register instead,
#   which clocked the banks' mean ahead of the top's on t26.
set balance_clock clk
set clock_leads {u_ingress.* 0}
set clock_lead_rounds 6                 ;# delay buffers taken out at most
set clock_lead_reach 60                 ;# um from a leaf to the driver of the net it may hang on
set macro_clock_insertion {acl_bank 182.0}
# The bank's earliest clock pin (an SRAM) and latest register after its clock pin, from the same
# reading (means over the eight banks), for the top's own clock report: 157.3 and 199.3 ps.
set macro_clock_span {acl_bank {157.3 199.3}}
set macro_clock_delay_buffers 3         ;# added at most beside a bank pin's own buffer
set macro_clock_tolerance 4             ;# ps early that a bank pin may stay before a buffer is added

# TIMING REPAIR
# Hold repair of the tree and global-route stages pads only the ends under the margin. On one
# tree, keeping slack in hand at the other ends as well took twice the hold buffers (3,570 against
# 1,733, runs/clock_balance.rst), and the routed hold ECO repairs what extraction then finds
# under its own margin.
set setup_margin 10
set hold_margin 10
set hold_pad_missed_only 1

# FILL
# Each threshold voltage's rows need its own fillers, so that the implant layers stay unbroken.
set fill_cells {}
foreach vt {R L SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}

# PICTURES
# The supply straps cover the whole die, so they stay out of the pictures.
set image_display {Nets/Power false Nets/Ground false Instances/Physical/* false}

# PIN PLAN
# Release 1.4 keeps the pins of release 1.3, from the plan written from its final DEF.
set pin_plan flow/top/pin_plan.txt

# IR ESTIMATE
# Before routing, on the placed tree. The bumps' points are the sources (IR_SOURCES), and each
# bank draws the power of its own sign-off run.
set ir_input_activity 0.25
set ir_macro_mw {acl_bank 70.05}
set ir_supply_volts 0.7
set ir_source_options {}
set ir_layer_rc {M8 1.25311E-02 M9 1.25311E-02 V9 6.30E-03}   ;# M7's and V8's, for want of the kit's own
