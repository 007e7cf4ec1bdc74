Trial of turned SRAMs
=====================

Release 2.0 was planned to turn the bank's SRAMs a quarter, so that their
pin edges lie along the rows, in four rows of two with the pin edges facing
across two logic channels and the traffic between the channels on M5 over
the macros (doc/plan.rst, Bank). The plan's review found six faults, T1 to
T6 (doc/design_review.rst, Release 2.0 plan), and asked for a small trial
through detailed routing before the whole bank: pin access (T5), the straps
over the turned supply stripes (T2), and row and track alignment. This is
that trial. Its answer is that the turned macro's pins cannot be reached
within the kit's rules, so the plan stops here and the bank keeps release
1.3's outline (runs/bank_outline.rst, fourth attempt).

What was run
------------

``make sram-trial`` (flow/sram_trial/) at commit 414ab66, 2 threads a run,
each variant in a build folder of its own on two cores of its own
(``TRIAL_CPUS``)::

    make sram-trial TRIAL_BUILD=build/sram_trial         TRIAL_THREADS=2
    make sram-trial TRIAL_BUILD=build/sram_trial_s2      TRIAL_THREADS=2 TRIAL_STRAP_STRIDE=2
    make sram-trial TRIAL_BUILD=build/sram_trial_s1      TRIAL_THREADS=2 TRIAL_STRAP_STRIDE=1
    make sram-trial TRIAL_BUILD=build/sram_trial_via     TRIAL_THREADS=2 TRIAL_PIN_ACCESS=via
    make sram-trial TRIAL_BUILD=build/sram_trial_stub    TRIAL_THREADS=2 TRIAL_PIN_ACCESS=stub
    make sram-trial TRIAL_BUILD=build/sram_trial_landing TRIAL_THREADS=2 TRIAL_PIN_ACCESS=landing

Earlier runs of the same variants at 4 threads and at commits 02712a3 and
21516f8, whose scripts differ only in comments and in the landing way in,
gave the same figures. ``make sram-trial-signoff`` with the same variables
then ran the sign-off's routing and DRC checks on s8, via, stub and landing
(configuration signoff/sram_trial.toml). The s2 and s1 layouts had no
sign-off run.

The design (flow/sram_trial/sram_trial.sv) is two facing pairs of the bank's
table SRAMs around one channel. Every one of each SRAM's 267 signal pins is
driven or read by a register, and each pair's read data go through the
bank's own pair logic (two decoders, the E4 registers and the AND), so the
channel holds what a channel of the plan holds less the traffic that crosses
it. Synthesis gave 4,730 cells, 1,078 of them registers.

The floorplan is the plan's, one channel high. The die is 168.048 x
43.648 um, with two SRAMs a row and no gap, the south row in MYR90 (pins
north) and the north row in R90 (pins south), so that bit i of each pair
lies at the same x. The channel is 30 rows (8.1 um) between keep-outs of
1.092 um (south) and 1.008 um (north), and placement filled it to 53.6%, the
bank's starting target.

Alignment
---------

A turned SRAM's pins are reached only where each pin's centre lies on an M4
track (y) and an M5 track (x). The floorplan therefore moves each SRAM up and
east from its nominal place to the nearest point that does so, and stops if
any signal pin is off its tracks or a facing pair's pins differ in x:

* x: both orientations need an origin 0.024 um past a multiple of the M5
  pitch (0.048 um), and two SRAMs then fit 168.048 um, the plan's width.
* y: R90 (pins south) needs an origin on a multiple of 0.048 um, MYR90 (pins
  north) 0.008 um past one.

The first run of the trial had the x offset but no move in y, with the MYR90
row at y = 0. The router found no way into 534 pins, the two MYR90 SRAMs'
267 each, and stopped. A copy of the committed floorplan with its move in y
taken out, run on the same netlist, stops there too::

    Alignment: 534 signal pins off the M4 or M5 tracks, 0 facing pins at different x

With the move, every run counts 0 and 0.

Pin access
----------

Each of the six runs routed every net in detail. ``flow/sram_trial/report.tcl``
sorts the router's markers by place. "Pin edge" is within 0.1 um of an SRAM
edge that has pins, "obstruction" is a marker against the SRAM's own
obstruction, and "supply" one against a supply wire or the SRAM's supply
stripes.

