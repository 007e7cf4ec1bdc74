Release 1.4 layouts
===================

Release 1.4 builds both levels again from synthesis with revision 1.3
written into the RTL, on release 1.3's outlines, pin positions, tap and grid
plans and bump plan. The bank is b41 and the top t33. Every figure below
comes from the run named beside it; runs b38 to b41 and t30 to t33 were made
in the working tree between 9505f36 and 24fd575, and the flow rebuilds b41
and t33 byte for byte at the release commit.

Bank
----

b38 was the first build of the 1.4 netlist (8,401 cells, 1,437 registers)
with release 1.3's scripts. It stopped at the tree stage, since the spare
groups' cover left a row point 24.4 um from its nearest group against the
23.5 um that the reach of 25 um allows before legalization. The greedy cover
depends on its radius and candidate grid, so the bank now tries candidate
grids of 4 and 2 um and sixteen radii, and keeps the closest cover (22.8 um
on b41, 21.1 um on b37's placement).

Hold buffers
~~~~~~~~~~~~

Routed, b38 held 680 hold buffers, where b37 held 534. We traced each of
them to the pin it pads (b38 through its chain of buffers in the netlist,
b41 by the first pin after each buffer in the final DEF):

=============================================== ======= =======
Padded pins                                     b38     b41
=============================================== ======= =======
E2 input registers, from the bank's ports        573      88
SRAM address pins, behind the E2 row mux          40      26
Scan inputs (hops between neighbouring flops)     24      11
Other gates and output ports                      43       4
Total                                             680     129
=============================================== ======= =======

The cause of the first class lay in the constraints. Every bank input had
an earliest arrival of 0 against the mean clock arrival of the bank's
registers, so most of the 210 input bits needed a chain of two or three
buffers before its E2 register. The inputs are launched by top registers on the same
balanced tree and cross at least a buffer and the channel, so the bank's
constraints now credit each functional input (``rst_n``, ``req_*``,
``mnt_*``, ``cnt_take``) with 47 ps, 5% of the period, in both modes, and
the bank's port budget says so. The test ports come from the top's own
ports and get no credit (design review V2). A first try, b39, credited the
inputs in ``func`` alone and missed hold in ``shift`` on 206 of them by up
to 21.3 ps, since the scan flops still time their D pins there. The flat
timing of the two levels holds the credit to the top that drives it (see
Sign-off below). The SRAM address class is the macro's own hold time
against its clock, and the scan hops are the chains' own; neither is in the
constraints or the tree. The 88 single buffers that b41 keeps before E2
registers (66 of ``mnt_wdata``, 19 of ``req_key``, 3 of ``mnt_row``) pad
registers whose clock comes later than the credit; we did not trace their
leaves.

Pins and footprint
~~~~~~~~~~~~~~~~~~

b39 let the pin placer choose, and its pins moved from release 1.3's. Both
levels now place their signal pins from plans written from release 1.3's
final DEF files (scripts/pin_plan.py, flow/acl_bank/pin_plan.txt and
flow/top/pin_plan.txt), and the floorplan stops on a port that its plan
lacks. From b40 on, the bank's pin table and the top's pin table and
abstract equal the committed ones of release 1.3, and the bank's abstract
keeps its 385 pins and its size, 181.764 x 98.010 um.

IR before routing
~~~~~~~~~~~~~~~~~

``make bank-ir`` and ``make top-ir`` estimate the static drop on the placed
tree, before routing, from the timer's power at an input activity of 0.25.
The estimate does not rank placements as sign-off does (design review V3):

============= ==================== ===================
Layout        Estimate, VDD / VSS  Sign-off IR
============= ==================== ===================
b37           0.340% / 0.330%      0.469% (b37e)
b39           0.313% / 0.286%      0.408%
b41           0.361% / 0.431%      0.417% / 0.368%
t29           4.97% / 4.23%        2.33% / 1.77% (t29e)
t33           4.41% / 3.14%        see Sign-off
============= ==================== ===================

So no remedy was chosen from it. Sign-off read b41 within its 0.5% before
any remedy was needed, and the remedies inside the footprint (cell density
and the clock leaves at the worst drop points, both at clock leaf buffers on
b41) were not applied.

Top
---

Clock balance
~~~~~~~~~~~~~

t30 was the first top with b41's views and the tree aimed with b37's 193 ps
for the bank's latency after its clock pin. ``make clock-latency`` on it
read the new bank's registers 175.8 to 178.7 ps after their pins (flat, SS,
177.4 ps over the eight), its earliest SRAM pin 156.1 ps and its latest
register 186.7 ps after the pin, so the banks ran early: the top's
registers less the banks' was +13.7 ps and the skew 84.2 ps, both over their
limits. The figures of flow/top/settings.tcl were set from that reading.
Its first try stopped at the tree stage, where one bank's buffer had been
hung on another bank's own net; branch nets that reach a block's pin now
take no other load.

