Release 1.6 layouts: the SRAM at its slow and fast corners
==========================================================

Release 1.6 times the SRAM, whose only view is a typical one, with one
derate pair taken from the kit's standard cells (late 1.10 x 1.417, early
0.90 x 0.745 on its delay arcs, 1.10 x 1.417 on its setup checks, 1.10 on
its hold checks), in every session that times the bank. With the pair,
release 1.5's bank missed the SRAM read by 70.2 ps at 833 ps. The flow's
own repair, now that its constraints carry the pair, closes it with no RTL
change and no SRAM clock lead beyond release 1.5's 20 ps. The bank's clock
tree was changed to fix the slew of the leaves at the columns' feet. The RTL
is revision 1.4, unchanged. Bank trials b50 to b68 and top trials were made
in the working tree from ce7aa15 on; the committed flow rebuilds the
adopted bank (b68) byte for byte in ``build/acl_bank``. Slack is the
sign-off's, on the layout's own extraction, unless a row says otherwise.
Every figure that rests on the SRAM's timing is an estimate, since the
ratios are the cells' and not the SRAM's.

Derate pair
-----------

``scripts/cell_ratios.py`` reads the SS, TT and FF libraries of each Vt and
takes each cell's mean ``cell_rise`` and ``cell_fall`` at 20 ps and
2.88 fF. Over the 25 cells that the plan names (Speed grades, SRAM at its
corners), the slow ratios repeat release 1.5's (1.417 RVT, 1.368 LVT,
1.338 SLVT) and the fast ones are 0.7455 (RVT), 0.7659 (LVT) and 0.7852
(SLVT). ``BUFx8``'s load axis starts at 5.76 fF, so its point is
extrapolated. The pair is written once, in ``constraints/acl_bank_sram.sdc``,
and ``make derate-check`` holds it to the measurement; with the late delay
edited to 1.10 it fails::

    FAIL /tmp/bad/acl_bank_sram.sdc: delay_late: 1.1 written, 1.5587 expected

The bank's common constraints, the flat design session and the hand-off
flat session read the file; none sets its own 0.90 and 1.10 any more (Z3).
The hand-off constraints written from the bank carry all four lines,
``-cell_check`` included.

Baseline on release 1.5
-----------------------

b47 and t38 as released, timed with the pair. The sign-off's timing items
(``--only timing`` on b47 at each grade, each with its own folder) read the
pair as intended: ``sdc`` passes its derate item in both modes at three
corners (Z1), and the setup at SS is the SRAM read.

==================================== ============ ============
Bank b47 with the pair               833 ps       941 ps
==================================== ============ ============
Setup at SS (SRAM read into E4)      -70.2 (956)  +37.8
Hold at FF                           +14.8        +14.8
Hold at SS                           +21.3        +21.3
==================================== ============ ============

The bank's class sessions (``make bank-classes``, the sign-off's database
and extraction, one corner a session) and flat timing of b47 in t38 give the
same SRAM figures as the sign-off:

==================================== ========== ========== ==========
Class at 833 ps (ps, failing ends)   Sign-off   Class      Flat (x8)
==================================== ========== ========== ==========
SRAM read into E4, setup at SS       -70.2      -70.2 956  -70.2 7,648
E2 into the SRAM, setup at SS        n/a        +84.1      +84.1
SRAM into E4, hold at FF             n/a        +102.4     +102.4
SRAM into E4, hold at SS             n/a        +95.2      +95.2
E2 into the SRAM, hold at FF         +14.8      +14.8      +14.8
==================================== ========== ========== ==========

The other classes of release 1.5's table, flat at 833 ps at SS with the
pair: decoder to merge +75.8, merge to return +136.0, request and return
wires +110.4, crossbar +112.2, fold and carry update +104.6, combiner
+108.3, west inputs +9.9, east outputs +135.8, APB +400.3, other +72.0. Only
the SRAM read fails; the pair changes no class without an SRAM arc.

Remedies at 833 ps
------------------