========= ======================= ======== ============================================================
Run       Way into the pins       Markers  At the pin edges
========= ======================= ======== ============================================================
s8        the router's own        2,763    1,070 M4 shorts with the SRAM obstruction, 1,326 M4 spacing
                                           markers against the SRAM's supply stripes, 292 M5 markers
                                           against the straps' ends and 12 more
via       the library's V4 on     2,833    1,070 M4 shorts with the obstruction, 1,336 M4 against the
          each pin, by hand                stripes, 298 M5 against the straps and 10 more
stub      an M4 stub across the   2,144    one right-way-on-grid and one rectangle-only marker on M4
          pin edge, V4 in the              at every pin (2,136), and 5 more
          keep-out, by hand
landing   a V4 of the design's    1,300    one right-way-on-grid marker on M4 at every pin (1,068),
          own on each pin edge,            200 M5 markers against the straps' ends and 32 more
          by hand
========= ======================= ======== ============================================================

The rest lie in the channel: 63 in s8, 119 in via, 3 in stub and none in
landing. The router stopped after four to nine rounds on each run (in stub after its
first start), because the markers at the pins lie on fixed shapes. It also
set aside a few faults on the hand-laid wire, which it does not count as
markers (79 in stub, 4 in via and 5 in landing).

The sign-off's own routing and DRC checks agree. The DRC deck ran on 36 of
the die's 85 windows, which it draws itself, and sees each SRAM only as its
LEF pins, so it cannot see the obstruction.

========= =================================================== ====================================================
Run       Routing check                                       DRC deck
========= =================================================== ====================================================
s8        2,133 M4 shorts (2,132 against the obstruction),    3 rules with 33 markers, none on the M4 pins
          798 M4 spacing and 266 M4 corner markers against
          the stripes
via       2,138 M4 shorts, 800 M4 spacing, 268 M4 corner      5 rules with 44 markers, none on the M4 pins
stub      3,204 M4 rectangle-only markers, 403 M4 enclosure   762 each of "M4 may not bend", "Min. horizontal
                                                              width of M4: 44nm" and the M4 vertical width rule,
                                                              two at each of 381 pins
landing   none at the pins but 47 at the pins of the four     710 of "Min. horizontal width of M4: 44nm", two at
          SRAMs' west ends, where a supply strap that the     each of the 355 pins in the windows drawn, and 5 of
          grid generator lengthened into the channel runs     "M4 may not bend"
          over them, and 192 M5 markers at the straps' ends
========= =================================================== ====================================================

The sign-off's shorts item fails in every run too: eight signal shorts in
the channel in s8, and in via, stub and landing two shorts between VSS and a
signal on M5, on that lengthened strap. Each deck run also left unjudged
15,299 to 15,861 markers of the rules that stock blocks break as well, some
of them (V4.M5.AUX.2 and M4.S.5) at the pin edges.

The causes are in the kit's rules and the macro's view:

* The pins are 24 x 24 nm M4 squares on the edge, inside an M4 obstruction
  that covers the whole macro. The macro's M4 supply stripes start 48 nm
  inside the edge, 24 nm behind the pins, and 67 of the 267 pins have a
  stripe directly behind them; the others lie 24, 48 or 120 nm beside the
  nearest one.
* M2 to M7 are right-way-on-grid-only and rectangle-only in the kit's
  technology view. M4 runs east to west, so on a turned SRAM, whose pin edge
  runs east to west, every M4 wire that touches a pin in M4's direction lies
  along the edge inside the obstruction. The plan's way out, an M4 stub
  across the edge, is a wrong-way wire, as the stub run shows at every pin.
* The library's V4 has a 46 nm M4 landing along M4, and V4 needs 11 nm of
  M4 beyond the cut on two opposite sides. On a 24 nm pin the landing enters
  the obstruction by 11 nm on both sides and comes within the 40 nm corner
  spacing of the stripes. The router's own choice, an M4 jog to the nearest
  M3 track and a V3, whose M4 landing is 40 nm wide, does the same.
