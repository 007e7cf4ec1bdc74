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

``make sram-trial`` (flow/sram_trial/, commit 02712a3; the landing run at
21516f8, which added that way in), at 2 threads, with the variants in build
folders of their own::

    make sram-trial TRIAL_BUILD=build/sram_trial    TRIAL_THREADS=2
    make sram-trial TRIAL_BUILD=build/sram_trial_s2 TRIAL_THREADS=2 TRIAL_STRAP_STRIDE=2
    make sram-trial TRIAL_BUILD=build/sram_trial_s1 TRIAL_THREADS=2 TRIAL_STRAP_STRIDE=1
    make sram-trial TRIAL_BUILD=build/sram_trial_via  TRIAL_THREADS=2 TRIAL_PIN_ACCESS=via
    make sram-trial TRIAL_BUILD=build/sram_trial_stub TRIAL_THREADS=2 TRIAL_PIN_ACCESS=stub
    make sram-trial TRIAL_BUILD=build/sram_trial_landing TRIAL_THREADS=2 TRIAL_PIN_ACCESS=landing

The design (flow/sram_trial/sram_trial.sv) is two facing pairs of the bank's
table SRAMs around one channel: every one of each SRAM's 267 signal pins is
driven or read by a register, and each pair's read data go through the
bank's own pair logic (two decoders, the E4 registers and the AND), so the
channel holds what a channel of the plan holds less the traffic that crosses
it. Synthesis gave 4,730 cells, 1,078 of them registers.

The floorplan is the plan's, one channel high: the die is 168.048 x
43.648 um, two SRAMs a row with no gap, the south row in MYR90 (pins north),
the north row in R90 (pins south), so that bit i of each pair lies at the
same x. The channel is 30 rows (8.1 um) between keep-outs of 1.100 and
1.008 um, and placement filled it to 53.6%, the bank's starting target.

Alignment
---------

A turned SRAM's pins are reached only where each pin's centre lies on an M4
track (y) and an M5 track (x). The floorplan therefore moves each SRAM up and
east from its nominal place to the nearest point that does so, and stops if
any signal pin is off its tracks or a facing pair's pins differ in x:

* x: both orientations need an origin 0.024 um past a multiple of the M5
  pitch (0.048 um); two SRAMs then fit 168.048 um, the plan's width.
* y: R90 (pins south) needs an origin on a multiple of 0.048 um, MYR90 (pins
  north) 0.008 um past one.

The first run of the trial, before the floorplan moved the SRAMs, had the
MYR90 row at y = 0: the router found no way into 534 pins, the two MYR90
SRAMs' 267 each, and stopped. The check of the committed floorplan, run on
that same placement (a copy with the move taken out), stops with "534 signal
pins off the M4 or M5 tracks"; with the move, it counts 0 and 0.

Pin access
----------

Each of the six runs routed every net in detail. The router's markers are
sorted by ``flow/sram_trial/report.tcl``: "pin edge" is within 0.1 um of an
SRAM edge that has pins; "obstruction" is a marker against the SRAM's own
obstruction, "supply" one against a supply wire or the SRAM's supply
stripes.

========= ======================= ======== ============================================================
Run       Way into the pins       Markers  At the pin edges
========= ======================= ======== ============================================================
s8        the router's own        2,763    1,070 M4 shorts with the SRAM obstruction; 1,326 M4 spacing
                                           markers against the SRAM's supply stripes; 292 M5 markers
                                           against the straps' ends; 12 more
via       the library's V4 on     2,833    1,070 M4 shorts with the obstruction; 1,336 M4 against the
          each pin, by hand                stripes; 298 M5 against the straps; 10 more
stub      an M4 stub across the   2,144    1,068 M4 RightWayOnGridOnly and 1,068 M4 RectOnly, one of
          pin edge, V4 in the              each at every pin; 5 more
          keep-out, by hand
landing   a V4 of the design's    1,300    1,068 M4 RightWayOnGridOnly, one at every pin; 200 M5
          own on each pin edge,            markers against the straps' ends; 32 more
          by hand
========= ======================= ======== ============================================================

Not one of the 1,068 SRAM pins was reached without a marker in any run, and
the markers lie on fixed shapes, which the router does not move (it stopped
after four to nine rounds and said so). The causes are in the kit's rules and
the macro's view:

* The pins are 24 x 24 nm M4 squares on the edge, inside an M4 obstruction
  that covers the whole macro, with the macro's M4 supply stripes starting
  48 nm inside the edge, 12 to 108 nm to either side of each pin.
* M2 to M7 are right-way-on-grid-only and rectangle-only in the kit's
  technology view. M4 runs east to west, so on a turned SRAM, whose pin edge
  runs east to west, every M4 wire that touches a pin lies along the edge
  inside the obstruction. The plan's way out, an M4 stub across the edge,
  is a wrong-way wire: the stub run shows it, with one marker of each rule at
  every pin and eight markers besides in the whole design.
* The only cut from M4 to M5 (and from M3 to M4) that the router may use has
  a 46 nm M4 landing along M4, and V4 needs 11 nm of M4 beyond the cut on two
  opposite sides. On a 24 nm pin the landing enters the obstruction by 11 nm
  on both sides and comes within corner spacing (48 nm) of the supply
  stripes. The router's own choice, an M4 jog to the nearest M3 track and a
  V3, does the same.
* A V4 of the design's own (the landing run) puts the cut across the pin
  edge with its 11 nm of M4 along the pin and an M4 landing of the pin's
  width reaching 60 nm out of the macro, for the M4 minimum area; no M4 but
  the pin then lies inside the macro, and the obstruction and stripe markers
  are gone. The landing itself runs across M4's direction: the router's
  check marks it at every pin, and so does the kit's DRC deck (below).