Each was judged at global route on the SRAM classes, which the bank's tree
and global-route stages now print at both corners, and then signed off.

1. The flow's repair with the pair (b50). The flow's constraints now carry
   the pair, so the repair after the tree and on the global routes sees
   the read at its slow figure and works on the decoders. At global route
   the read was +20.4 ps (SLVT 9.9%); the sign-off read +12.3 ps at 833 ps,
   hold +15.5 ps at FF. This alone closes the class, and it is kept.
2. A scheduled SRAM lead (b51, aim 60 ps). Its reach was measured first:
   the taps that reach it hang on the tree's first level, and the SRAM pins
   led by 50.4 to 67.9 ps, but the registers' mean moved from 199.1 to
   211.9 ps, since the taps load the register tree near its root. At global
   route the read was +22.8 ps (b50 +20.4 ps) and the write into the SRAM
   +82.1 ps (b50 +49.3 ps). With (1) enough, the lead stays at release
   1.5's 20 ps, and the bank's latency after its pin holds.
3. The correction retimed into E5 was not needed, so the RTL and the
   interface are unchanged.

The write into the SRAM (E2 to the SRAM's inputs, setup check at 1.5587)
kept +61.0 ps on b50, and the SRAM-to-E4 hold at FF +93.3 ps.

Bank clock
----------

On b47 a leaf at column 3's foot drove three E4 registers 75 um up the
column at 59.85 ps of slew at TT. The tree builder keeps its cells out of
the column fences, which it reads as obstructions, so 134 of its 182 leaves
stood at the columns' feet and reached registers 40 to 80 um up. Their
slew is the wire's: a leaf's output edge of 11 ps became 59 ps over
2.5 kOhm and 13 fF. The trials:

====== =========================================== ======= ====== ======= ======= =========================================
Run    Change                                      Setup   Hold   Slew    Latency Outcome
====== =========================================== ======= ====== ======= ======= =========================================
b50    the pair in the flow (remedy 1)             +12.3   +15.5  58.96   188.1   slew 1.0 ps from the limit
b52    leaves moved into the fences after the tree n/a     n/a    n/a     n/a     mean +19 ps, span 67 ps (estimated)
b53    fences inclusive while the tree is built    n/a     n/a    n/a     n/a     mean 274 ps: the tree still avoids them
b54    fences removed while the tree is built      n/a     n/a    n/a     n/a     mean 275 ps, 360 ps after legalization
b55    twice the width on leaf nets over 40 um     n/a     -12.2  60.85   n/a     the routes kept the default width
b56    two open bands of rows in each fence        n/a     n/a    n/a     n/a     mean 261 ps
b57    clock ECO target 50 ps                      +12.2   -5.1   58.69   189.5   14 twins, skew 56.3 ps
b58    target 50, leaves moved to their sinks      +12.2   +10.1  58.42   187.2   the flow read the pin at 49.1 ps
b60    target 45, leaves moved, hold ECO           +15.9   +13.6  51.22   189.6   flat: register skew 84.4 ps with t38
b61    leaves moved half way                       +15.8   +16.7  67.1    189.1   worse
b63    a buffer for each 10 um band up a column    +30.0   +15.2  49.7    201.8   latency +20 ps
b65    a buffer for each 6 um band                 +33.3   +16.5  50.0    182.3   SRAM lead 1.7 to 25.8 ps flat
b67    b65, taps and heads chosen for the lead     +23.8   +14.9  48.2    187.5   subtrees under the larger bands
b68    b67, at most 24 registers a band buffer     +18.8   +16.1  38.6    182.1   adopted
====== =========================================== ======= ====== ======= ======= =========================================

Setup at SS and hold at FF at 833 ps, clock slew at TT, the bank's clock
latency at SS (the sign-off's mean from the ``clk`` port), in ps.

The flow's extraction read b58's worst pin at 49.1 ps where the sign-off
read 58.4 ps on parasitics of the same total (2,534 and 2,549 Ohm, 13.2 and
12.7 fF): the gap lies in how the wire is split, so a target under the
flow's own reading does not carry to the sign-off. Moving leaves after the
tree (b58 to b61) put a long wire ahead of each moved leaf, whose input edge
reached 190 ps, and spread the bank's registers over 52 ps; flat with t38
their skew was 84.4 ps against 73.7 ps, and the SRAM pins led by 20.6 to
33.1 ps. That change was dropped.

The adopted fix places the leaves before the tree is built. The registers
more than 30 um up a column get a ``BUFx16f`` for each band of 6 um, at the
band's centre in the fence, split by x so that none drives more than 24
registers (b67's bands of up to 81 registers got subtrees of their own,
with leaves back at the foot). The tree drives these buffers as it drives a
gate's branch and balances the time behind them. The SRAM branches'
taps and the sizes of their tap and head buffers are chosen together, each
choice judged against the registers' mean with it in place: on b65 the
taps chosen against the mean before them left two SRAMs 1.7 ps ahead, flat.

b68, adopted:

============================== ========== ==========
Figure (833 ps)                b47        b68
============================== ========== ==========
Setup at SS                    -70.2      +18.8
Hold at FF                     +14.8      +16.1
Hold at SS                     +21.3      +27.3
Clock slew at TT (registers)   59.85      38.6
Clock latency at SS            181.0      182.1
Register skew in the bank      30.7       29.0
Port register skew             6.2        13.4
SLVT                           5.7%       10.8%
Hold buffers                   52         298
============================== ========== ==========

Of b68's 298 hold buffers, 206 pad the D inputs of the E2 registers from
the bank's ports, 20 scan inputs and 13 SRAM inputs; b47's 52 were 17 scan
inputs and few on the ports. The E2 registers stand 13.4 ps from the
registers' mean at FF on b68 against 5.2 ps on b47; why that costs 206
buffers was not traced further, and it is listed.

Still open in the bank clock, listed: the band buffers' inputs are fed from
leaves at the foot, and one of them reaches 60.7 ps at TT (70.0 ps at SS at
an SRAM clock pin); the sign-off reads register clock pins at TT, where b68
has 21.4 ps of margin, and the ``electrical`` item holds every pin to the
Liberty limits.

Top
---

The top is laid out again on the new bank's views: the flow rebuilds it
from synthesis whenever the bank's views change. Its settings kept release
1.5's aim for the banks' clock pins (182.0 ps after the pin), since b68's
latency is 182.1 ps.

=================== ====== =========================================== ======== ======== ===========================================
Top                 Bank   Change                                      Setup    Hold     Outcome
=================== ====== =========================================== ======== ======== ===========================================
first top           b65    release 1.5's settings                      +18.2    +11.2    SRAM pins 1.7 to 25.8 ps ahead, flat
second top          b67    release 1.5's settings                      n/a      -5.0     bank latency 187.5 ps against the aim
third top           b68    release 1.5's settings (west aim 10 ps)     -1.3     n/a      ``west_profile`` into the lane enables
t40                 b68    west aim 5 ps                               -3.0     n/a      ``west_profile`` into the lane selects
t41                 b68    setup ECO on the routed extraction          n/a      n/a      flow -32.3 to -32.8 ps: nothing gained
t42                 b68    t41, the port budgets read again            n/a      n/a      flow -0.5 ps before, -0.2 ps after
t43                 b68    t42, west aim 0 ps                          +36.0    +12.8    VDD drop 2.77% at the west corner
t45                 b68    t43, free sites beside clock buffers        n/a      n/a      flow +5.7 ps, 2,511 hold buffers
t46                 b68    t45, hold ECO target 10 ps                  +27.3    +6.8     VDD drop 2.32%; flat register skew 79.0 ps
t47                 b68    t43, hold ECO target 10 ps                  +34.9*   n/a      VDD drop 2.71% at the west corner
=================== ====== =========================================== ======== ======== ===========================================

Setup at SS and hold at FF of the top's own sign-off timing at 833 ps
(banks by their views), ps; * the hold ECO stage's reading on the routed
extraction. The third top's whole run was stopped once its ``slack`` item
failed.

The routed stages read the constraints before their extraction, and the
port budgets count from the registers' mean clock arrival that the
constraints take when they are read; on estimated wires that put the west
inputs 28 ps later than the sign-off's reading (the flow's final report
read -32.3 ps where the sign-off read -1.3 ps on the third top). A setup
repair on that reading gained nothing (t41). The hold ECO stage and the
final stage now read the constraints again on the extraction: the stage's
reading then came within 1 ps of the sign-off's (t42: -0.5 ps against
-1.3 ps). The repair itself gained 0.3 ps on the west paths, whose cells
are all SLVT already.

