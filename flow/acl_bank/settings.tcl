# DESIGN
set design acl_bank
set flow_sdc constraints/acl_bank_flow.sdc
set slow_libraries {RVT LVT SLVT}
set macro_masters {fakeram_256x128}
set site asap7sc7p5t

# FLOORPLAN
set target_utilization 0.53
set column_width 12.0                   ;# logic column between the pin edges of a pair
set halo_pin_edge 1.0                   ;# rows kept at least this far from an SRAM's pin edge
set halo_south 2.0                    ;# rows stop this far below the SRAM row
set strip_min_rows 42                   ;# port registers, the merge of the pairs and the counters, with room for the wires across
set sram_orientations {R180 MX}        ;# SRAMs 2p and 2p+1, pins facing their column and the read data at the top
set pin_edge bottom
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_strap_clearance 0.25            ;# pins keep this far from the M5 straps at the south edge
set macro_track_step_y 0.048            ;# M4 pitch, so that the SRAM pins sit on tracks
set sliver_inset 0.1                    ;# north sliver obstructions stop this far from the SRAM corners
set core_margin 0.27                    ;# one row north and south, so that the edge rails get their vias

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_rule_distance 30                ;# greatest distance from a cell to its tap

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
set routing_adjustment 0.25
# M5 carries no cell or SRAM pins in the bank, only wires running up the columns and the straps,
# which the router counts already, so it keeps less in reserve. M3 keeps less too: with 0.25 the
# columns' decoders showed 225 tracks of overflow after the clock tree, and the detailed router
# still closed every column without a violation.
set layer_adjustments {M3 0.10 M5 0.10}

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set straps_per_pair 16                  ;# strap pitch is the pair pitch over this
set strap_offset 2.16                   ;# from the pair's west edge, furthest from the SRAM edges

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_clocks {clk clk clk clk}       ;# clock domain of each chain
set scan_chain_limit 700
set scan_excluded {}                    ;# synchronizer flops, left out of the chains
set scan_not_last {}                    ;# first synchronizer stages, which no chain may end on
set scan_band 2.16                      ;# height of the bands in which a chain runs across

# PLACEMENT
set place_density 0.62
set slew_margin 10
set cap_margin 10
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* DHL* DLL* ICG*}

# SPARE CELLS
# Each group holds the gates that an ECO most often needs, with a two-input AND-OR standing in
# for the multiplexer that the library lacks. The groups are spread so that every free row point
# lies within the reach of one; the allowance covers legalization and the group's own extent.
set spare_prefix spare_
set spare_mix {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups 16
set spare_reach 25.0                   ;# um, over the columns and strip
set spare_reach_allowance 1.5
set spare_max_density 0.3             ;# cell density over which a site is taken only where no other serves
# The bank's rows are short spans between the SRAM columns, and the 4 um grid with four radii
# left a row point 24.4 um from its group on b38: two grids and sixteen radii are tried.
set spare_cover_options {--candidate-step 4 2 --radii 16}

# CLOCK TREE
# The tree is routed on M5, far below the platform's average clock wire. Its buffers are LVT, which
# shortened the tree by 70 ps at the slow corner against RVT, and its clusters of up to 32 sinks
# over 40 um took it from 594 buffers to 232. Each pair's two SRAM clock pins get a branch of two
# buffers, tapped from the register tree after it is built.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# At 833 ps, ten leaves within 4 um of the strip's west end drew 0.55% of drop in the lookup
# window; free sites beside each clock buffer spread them along the rails.
set clock_buffer_padding {BUFx4_ASAP7_75t_L 4 BUFx8_ASAP7_75t_L 4 BUFx12f_ASAP7_75t_L 4 BUFx16f_ASAP7_75t_L 4}
set clock_max_slew 60
set clock_max_skew 25
set clock_tree_options {-sink_clustering_size 32 -sink_clustering_max_diameter 40}
set hung_clock_pins {fakeram_256x128 clk}
set hung_cluster_span 20.0              ;# the two clock pins of a pair share a buffer
set macro_head_buffer BUFx12f_ASAP7_75t_L  ;# beside the two SRAM clock pins
set macro_head_choices {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_tap_choices {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_tap_buffer BUFx12f_ASAP7_75t_L   ;# at the column's foot, on the register tree
set macro_tap_depth 1.0                 ;# below the SRAM row
set macro_tap_reach 100.0               ;# tree nets driven this near the column are tried
set macro_clock_lead 20                 ;# SRAM clock ahead of the registers' mean
# The registers more than 30 um up a column get a leaf buffer for each band of 6 um, in the column,
# ahead of the tree: from the column's foot they were up to 80 um away (59.85 ps of slew on b47).
set column_clock_band_from 30.0
set column_clock_band_um 6.0
set column_clock_band_size 24           ;# registers a band buffer drives at most
set column_clock_buffer BUFx16f_ASAP7_75t_L

# TIMING REPAIR
# The stages print the SRAM path classes at each corner.
set sram_class_report 1
set setup_margin 10
set hold_margin 15
# Once any end fails on the global routes, setup repair would size every cell for slack, which
# took 2,210 cells of release 1.4's bank to SLVT (3.0% to 17.3%) for a few decoder ends. Only the
# cells of failing paths are changed there.
set setup_repair_failing_only 1

# CLOCK ECO
# Clock pins over this slew at typical, on the routed layout's own extraction, get a larger leaf
# buffer or a twin. A twin hangs on its leaf's input net at the far sinks' centre, which made those
# sinks up to 45 ps late on the 1.2 GHz bank with its spread clock buffers, and the bank's span
# after its clock pin 60 ps, so the target keeps 5 ps under the 60 ps limit. The column bands
# above leave no pin over it.
set clock_slew_target 55
set clock_eco_rounds 3
set routed_stage 10_hold

# HOLD ECO
# The clock ECO resizes and adds leaves after the hold repair, so hold at FF is repaired once more
# on the routed layout's own extraction, to this margin.
set hold_eco_margin 15

# FILL
# Each threshold voltage's rows need its own fillers, so that the implant layers stay unbroken.
set fill_cells {}
foreach vt {R L SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}

# HAND-OFF VIEWS
set views_sdc constraints/acl_bank_views.sdc
set abstract_feed_pitch 10.8           ;# pitch of the M6 straps above that feed the bank's supply pins
set abstract_pin_clearance 0.024        ;# M5 spacing on either side of a pin's channel
set abstract_rule_width 0.024           ;# M5 minimum width, for the spacing to the pin row's obstructions

# IR ESTIMATE
# Before routing, on the placed tree. The parent feeds each M5 strap along its length.
set ir_input_activity 0.25
set ir_macro_mw {fakeram_256x128 5.0}
set ir_supply_volts 0.7
set ir_source_options {-fed_at_ports}

# PIN PLAN
# Release 1.4 keeps the pins of release 1.3, from the plan written from its final DEF.
set pin_plan flow/acl_bank/pin_plan.txt