* In all four turned orientations the pin edge runs along M4, so none of
  them helps; those orientations were not run separately.

The sign-off's own routing and DRC checks were run on four of the trial's
layouts (``make sram-trial-signoff`` with the variant's variables,
configuration signoff/sram_trial.toml, ``--only routing,drc``; the DRC deck
ran on 36 of the die's 85 windows, which it draws itself):

========= =================================================== ====================================================
Run       Routing check at the pin edges                      DRC deck
========= =================================================== ====================================================
s8        2,133 M4 shorts, 798 M4 spacing and 266 M4 corner   3 rules with 33 markers, none at the M4 pins
          markers against the obstruction and the stripes
via       2,138 M4 shorts, 800 M4 spacing, 268 M4 corner      5 rules with 44 markers, none at the M4 pins
stub      3,204 M4 rectangle-only markers, 403 M4 enclosure   762 each of "M4 may not bend", "Min. horizontal
                                                              width of M4: 44nm" and M4 vertical width
landing   no marker at the pins but 47 at the pins of each    710 of "Min. horizontal width of M4: 44nm", one at
          SRAM's west end, where a supply strap that the      every pin in the windows drawn, and 5 of "M4 may
          grid generator lengthened into the channel runs     not bend"
          over them, and 192 M5 markers at the straps' ends
========= =================================================== ====================================================

The sign-off's routing check does not mark a wire or a via's metal across
M4's direction, as the router's own check does, but the kit's deck does:
any M4 that leaves a 24 nm pin across a horizontal edge is a piece of M4
24 nm wide in x, under the deck's 44 nm. The landing run is the nearest to
clean, and every one of its pins breaks that rule. The unturned macro is
reached on M4 in its own direction, across its vertical pin edge, as every
bank run since b01 shows. The plan's floorplan
therefore cannot be made clean with this macro in this kit, whatever the
channel heights or straps.

The channel itself: its global route left 126 gcell-edge tracks of overflow
(51 on M2, 75 on M4) in s8, 142 in s2, 207 in s1 (more straps), 134 in
via and 242 in landing, all with ways into the pins on M3 and M4 at the pin
edges; in stub, where each pin is reached from M5 in the keep-out, it left
none and the detailed route three markers in the channel. So an 8.1 um
channel holds its four decoders when the pins are reached from M5, but that
way in breaks the kit's rules, and no channel traffic crossed it: the trial
says nothing of the crossings that the plan's review counts (T1).

Supply
------

The SRAM rows' M5 straps lie over every Nth M4 supply stripe of each net,
with V4 along the overlap; the channel has M1 and M2 rails and M5 straps
between the keep-outs; M6 straps, standing for the top's, cross both SRAM
rows and the channel.

========= ========== ============ ============== ==================== =====================
Run       Stride     Straps over  Grid check     Supply metal of each  M5 markers at the
                     the SRAMs                   SRAM not joined       pin edges (straps)
========= ========== ============ ============== ==================== =====================
s8        8          104          VDD, VSS pass  87.2% VDD, 87.3% VSS  292
s2        2          428          VDD, VSS pass  49.5% VDD, 50.9% VSS  1,204
s1        1          860          VDD, VSS pass  none VDD, 1.8% VSS    2,376
========= ========== ============ ============== ==================== =====================

* The grid check passes at every stride: it takes a macro's supply pin as
  one, however little of it is strapped.
* The router's drop analysis draws the macro's current at each of its
  supply shapes and names the share that no wire or via joins. Only every
  stripe strapped joins all of it. The unjoined share is taken as joined to
  the nearest joined metal inside the macro, which the analysis warns a
  sign-off may not count.
* A strap over a stripe runs to within 56 nm of the pin edge, and the ways
  into the pins meet its end: 292 markers at every eighth stripe, 2,376 at
  every stripe. Straps over the SRAMs would have to stop short of the pin
  edge, which the grid generator does not do by itself.
* The drop figures of the trial (0.53 to 0.56 V at every stride) did not
  move with the straps at all. The analyzer's voltage file (5_report_VDD_voltage.csv)
  gives each SRAM's voltage at one M1 node at the SRAM's centre, that is on
  the channel's rails, not at its supply shapes, and the channel's worst
  cell is at 0.421 V of 0.63 V in s8, with the SRAMs' currents on those
  rails. The trial's stand-in top grid and the way the analyzer draws a
  macro's current therefore dominate, and the cause was not found.
  No drop figure of the trial is used, and the bank's drop with the plan's
  channel straps (T3) was not estimated.

Findings against the plan's review
----------------------------------

* T5 (pin access): disproved. No way into a turned pin is clean within the
  kit's rules, four ways tried, by the router's check and by the sign-off's
  routing and DRC checks; the cause is the macro's view and the kit's M4
  rules, not the floorplan.
* T2 (straps over the turned stripes): every stripe must be strapped for the
  macro's supply metal to be joined, which puts 860 straps over the four
  SRAMs and needs them stopped short of the pin edges; the grid check alone
  does not show the shortfall. The IR part is not settled.
* Alignment: settled, with the rule above and a check that stops the
  floorplan.
* T1, T3, T4 and T6 were not reached: the plan stops at T5. The trial's
  channel had no crossing traffic (T1), and its overflow follows the way into
  the pins (126 to 242 tracks with ways in at M3 and M4, none with the
  stubs).

The router's lines are in tools/logs/sram_trial.txt; the sign-off's reports
are in build/signoff/sram_trial*/ of each run.