t43's whole run failed IR: 2.77% of VDD drop at a clock leaf of the west
corner (38.5, 115.8), among 173 hold buffers and 12 clock buffers within
8 um, against 2.5%. The hold ECO had put 361 buffers on the west inputs at
its 15 ps target. Four free sites beside each clock buffer, as in the bank,
and a 10 ps target (131 buffers at the ECO) took the drop to 2.32% at the
same corner (t46, the sign-off's power and IR items); t46 keeps 2,415 hold
buffers, and its setup on the stage's reading is +5.7 ps (the sign-off's
+27.3 ps). The 10 ps target alone, without the free sites (t47), added only
46 buffers at the ECO and still drew 2.71%, at a clock buffer of the same
corner: the clock buffers' cluster, not the ECO's padding, sets the drop.

The free sites cost the clock tree its balance. Flat, t46's skew over every
register clock pin is 79.0 ps at SS, against the grade's bar of 73.7 ps
(t43: 56.2 ps); the mission's bar, 83.3 ps, holds. t46 is the top of this
landing, with that check failed and listed; a top that keeps both the
drop and the skew (free sites on the west corner's clock buffers alone, or
fewer of them) is the next work.

With the west registers aimed at the other registers' mean, t43's setup on
the stage's reading is +34.9 ps, and the sign-off's +36.0 ps. The tree
stage's own reading of the west lead barely moved between the aims (-1.4 ps
at 5 ps, -2.1 ps at 0 ps, against the mean on estimated wires); flat, the
west registers of t43 lead the others by 9.0 ps, against 15.9 ps on the
first top. Most of the gain therefore comes with the layout that follows
the tree, and the west input class keeps a spread of several ps from one
layout to the next. t43 keeps 2,742 hold buffers (t38: 2,721).