=========== ============================= ========= ======== ============= ==========
Run         Bank pins                     Top less  Skew     West lead     Top hold
                                          banks, SS (ps)     (ps)          buffers
=========== ============================= ========= ======== ============= ==========
t30         aimed with 193 ps, hung       +13.7     84.2     34.4          1,483
t31         aimed with 177.4 ps, hung     -7.8      102.0    lost (-16.5)  2,565
t32         hung off the west branch      n/a       n/a      n/a           n/a
t33         sized, delay buffers only     +1.1      81.4     33.6          1,468
=========== ============================= ========= ======== ============= ==========

In t31 one bank's buffer was hung on the branch that clocks the west input
registers, which took their lead back and left that bank 20 ps late once
routed; t32 kept the buffers off that branch, and bank 3's buffer, hung on
another, came out 37 ps late at the tree stage and moved the other
registers' mean by 8 ps, so t32 stopped there. In t33 each bank pin keeps
its branch: its own buffer is sized, and up to three delay buffers go
beside it. The pins end 12.4 ps apart (flat, SS), banks 6 and 7 8.4 and
9.0 ps early at the tree stage, since a further delay buffer overshot. Read
again on t33, the banks' registers lie 175.8 to 179.3 ps after their pins,
177.4 ps over the eight, as set. At FF the top less the banks is -7.4 ps.

Hold buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

t33 holds 1,468 hold buffers against t29's 1,761 (``make
top-hold-report``): 1,144 pad the west inputs into the west input
registers, 274 the scan inputs, and 50 other paths. The specification gives
the west inputs and every input in ``shift`` an earliest arrival of 0 at the
mean clock arrival, so their padding follows from the limits; the tree's
remedy is the west registers' lead of 30 ps, which t33 keeps (33.6 ps flat).

Scan chains and spare cells
---------------------------

Every register is on a chain. The bank's 1,437 registers are on its four
chains (359, 359, 359 and 360 flops), with the register that release 1.3
added as a spare flop now among them. The top has 6,229 registers: 6,141 on
its eleven ``clk`` chains, 82 on the ``pclk`` chain and the 6 flops of the
three reset synchronizers, which stay off the chains by name, as before.
The top's ``err_seen`` register is on a chain. The chains' order is new, so
test patterns must be written again for 1.4.

``make spare-check`` passes at both levels with every group full: the bank
16 groups, 192 gates, 1.93% of its placed cells, every row point within
22.83 um of a spare; the top 60 groups, 720 gates, 2.35%, within 36.36 um.

The fold
--------

