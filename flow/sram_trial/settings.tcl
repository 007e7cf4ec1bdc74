# DESIGN
set design sram_trial
set flow_sdc flow/sram_trial/sram_trial.sdc
set slow_libraries {RVT LVT SLVT}
set macro_masters {fakeram_256x128}
set site asap7sc7p5t

# FLOORPLAN
# Two rows of two SRAMs turned a quarter, pin edges facing across one channel of logic rows:
# the south row with its pins north (MYR90), the north row with its pins south (R90). Facing
# SRAMs put bit i of a bus at the same x. The floorplan moves each SRAM onto the M4 and M5
# tracks.
set sram_orientations {south MYR90 north R90}
set die_width 168.048
set channel_rows 30                      ;# 8.1 um, the bank's channel height at 53% utilization
set halo_pin_edge 1.0                    ;# logic rows keep this far from a pin edge

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
set routing_adjustment 0.25
set layer_adjustments {M3 0.10 M5 0.10}

# PIN ACCESS
# "router": the router finds its own way into each SRAM pin. "via", "stub" and "landing" lay
# one by hand first (flow/sram_trial/pin_stubs.tcl); the stub runs this far out across the pin
# edge.
set pin_access router
if {[info exists ::env(TRIAL_PIN_ACCESS)] && $::env(TRIAL_PIN_ACCESS) ne ""} {
  set pin_access $::env(TRIAL_PIN_ACCESS)    ;# a variant's access, from make's command line
}
set pin_stub_reach 0.096

# POWER GRID
# Channel: M1 and M2 rails, M5 straps between the keep-outs. SRAM rows: M5 straps over chosen M4
# supply stripes of the turned macro, with V4 along the overlap. M6 straps, standing for the top's,
# cross every SRAM row and the channel.
set strap_width 0.12
set channel_strap_pitch 10.8             ;# VDD and VSS pair, M5, in the channel
set channel_strap_offset 1.05
set sram_strap_stride 8                  ;# every eighth stripe of each net gets an M5 strap
if {[info exists ::env(TRIAL_STRAP_STRIDE)] && $::env(TRIAL_STRAP_STRIDE) ne ""} {
  set sram_strap_stride $::env(TRIAL_STRAP_STRIDE)  ;# a variant's stride, from make's command line
}
set top_strap_layer M6
set top_strap_width 0.288
set top_strap_pitch 5.4

# PLACEMENT
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* DHL* DLL* ICG*}

# IR ESTIMATE
# Each SRAM draws the bank's share of SRAM power, the channel's cells the bank's logic power per
# um2 of rows at 53% utilization (release 1.3: 70.2 mW a bank).
set sram_power_mw 5.0
set logic_power_mw_per_um2 0.0116