Flat timing and clock balance
-----------------------------

Flat timing of b68 in t46 at 833 ps (``make flat-timing GRADE=1200``):
setup +30.0 ps at SS, the SRAM read into E4, equal to the bank's class
session on b68's sign-off run; hold +6.8 ps at FF; every placement
positive. ``make clock-latency GRADE=1200`` on t43 and on t46:

============================================ ============== ============== ==============
Figure (func, SS, no derates)                t38 and b47    t43 and b68    t46 and b68
============================================ ============== ============== ==============
Skew over every register clock pin           56.5           56.2           79.0 (fails)
Top registers less bank registers (means)    +4.0           -5.7           -5.4
Bank registers after the bank's pin (means)  180.7 to 188.2 180.2 to 180.9 180.2 to 180.9
SRAM pins ahead of their bank's registers    16.3 to 24.8   19.3 to 24.5   19.3 to 24.5
SRAM pins ahead of their own E4 registers    n/a            9.6 to 31.2    9.6 to 31.2
============================================ ============== ============== ==============

Sign-off
--------

Whole runs with ``--record`` on b68 and t46, each configuration at its own
period:

===================== =================================================== ================================
Run                   Outcome                                             Figures
===================== =================================================== ================================
``acl_bank_1200``     SIGNOFF OPEN, 29 passed, open: goals                setup +18.8, hold +16.1 ps;
                                                                          IR 0.295%; 81.51 mW
