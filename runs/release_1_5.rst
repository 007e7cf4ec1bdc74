Release 1.5 layouts: the 1.2 GHz speed grade
=============================================

Release 1.5 closes both levels at 833 ps at SS and signs the same layouts
off at 833 ps (configurations ``acl_bank_1200`` and ``bodrog_acl_1200``) and
at the mission's 941 ps (``acl_bank`` and ``bodrog_acl``). The bank is b47
and the top t38. The RTL is revision 1.4, unchanged: every class of path
closed at 833 ps in the layout. Runs b42 to b48 and t34 to t39 were made in
the working tree between 7d5c192 and 9ec539b; the flow rebuilds b47 and t38
byte for byte from the committed files (the final DEF files of a rebuild in
``build/acl_bank`` and ``build/bodrog_acl`` equal those of the trial
folders). Unless a row says otherwise, slack is the sign-off's, on the
layout's own extraction.

Baseline on release 1.4
-----------------------

Before any change we measured release 1.4's layouts, b41 and t33, as they
were signed off. These runs are the baseline of every figure below.

Hand-off view check
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` failed on five early clock-to-output arcs of the
top's slow view. The views were right and the check read them wrongly. A
view's output table starts its load axis at the pin's own capacitance, the
port's wire inside the top (0.56 to 0.92 fF on these five outputs), and the
check read every output at 0 fF and extrapolated below the table. For
``east_rule[2]``, early rise at SS:

============================================== ==========
Reading                                        Arc (ps)
============================================== ==========
check, view extrapolated to 0 fF               525.44
view read at the pin's 0.717 fF                528.01
timer on a one-cell wrapper of the view        528.010
flat timing of both netlists                   527.915
============================================== ==========

The check now reads outputs at the pin's capacitance, and a reading outside
a table's range is an error. The five arcs lie within 0.04 to 0.13 ps of
flat timing. The check was then widened to every arc of both levels'
functional views, grouped by port (west, east, APB, test and reset ports at
the top; request, maintenance, counter, return, test and reset ports at the
bank), each level against flat timing of that level with its extraction; a
port in no group fails. The wider check found two faults of the views,
fixed in the view sessions:

- Reset arcs lay 2.3 to 5.1 ps over flat timing. The router's timer takes
  two inputs of one gate that carry the same signal (``rst_n`` on two pins
  of an OA222) as switching together; the sign-off's timer does not, and
  the view sessions now time them one by one (``tools/layout_views.tcl``).
- Scan-out arcs lay up to 2.8 ps late at SS, 1.6 ps of it from the bank's
  view driving the top's long wires. The top's views are now timed from
  both netlists, each bank copy with its own extraction. About 1.2 ps of
  offset on every late arc, written by the model writer, stays unexplained
  and within the 2 ps.

Each of the nine new groups was seen failing on a view edited by 5 ps, as
were a missing arc, a view arc with no flat path, a reading outside a table
and a port left out of every group. Scan shift is not compared, since no
shift-mode view is written, nor are the clock pins' own arcs.

Power over two windows
~~~~~~~~~~~~~~~~~~~~~~

The bench prints ``workload_start_ns`` and ``workload_end_ns`` around the
sustained lookups. Runs of the power and IR checks on release 1.4's
layouts, whole workload against the lookups alone (configurations copied
from the release commit with only the window keys added):

============ ================ ========= ========= ========= =============
Level        Window           Power     IR VDD    IR VSS    Run
============ ================ ========= ========= ========= =============
bank b41     whole run        70.04 mW  0.417%    0.368%    h4_bank_whole
bank b41     lookups          72.92 mW  0.419%    0.381%    h4_bank_lookups
top t33      whole run        580.3 mW  2.053%    1.577%    h4_top_whole
top t33      lookups          604.2 mW  1.921%    1.602%    h4_top_lookups
============ ================ ========= ========= ========= =============

The lookups window is the heavier in power at both levels (the top counts
each bank at the bank's own figure of the same window), so it became the
sign-off's window in both configurations. One exception stands: the top's
VDD drop is higher over the whole run (2.05% at a clock buffer of the west
corner), so a part of the workload outside the lookups loads that corner
more. The sign-off judges IR in the lookups window; the whole-run figure of
the final top is given under IR below.

Timing at 833 ps
~~~~~~~~~~~~~~~~

b41 and t33 timed at 833 ps at SS, with copies of the constraints in which
the functional period was the only change (the bank's 65% port budgets
follow the period, its 47 ps input credit stays). b41 alone gave -2.9 ps
(one endpoint, 55 under +30 ps) and flat timing -29.8 ps (100 endpoints
failing, 555 under +30 ps). Hold at FF did not move (+13.3 ps flat). The
worst path of each class, flat, over all eight bank copies
(``scripts/path_classes.py`` sorts a report's endpoints):

================================== ======== ========= ======== ============================================
Class                              833 ps   Failing   941 ps   Worst path
================================== ======== ========= ======== ============================================
SRAM read to decoder (E3 to E4)    -2.9     8         +105.1   SRAM arc 239.8 ps, decoder 488.5 ps, depth 14
Decoder to merge (E4 to E5)        +24.1    0         +132.1   ``lookup_e4`` fan-out, a 97 ps RVT buffer
Merge to return (E5 to E6)         +113.8   0         +221.8   buffers only
Request and return wires           +44.1    0         +152.1   counter snapshot into ``u_regs``
Crossbar (E0 to E1)                -16.4    1         +91.6    weak lane-select drivers
Fold and carry update              +37.0    0         +145.0   AND of the banks and window
Combiner                           +33.0    0         +141.0   priority encoder, depth 13
West input ports                   -29.8    87        +78.2    ``west_profile`` to ``beat_lane_select_e0``
East output ports                  +88.3    0         +196.3   buffers only
APB crossings                      +398.1   0         +506.1
Other (register map)               -11.3    4         n/a      check-bit encoder, three full adders
================================== ======== ========= ======== ============================================

Every class that failed is one that repair at 833 ps can reach (sizing,
Vt, buffering) or that the west registers' clock lead charges, and none
needs a new stage. We therefore kept the RTL and laid both levels out
again at 833 ps, to judge the classes on layouts built for the period
before changing any register. The first such pair, b42 and t34, closed
every class (flat +20.0 ps setup at SS, +8.7 ps hold at FF), so no RTL
change was made, and no register moved.

SLVT share of the bank
~~~~~~~~~~~~~~~~~~~~~~

The bank's share rose from 3.0% (b37) to 17.3% (b41) in the setup repair
on the global routes, the last repair before detailed routing. That repair
sizes every cell for slack once any end fails, and gives slack back as area
when none does. b41's tree stage ended at +57.8 ps, the global routes then
took about 61 ps, and 26 decoder ends started at -3.4 ps: the repair swapped
2,210 cells, 1,593 of them in the decoders. b37 started that repair at
+7.9 ps and gave Vt back. Rebuilding 1.4 with release 1.3's
``rtl/acl_bank.sv`` gave 4.9%, so the tip came from the new netlist, not
from a setting. The repair now changes only the cells of failing paths in
the bank (``setup_repair_failing_only``): from b41's tree stage that gave
0.9% and +86.7 ps by the flow's extraction, and b47 ends at 5.7%.

Bank
----

============ ======= ====== ======= ====== ======== ====== =================================
Run          Setup   Hold   IR      Slew   SLVT     Twins  Change
============ ======= ====== ======= ====== ======== ====== =================================
b42          +20.0   +12.0  0.479*  n/a    10.6%    1      the flow's constraints at 833 ps
b43          +31.1   +11.8  0.552%  n/a    3.7%     1      repair of failing paths alone
b44          +30.5   +13.0  0.459%  n/a    5.7%     7      4 free sites beside clock buffers
b45          n/a     n/a    0.537%  n/a    n/a      2      the padding on the two largest alone
b46          n/a     n/a    0.509%  n/a    n/a      5      2 free sites
b48          +25.3   +15.6  0.474%  58.2   3.3%     0      3 free sites, clock ECO target 55 ps
b47          +29.8   +15.4  0.443%  59.85  5.7%     0      4 free sites, clock ECO target 55 ps
============ ======= ====== ======= ====== ======== ====== =================================

Setup and hold in ps at 833 ps (SS, FF), IR on VDD at the grade's power in
the lookups window (* b42: over the whole run), clock slew at TT in ps.

b43 failed IR in the lookups window: 0.552% at ``clkbuf_3_2__f_clk``
(25.65, 11.34), with ten leaf buffers within 4 um of the strip's west end
among the lowest nodes. The straps there are already 2.84 um apart a rail,
so the drop lies in the rails and vias under a cluster of clock buffers,
which at 1.2 GHz draw most of the strip's current. Four free sites beside
every clock buffer spread them (0.459%); two sites, or padding on the two
largest buffers alone, did not (0.509%, 0.537%).

The padding lengthened some leaves' wires, and the routed layout's clock
ECO, aiming at 50 ps at typical on its own extraction, hung seven twin
buffers on leaf input nets at their far sinks' centre. Those registers came
up to 45 ps late (``g_pair[3]``'s E4 registers), the bank's span after its
clock pin was 60.5 ps flat, and the skew over every ``clk`` pin of a first
top 89.9 ps. With the ECO's target at 55 ps no twin is made; the sign-off's
slew at TT is 59.85 ps against 60 ps on b47, at
``g_pair[3].u_pair/data_b_e4[105]``, a leaf buffer at the column's foot
that drives three sinks 75 um up the column. That margin is listed as a
weakness.

Top
---

========== =========================== ======== ========= ============================================
Run        Bank views, settings        Setup    Hold      Outcome
========== =========================== ======== ========= ============================================
t34        b42, aim 177.4, lead 30     +25.3    +10.6     flat at 833 ps: +20.0 setup, +8.7 hold
t35        b43, aim 177.4, lead 30     +16.2    +8.9      first top for the bank's latency (b47: 182.0 ps)
t36        b47, aim 182.0, lead 30     -5.5     +3.3      ``west_profile`` to ``beat_lane_select_e0``, 11 ends
t37        lane selects apart          -5.5     +3.3      unchanged: their branch buffers still matched
t39        t37 and a tool option       n/a      n/a       worse at global route (-55.4 ps), dropped
t38        b47, aim 182.0, lead 10     +6.8     +10.5     west lead came out 11 ps behind the mean
========== =========================== ======== ========= ============================================

Setup and hold of the top's own sign-off timing at 833 ps (banks by their
views), ps.

The top's first class at 833 ps is the west input, as the design review
expected (X1). On t36 the west registers led the other registers' mean by
20.9 ps of the 30 ps asked, and the live map's read from ``west_profile``
into the lane selects missed by 5.5 ps. The lead mechanism takes delay
buffers out of branches that serve its pattern alone, and the lane-select
registers share the west branches with the key registers, so a group of
their own (t37) changed nothing. With the aim at 10 ps the mechanism took
no buffer out and hung one leaf on a later net, so the west registers came
out 11 ps behind the mean: setup +6.8 ps, and hold buffers on the west
inputs, whose earliest arrival is 0, from 1,475 to 2,721 at the top. The
keys' own setup has over 100 ps to spare. Moving the rest of the map read
behind E0 (window, order and rule range from a delayed copy) was not needed
and not made.

Hold buffers at the top by path class (``make top-hold-report`` on t38,
its own extraction at FF):

============================================== =======
Class                                          t38
============================================== =======
into the west input registers, from ports       2,056
scan shift (scan inputs)                          353
into the fold's other registers, from banks       226
other top paths                                    83
untimed ends                                        3
all                                             2,721
============================================== =======

Clock balance
-------------

The bank's clock was frozen with b47 (padding, no twins). Its latency after
its clock pin, read flat with t35 as the first top, is 182.0 ps (179.9 to
186.7 ps over the eight copies; b41 gave 177.4 ps), and its span 157.3 ps
(earliest SRAM) to 199.3 ps (latest register). Both were set in the top's
settings before t36's tree. The skew bar is the same share of the period as
the boundary budgets, 83.3 ps of 941 ps, so 73.7 ps at 833 ps; the west
lead is part of the skew over every pin.

IR drop
-------

Before the layouts, the shares were budgeted at the grade from release
1.4's runs in the heavier window: every current grows by at most 1.13 at
833 ps (the SRAMs by 5.65/5, the rest by 941/833), which gave at most
0.474% for the bank (of 0.5%), 2.32% for the top (of 2.5%) and 2.88% for
the IR sum with the strap drop (of 3%). The bank was the one to watch, and
b43 went past its bar at the west end of the strip, where the padding of
the clock buffers answered it (see Bank). The named remedies for bank
current (denser bank straps under the M6 crossings, a denser M6 and M7 grid
over the banks) were not needed and not made; the bumps are unchanged.
The estimates on the placed tree before routing (``make bank-ir``, ``make
top-ir``) read 0.376%/0.383% for b47 and 4.61%/3.63% for t38; the top's
estimate still does not rank with sign-off (design review, V3).

=================== ============ ============ =============================
Figure              833 ps       941 ps       Run
=================== ============ ============ =============================
Bank, VDD           0.443%       0.392%       whole runs of b47
Top, VDD            2.20%        1.95%        whole runs of t38
IR sum, VDD / VSS   2.84/2.80%   2.51/2.48%   ``make ir-check`` at each grade
=================== ============ ============ =============================

Over the whole workload rather than the lookups (partial runs of the power
and IR checks with the window keys left out), b47 at 833 ps draws 79.23 mW
with 0.442% on VDD, against 82.67 mW and 0.443% in the lookups; t38, with
each bank at 79.23 mW, draws 658.1 mW with 2.42% on VDD and 1.89% on VSS,
against 686.5 mW and 2.20% in the lookups (t36 gave 2.29%). The top's
whole-run VDD drop is the higher, as on release 1.4, and within 2.5% by
0.08%: a part of the workload outside the lookups loads the west corner
more, and the sign-off judges the heavier window in power, not in drop.

The strap drop between the top's M6 crossings is now counted in ``make
ir-check``: each bank M5 strap is solved as a resistor chain fed at the
crossings of each bank copy in the top's DEF, loaded with the currents that
the bank's own sign-off run drew from it (3.86 ohm/um, the kit's M5 figure
at the strap's 0.12 um). On release 1.4 it was 4.8 to 9.8 mV a bank, far
above the earlier estimate of about 0.7 mV: the SRAMs draw 91 of the 100 mA
through the few straps above their supply pins, and the last crossing sits
6 to 8.5 um short of the bank's north edge. The IR sum rose from
1.14%/1.10% to 2.50%/2.50%. The chain ignores current that leaves a strap
sideways, so it is an upper figure, not checked against a full grid solve.

SRAM read on the typical view
-----------------------------

The kit's SRAM has a typical view alone, derated by 10%. Its slow-to-typical
ratio is taken from the kit's standard cells: the mean over 25 cells of
each Vt of SS over TT delay at 20 ps and 2.88 fF, 1.417 for RVT (1.367 LVT,
1.337 SLVT, 1.373 all). With the SRAM's late derate at 1.10 x 1.417, the
read into the E4 registers of b47:

====================== ========= ========= ======================
SRAM late derate       941 ps    833 ps    Failing at 833 ps
====================== ========= ========= ======================
1.10 (signed off)      +137.8    +29.8     0
1.559 (RVT ratio)      +37.8     -70.2     956 of 1,008
1.510 (all-Vt ratio)   +48.4     -59.6     855 of 1,008
====================== ========= ========= ======================

So the grade's SRAM paths rest on the typical view. At 941 ps the class
holds with the scaled view; at 833 ps it would hold only with a ratio of
about 1.12 or less. Holding it would take the correction into E5 (the raw
word and its syndrome registered at E4, about 64 more flops a bank, the
E4 registers listed as retimed), which was not made.

Sign-off
--------

Whole runs with ``--record`` on b47 and t38, each configuration at its own
period, in the order bank before top:

===================== ================================================ ==============================
Run                   Outcome                                          Figures
===================== ================================================ ==============================
``acl_bank_1200``     SIGNOFF OPEN, 29 passed, open: goals             setup +29.8, hold +15.4 ps;
                                                                       IR 0.443%; 82.67 mW
``acl_bank``          SIGNOFF OPEN, 29 passed, open: goals             setup +89.2, hold +15.4 ps;
                                                                       IR 0.392%; 73.33 mW
``bodrog_acl_1200``   SIGNOFF OPEN, 30 passed, open: levels            setup +6.8, hold +10.5 ps;
                                                                       IR 2.20%; 686.5 mW
``bodrog_acl``        SIGNOFF OPEN, 30 passed, open: levels            setup +114.8, hold +10.5 ps;
                                                                       IR 1.95%; 608.9 mW
===================== ================================================ ==============================

The grade's whole runs took 8 minutes (bank) and 28 minutes (top). At the
grade, the project's checks (``make project-checks GRADE=1200``) gave:

- flat timing of both levels: +9.9 ps setup at SS, +10.8 ps hold at FF
  (``west_key[477]``), every placement's boundary paths positive in both
  modes and corners;
- clock latency: the top's registers less the banks' +4.0 ps at SS (+0.9 ps
  at FF), skew over every ``clk`` pin 60.1 ps against 73.7 ps; 2,721 hold
  buffers at the top and 52 a bank;
- IR sum: 2.84% on VDD over ``g_bank7.u_bank7`` (top 5.8 mV, bank 3.1 mV,
  strap 10.8 mV) and 2.80% on VSS over ``u_bank0``, against 3%; the top
  counts 661.44 mW of banks against 8 x 82.67 mW from the bank's run;
- the hand-off check at 833 ps on both levels, largest difference 1.54 ps
  (the top's scan outputs at SS);
- the shift clock check, the target check (SLVT 5.7% and 13.0%) and both
  benches at 833 ps.

The first run of those checks stopped the flat sessions on a guard, since
the bank's final files had been rewritten, with the same content, after
its whole runs; the final DEF equals b47's byte for byte, and the sessions
ran again on the same exports.