* A V4 of the design's own (the landing run) puts the cut across the pin
  edge, with its 11 nm of M4 along the pin, and an M4 landing of the pin's
  width that reaches 60 nm out of the macro for the M4 minimum area. No M4
  but the pin then lies inside the macro, and the obstruction and stripe
  markers are gone. The landing runs across M4's direction, though, and
  the deck wants 44 nm of M4 in x wherever M4 runs north to south. Any M4
  that leaves a 24 nm pin across a horizontal edge is 24 nm wide in x, so
  every pin breaks that rule. The sign-off's routing check does not mark
  wrong-way M4, the router's check does, and the deck catches the same
  shapes by their width.
* In all four turned orientations the pin edge runs along M4, so none of
  them helps. Those orientations were not run separately.

The unturned macro is reached on M4 in its own direction, across its
vertical pin edge, as every bank layout since b01 does. The plan's floorplan
therefore cannot be made clean with this macro in this kit, whatever the
channel heights or straps.

The channel itself overflowed at global route in s8 by 126 gcell-edge tracks
(51 on M2, 75 on M4), all horizontal, in 111 gcells: 84 of them inside the
channel's rows, most around x = 55 um among pair 0's decoders, and 27 in
the keep-outs. s2, s1, via and landing left 142, 207, 134 and 242. The stub
run's 0 is not comparable, since its global route left out the 1,065 SRAM
nets that carried hand-laid wire (4,227 nets routed against 5,292). An
8.1 um channel is therefore full with its own four decoders before any of
the crossing wires that the plan's review counts (T1).

Supply
------

The SRAM rows' M5 straps lie over every Nth M4 supply stripe of each net,
with V4 along the overlap. The channel has M1 and M2 rails and M5 straps
between the keep-outs, and M6 straps, standing for the top's, cross both
SRAM rows and the channel.

========= ========== ============ ============== ====================== =====================
Run       Stride     Straps over  Grid check     Supply metal of the    M5 markers at the
                     the SRAMs                   worst SRAM not joined  pin edges (straps)
========= ========== ============ ============== ====================== =====================
s8        8          104          VDD, VSS pass  87.2% VDD, 87.3% VSS   292
s2        2          428          VDD, VSS pass  49.5% VDD, 50.9% VSS   1,204
s1        1          860          VDD, VSS pass  none VDD, 1.8% VSS     2,376
========= ========== ============ ============== ====================== =====================

* The grid check passes at every stride. It takes a macro's supply pin as
  one, however little of it is strapped.
* The router's drop analysis draws a macro's current at each of its supply
  shapes and names the share that no wire or via joins, which it then takes
  as joined inside the macro. A strap over every stripe still leaves 1.8% of
  the worst SRAM's VSS metal unjoined (860 straps over 876 stripes), so even
  that does not join all of it.
* The straps over the SRAMs end 48 nm from the pin edge, where the ways into
  the pins meet them: 292 markers at every eighth stripe and 2,376 at every
  stripe. They would have to stop short of the pin edge, which the grid
  generator does not do by itself, and it lengthened one strap of each net
  over each SRAM's west-end pins into the channel.
* The drop figures (VDD 555, 546 and 552 mV at strides 8, 2 and 1) hardly
  move with the straps. The analyzer's voltage file gives each SRAM's
  voltage at one M1 point at the SRAM's centre, where the SRAM has no M1
  shape, not at its supply shapes, and the channel's worst cell is at
  0.421 V of 0.63 V in s8. How the analyzer draws a macro's current, or the
  trial's stand-in top grid, dominates, and the cause was not found. No drop
  figure of the trial is used, and the bank's drop with the plan's channel
  straps (T3) was not estimated.

Findings against the plan's review
----------------------------------

* T5 (pin access): disproved. Four ways in were tried, and none is clean by
  the router's check or by the sign-off's routing and DRC checks. The cause
  is the macro's view and the kit's M4 rules, not the floorplan.
* T2 (straps over the turned stripes): nearly every stripe must be strapped
  for the macro's supply metal to be joined, which puts 860 straps over the
  four SRAMs and needs them stopped short of the pin edges. The grid check
  alone does not show the shortfall, and the IR part is not settled.
* Alignment: settled, with the rule above and a check that stops the
  floorplan.
* T1: the trial's channel overflows with its own logic at the plan's height,
  before any crossing traffic. T3, T4 and T6 were not reached, since the plan
  stops at T5.

The router's lines are in tools/logs/sram_trial.txt, and the sign-off's
reports in build/signoff/sram_trial*/ of each run.