``acl_bank``          SIGNOFF OPEN, 29 passed, open: goals                setup +56.6, hold +16.1 ps;
                                                                          IR 0.268%; 72.30 mW
``bodrog_acl_1200``   SIGNOFF OPEN, 30 passed, open: levels               setup +27.3, hold +6.8 ps;
                                                                          IR 2.32%; 676.2 mW
``bodrog_acl``        SIGNOFF OPEN, 30 passed, open: levels               setup +135.3, hold +6.8 ps;
                                                                          IR 2.06%; 599.8 mW
===================== =================================================== ================================

The first ``acl_bank_1200`` run failed ``rebuilt``: the grade's hand-off
abstract had not been built again for the new bank, which ``make
signoff-bank-1200`` does ahead of its run; run again after ``make
handoff-bank GRADE=1200``, it ended as above. The first ``bodrog_acl_1200``
run on t46 passed every item but ``faults``, which stopped when the disk
filled while the check copied the project (``No space left on device``),
and ``levels``; old trial folders were removed and the run repeated,
with the figures of the first (``runs/signoff.csv`` unchanged).

Project checks
~~~~~~~~~~~~~~

``make project-checks GRADE=1200`` on b68 and t46: ``tb``, ``tb-bank``,
``target-check``, ``ir-check`` (2.66% VDD, 2.74% VSS with the strap drop),
``shift-clock-check`` and ``handoff-check`` (largest difference 1.65 ps)
pass; ``flat-timing`` and ``clock-latency`` stopped on their date guard,
since the bank's final DEF was written again (byte for byte the same) after
its sign-off run, and run again against the folder of the judged layout
(``BANK_FINAL_DIR=build/b68/final``) ``flat-timing`` passes and
``clock-latency`` fails on the skew bar, 79.0 ps against 73.7 ps.

``make project-checks`` (941 ps), with the judged layout's folder named for
the same reason: 13 of 18 passed in that call. ``ir-check``,
``spare-check`` and ``target-check`` failed there because that folder holds
no abstract, and pass against the default folder (IR sum 2.36% VDD, 2.43%
VSS; spares 1.77% and 2.32%, reach 21.0 and 36.4 um). ``eco-patch-check``
and ``eco-timing`` failed because the committed trial patches were written
from release 1.5's layouts; written again by their generator from b68 and
t46, both pass. Flat timing at 941 ps: +138.0 ps setup, +6.8 ps hold;
``grade-equivalence`` and ``fold-equivalence`` EQUIVALENT; the clock skew,
79.0 ps, is within the mission's 83.3 ps.

Not done in this record: the clean build from a fresh clone of the release
commit, ``make handoff`` there, the release runs of both levels at both
grades, and ``make release-1.5``.

CI
~~

.ci/run on a clean clone of 13ea696 with an empty home folder: 11 of 11
checks passed in 584 s, the new derate-check among them.

After the checks were restored, .ci/run on a clean clone of 086e2d6 with an
empty home folder: 11 of 11 passed in 702 s, the floorplan check (in
``bank-check``) with the pin side taken from the orientation among them.