Revision 1.3 as shipped is kept in reference/release_1_3 (the frozen RTL,
model and bench of commit 587dc0e with the release's patches applied), held
to its sums by ``make reference-check``. ``make fold-equivalence`` runs four
proofs, each with scan held off, and each ended with exit 0 on b41 and t33:

========================================= =========================== ========
Netlist                                   Against                     Verdict
========================================= =========================== ========
bank, synthesized                         reference RTL               equal
top, synthesized (banks compared at pins) reference RTL               equal
bank, final (b41)                         shipped b37e netlist        equal
top, final (t33, banks at pins)           shipped t29e netlist        equal
========================================= =========================== ========

The reference's RTL equals rtl/ byte for byte, so the first two repeat the
flow's own check of each synthesized netlist (design review V6); the last
two carry the fold. The shipped netlists come from release 1.3 built again
from its own commit (``make release-1.3``: a clone at 587dc0e, its
``make release-layouts``), whose final DEF files and netlists equal release
1.3's sums and whose patched sources equal the reference. That build took
301 s. The final-bank proof was seen failing once, with one AND2 of a copy
of b41's netlist turned into an OR2 (NOT-EQUIVALENT, exit 1). Both the 1.3
reference bench and the new bench pass on rtl/ (runs/bench_1_4.rst).

Sign-off of the bank
--------------------

The whole run of b41 (``signoff run signoff/acl_bank.toml --record`` at
fe73d8f's sources, 449 s) ended SIGNOFF OPEN on its die-area goal alone,
with 29 checks passed, the five planted faults of the bank bench caught
(``faults``) and the figures recorded in runs/signoff.csv.

=============================== ============ ============
Figure                          b37e (1.3)   b41 (1.4)
=============================== ============ ============
Setup at SS, func               +43.0 ps     +91.4 ps
Setup at SS, shift              +3.141 ns    +3.152 ns
Hold at FF, both modes          +12.0 ps     +15.0 ps
Static IR drop                  0.469%       0.417%
Power at the workload           70.23 mW     70.04 mW
Clock-pin slew at TT            58.0 ps      52.1 ps
Clock skew, bank's registers    46.3 ps      21.4 ps
Clock latency, registers' mean  185.0 ps     177.5 ps
Standard cell area              1,639.3 um2  1,550.2 um2
Placed cells                    10,858       10,153
Hold buffers                    534          129
Registers on scan chains        1,436 of     1,437 of
                                1,437        1,437
=============================== ============ ============

Sign-off of the top
-------------------

The whole run of t33 (``signoff run signoff/bodrog_acl.toml --record`` at
2c30c1a's sources, after b41's run, 1,753 s on 11 cores) ended SIGNOFF OPEN
on ``levels`` alone, which stays open while the bank's run is open on its
die-area goal. The other 30 checks passed, with the three planted faults of
the APB reset runs caught.

=============================== ============ ============
Figure                          t29e (1.3)   t33 (1.4)
=============================== ============ ============
Setup at SS, func               +53.7 ps     +72.1 ps
Setup at SS, shift              +6.30 ns     +6.33 ns
Hold at FF, func                +8.8 ps      +13.3 ps
Hold at FF, shift               +8.8 ps      +10.2 ps
Static IR drop, VDD and VSS     2.33% and    2.05% and
                                1.77%        1.58%
Power at the workload           582.8 mW     580.3 mW
Clock-pin slew at TT            45.5 ps      44.4 ps
Standard cell area              4,794.5 um2  4,674.3 um2
Placed cells                    31,920       31,472
Cells over both levels          83,623       83,461
=============================== ============ ============

Project checks
--------------

``make project-checks`` on b41 and t33 passed 15 of 16. The failing one is
``make handoff-check``: five of the top's early clock-to-output arcs at SS
(``east_ctx[2]`` fall and rise, ``east_rule[2]`` fall and rise,
``east_rule[6]`` rise) are 2.15 to 2.47 ps earlier in the slow view than in
flat timing, over the check's 2 ps; the typical and fast views agree within
1.66 and 1.29 ps, and every west arc within 1.25 ps. The check passed on
release 1.3's views, and an earlier routed design differed by 0.8 ps at
most. We did not find the cause. The view's figures are the
earlier ones, so a chip that times hold with them sees these outputs change
earlier than they do; the check is kept as it is, and the miss is listed.

============================ =================================================
Check                        Result on b41 and t33
============================ =================================================
Flat timing, both levels     setup +78.2 ps at SS, hold +13.3 ps at FF, shift
                             hold +13.3 ps; worst boundary +152.1 ps setup
                             (g_bank7 return) and +16.5 ps hold (g_bank6
                             return, FF); the banks' requests keep +23.3 ps of
                             hold at FF with the 47 ps credit
Clock latency                top less banks +1.1 ps (SS), skew 81.4 ps
Shift clocks                 no register clock pin without a rising edge
SLVT share                   bank 17.3%, top 6.0% (limit 35%)
IR sum, bank and top         worst 1.14% VDD, 1.10% VSS (limit 3%)
Scan shift                   every chain of both final netlists
Spare cells                  both levels, groups full
Fold proofs, ECO trial       all four proofs; patches, stage and timing pass
============================ =================================================

The bank's SLVT share rose from 3.0% (b37) to 17.3% (1,758 cells, 1,675 of
them in the four pair columns' decoders and E4 registers). The netlist left
synthesis with 594 SLVT cells (758 on b37); the repair before routing then
took the decoders on the SRAM read paths to SLVT where on b37 it gave most of
them back. Setup at SS rose from +43.0 to +91.4 ps and leakage from 1.039 to
1.056 mW. We did not trace why the repair chose differently.