With ``make scan-out-rtl`` added, .ci/run on a clean clone of 731d94d
passed 12 of 12 in 1314 s, with the two levels' function checks one after
the other (637 and 671 s on this machine, whose bench runs took 112 and
89 s in all by the sign-off's figure). With the top's function checks in
a group of their own, on a clean clone of 036bee6 with an empty home
folder: 12 of 12 passed in 806 s.

Checks restored on t46
----------------------

Three checks held less than they said: the west input registers were
outside sign-off's port-register clock limit, the floorplan check read the
wrong edge of the four R180 SRAMs, and the 833 ps skew miss had no pending
row. The layouts stay b68 and t46.

West input registers
~~~~~~~~~~~~~~~~~~~~

The ``[[timing.offset]]`` entry for ``u_ingress.*`` dated from release 1.1's
30 ps lead. The top's flow has since aimed those registers at the other
registers' mean, so the entry was removed. A ``--only timing`` run of t46 at
833 ps with its own folder, then both whole runs, pass ``clocks`` with every
port register inside the limit::

  port_skew/func/SS/clk 0.030647 ns (at most 0.04165), u_ingress.beat_lane_select_e0[58]$_DFF_P_/CLK at 0.4076, mean 0.4382; 0 of 622 port registers over
  port_skew/func/FF/clk 0.023666 ns (at most 0.04165), ...

At 941 ps the same 30.6 ps stands against 47.05 ps. Setup, hold and every
other timing figure are unchanged (+27.3 and +135.3 ps setup, +6.8 ps hold).

The aim of the west registers is not held after routing. The flow's own
clock report, and the same reading on each stage with the clock cells
unchanged from the global route to the hold ECO:

=========================== ====================== ===========================
Stage of t46                Parasitics             West registers' lead over
                                                   the other top registers
=========================== ====================== ===========================
8_cts                       estimated, placement   2.3 ps
9_groute                    estimated, placement   2.1 ps
10_hold, 10_eco             extraction             30.9 ps, 30.8 ps
11_final                    extraction             31.0 ps
=========================== ====================== ===========================

The west branch is therefore about 29 ps faster extracted than estimated.
The port registers (608 west inputs, 14 east outputs, found from the timing
graph) lie within 8.2 ps of their own mean at SS and 7.0 ps at FF, which
meets the plan's 30 ps, and their mean lies 25.0 ps ahead of the top's at
SS. ``make clock-latency`` now checks the plan's rule and prints that
offset; with the bar set to 5 ps it fails at both corners. The top's mean
against the banks' is taken over every top register: -8.2 ps at SS (the
table above read -5.4 ps without the west registers).

The other exceptions of both levels were read against the RTL and the
layouts and kept: the bank's unread ``test_mode``, the top's unread
``apb_paddr[1:0]`` and ``apb_penable``, the scan ports' false paths in
``func``, the bounds of the resets and of the ``clk``/``pclk`` crossings,
the ICG test enables held at 0 in ``shift``, and the table operation
multicycle, which the assertion ``issue_fields_settled`` in ``acl_regs``
checks in every bench run.

SRAM pin-edge keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` took only MY as pins east, so for the R180
SRAMs 0, 2, 4 and 6 it searched their west edge. One procedure now gives
the pin side for the orientation and the keep-out items. On a copy of b68's
placed database with an 8-site row 0.054 um east of SRAM 0 (R180), inside
its 1 um halo::

  old script  keep-outs      pass 0 rows inside a halo of 1.0 um (pin edge) and 2.0 um (south)
  new script  keep-outs      FAIL 1 rows inside a halo of 1.0 um (pin edge) and 2.0 um (south)

On b68 itself both pass. The floorplan check reads the utilization as
25.5% on b68 (24.7% was b47's), and the pending rows now give it.

Runs on dee76a6
~~~~~~~~~~~~~~~

The build folder was empty at the start of this work. The committed flow
rebuilt b68 and t46 byte for byte (final DEF files 52d9c23a... and
497f7bc4...), and the hand-off views equal the committed ones at both
grades. Whole runs, each at its own period:

===================== =================================== ===============================
Run                   Outcome                             Figures
===================== =================================== ===============================
``acl_bank_1200``     SIGNOFF OPEN, 30 passed, goals      as b68's above
``acl_bank``          SIGNOFF OPEN, 30 passed, goals      as b68's above
``bodrog_acl``        SIGNOFF OPEN, 30 passed, levels     setup +135.3, hold +6.8 ps;
                      (``--record``)                      port skew 30.6 of 47.05 ps
``bodrog_acl_1200``   SIGNOFF OPEN, 30 passed, levels     setup +27.3, hold +6.8 ps;
                      (``--record``)                      port skew 30.6 of 41.65 ps
===================== =================================== ===============================

The recorded figures equal those of the earlier runs, so ``runs/signoff.csv``
did not change. ``make project-checks`` passed 18 of 18 (flat timing
+138.0 ps setup, +6.8 ps hold; clock latency with no listed miss at
941 ps) and ``make project-checks GRADE=1200`` 8 of 8 (flat timing
+30.0 and +6.8 ps; the skew miss reported open under its row; hand-off
check largest difference 1.65 ps as before).

Skew row
~~~~~~~~

``bodrog_acl_1200-clock-skew`` carries the 79.0 ps miss. ``make
clock-latency`` reports a listed miss open and fails a row whose limit is
met, which it did on a copy of the list with a row for the 941 ps bar; with
no list it fails on the miss.

Interface figures
~~~~~~~~~~~~~~~~~

The specification's new edges (table operations, APB completion, counter
windows, the core and APB resets) were derived from the RTL and compared
with a probe simulation of the RTL outside the project: clk at 941 and
833 ps against pclk at 5 ns over every 1 ps of phase, with resets swept
across table operations and accesses. Every figure agreed. The probe's
synchronizers settle at once, so the outcomes one edge later (an access
completing at P+5, a count in the window's uncertain cycle) rest on the
RTL alone.

Mutants
~~~~~~~

The top's whole run at 941 ps passes ``mutants`` with one survivor::

  survivor 18 (all): rtl/acl_ecc_dec.sv:35: u_bank3.g_pair[0].u_pair.u_dec_b.syndrome[4] stuck at 0 in '|syndrome'

``ded`` is the OR of the syndrome gated by the word's even parity. With bit 4
left out of the OR, only syndrome 0x10 reads differently, and its odd
weight gives the word odd parity, so ``ded`` is 0 either way. No test can
catch it. The sign-off's proof did not decide it within its minute in that
run. In the 833 ps run the same mutant was drawn and proved equivalent
(``mutants.csv``: ``18,all,equivalent``), and no survivor was left.

Scan outputs in the RTL
-----------------------

The specification (Test ports) gives ``scan_out`` as 0 in the RTL, where
the chains are not stitched. With the bank's ``assign scan_out = '0;``
removed, the top's 32 bank chain outputs are undriven. No bench reads
``scan_out``, and the two-state simulator that runs the benches, the
sign-off's bench and gate runs and every CI check reads an undriven output
as 0, so CI passed on that RTL. The testbench is a locked file, so the
test stands on its own.

``make scan-out-rtl`` simulates the top's RTL in four states
(``tests/scan/scan_out_rtl_tb.sv``): idle functional inputs, both resets
held for 40 ``clk`` cycles and released, 200 cycles in ``func``, 200 in
shift (``scan_en`` and ``test_mode`` high), capture and back to ``func``,
with ``scan_in`` changing every cycle. ``scan_out`` must read 0, compared
in four states, at every ``clk`` and ``pclk`` edge (664 edges). It takes
under a second, and CI runs it.

On ``rtl/`` it passes (``scan_out read 0 at all 664 edges``). On the RTL
with the line removed (``tests/faults/bank_scan_out_undriven.patch``)::

  FAIL scan_out reads 000000000000xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx at 0.942 ns (scan_en 0, test_mode 0), where it is 0 in the RTL
  BENCH FAIL: 664 of 664 edges with scan_out not 0

A copy of the testbench outside the project, with a four-state comparison
of ``scan_out`` against 0 added, failed its three four-state runs on that
RTL and passed its two-state ``smoke`` and ``resets`` runs, where the
undriven outputs read 0. The patch stands as a
``[[fault]]`` of the top's configuration at both grades;
``signoff run ... --only faults`` on c1d47bb, each in its own folder:

================= ============================================ ======
Configuration     faults                                       Time
================= ============================================ ======
bodrog_acl        PASS, 4 of 4 (the new item: exited with 2    145 s
                  and printed 'where it is 0 in the RTL')
bodrog_acl_1200   PASS, 4 of 4, the same                       132 s
================= ============================================ ======

The whole runs recorded above were made before the item was added and
were not run again: the RTL, the layouts and the sign-off's bench runs are
unchanged, and so are the top's mutant draw and coverage.
