Bodrog-ACL implementation plan
==============================

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle, looks each 64-bit
lane up in a table bank of eight SRAMs, folds the bank results into a
per-context carry entry, and sends the winning rule east after the last pass
of a packet. The chip has four such engines, one per forwarding pipeline.
The block is built in ASAP7 at 1.0625 GHz (941 ps) as eight hardened bank
partitions around a central top region, with 64 SRAM macros. The planned
size is about 85,000 cells after synthesis (a bank about 8,600 cells plus
its eight SRAMs, the top about 16,400) and about 127,000 placed, with the
clock trees, repair buffers and scan. The first estimate of 169,000 cells
was corrected after the first synthesis (see `Bank count`_).

The behaviour at the ports is specified in the interface document
(doc/interface.rst). This document gives the structure, the pipeline, the
floorplan, clocks, power and test.

Levels
------

=============== =================== ============================ ==========
Level           Module              Sign-off name                Copies
=============== =================== ============================ ==========
top             ``bodrog_acl``      ``bodrog_acl``               1
bank partition  ``acl_bank``        ``acl_bank``                 8, ``u_bank0`` to ``u_bank7``
SRAM            ``fakeram_256x128`` behind ``acl_sram``          8 a bank
=============== =================== ============================ ==========

``NUM_BANKS`` is the top's sizing parameter (6 to 8). The bank count is
chosen after the first synthesis as the one whose total cell count comes
nearest 169,000 (see `Bank count`_). A pass covers ``NUM_BANKS`` x 64 key
bits: 512 bits with 8 banks, 448 with 7 and 384 with 6. Keys of up to two
passes are supported, so 1024 bits with 8 banks.

Units
-----

All RTL is in ``rtl/``, one module a file, with the package ``acl_pkg``.

====================== =====================================================
Unit                   Function
====================== =====================================================
``acl_ingress``        West input register and the live map read for the beat
``acl_xbar``           Per-bank 8:1 lane mux into the request register
``acl_bank``           Partition: eight ``acl_sram``, eight ``acl_ecc_dec``,
                       vector AND, error counters, maintenance port
``acl_fold``           Return registers, AND of the returns, rule range and
                       window, carry register file
``acl_combiner``       Priority encoder, result and east registers
``acl_regs``           Register map, staged and live maps, maintenance
                       engine with ``acl_ecc_enc``, counter reads
``acl_apb_bridge``     APB slave in ``pclk`` and the ``clk``-side endpoint
``acl_sync``           Two-flop synchronizer
``acl_reset_sync``     Reset synchronizer (asynchronous assert, synchronous
                       release, test-mode bypass)
``acl_clock_gate``     Integrated clock gate cell
====================== =====================================================

Pipeline
--------

Edges count from E0, the edge that captures a beat at the west port. Every
bank has the same latency, so the fold matches returns by cycle and needs no
tags.

===== ========================================================= ============
Edge  Stage                                                     Where
===== ========================================================= ============
E0    West input register, with the live map read for the beat  top, west
E1    Crossbar: 8:1 lane mux per bank into its request register top, centre
E2    Bank input register                                       bank
E3    SRAM read of the eight key bytes                          bank SRAMs
E4    Syndrome and correction, eight corrected vectors          bank
E5    AND of the eight vectors, error flags, output register    bank
E6    Return register for each bank                             top, centre
E7    AND of the enabled banks, rule range, window              top, centre
E8    Fold: carry entry read, AND and write                     top, centre
E9    Combiner: priority encoder                                top, centre
E10   East output register                                      top, east
===== ========================================================= ============

The bank vector reaches the carry register file at E8, against a limit of
9 cycles, and the result leaves at E10, against 11. The spare cycle on each
side is a reserve for a stage that placement may need. Any stage added must
keep both limits and the equal count for every bank.

The carry loop holds only the 16:1 read mux, the AND and the write. The AND
of the returns, the rule range and the window are done a stage earlier, in
E7. Each carry entry's 120 vector bits have their own clock gate, enabled by
the write decode, so there is no enable mux in the loop. The entry's open and
err bits are ungated flops with a synchronous reset, because a gated entry
sees no clock edge during reset. A beat in the next cycle to the same context
reads the entry just written, with no bypass.

The rule range (``rule_lo`` to ``rule_hi``) keeps profiles that share a bank
from matching each other's rules. The profile's fields travel with the beat
from E0, so a commit never changes a beat in flight.

Clocks and resets
-----------------

=========== =========== ================================================
Clock       Period      Domain
=========== =========== ================================================
``clk``     941 ps      Classifier, both levels, and the APB endpoint
``pclk``    5 ns        APB slave, asynchronous to ``clk``
=========== =========== ================================================

Both clocks are 10 ns in the ``shift`` mode. Uncertainty is 28 ps for setup
and 8 ps for hold. Setup is checked at SS (0.63 V, 100 C) and hold at FF,
both with 5% on-chip variation.

Speed grades
~~~~~~~~~~~~

From release 1.5 the layouts are closed at 833 ps (1.2 GHz), and each is
signed off twice: at 833 ps against the grade's limits and at 941 ps
against the mission's. The flow's constraints are at 833 ps. Each
configuration (``acl_bank``, ``bodrog_acl`` at 941 ps; ``acl_bank_1200``,
``bodrog_acl_1200`` at 833 ps) reads functional and view constraints of its
own period and a design file of its own, whose bench runs at that period.
Shift, APB, the uncertainty, the derates and every port budget given in ps
(380 ps at the west inputs, 470 ps at the east outputs, the bank inputs'
47 ps of earliest arrival) are the same at both; the bank's 65% and 35%
split of each boundary follows the period.

=================================== =========== ===========
Figure                              941 ps      833 ps
=================================== =========== ===========
Bank input budget (65%)             611.65 ps   541.45 ps
Bank output budget (35% inside)     329.35 ps   291.55 ps
Skew over every ``clk`` pin         83.3 ps     73.7 ps
Each SRAM                           5 mW        5.65 mW
=================================== =========== ===========

The skew bar is the same share of the period as the boundary budgets
(8.85%), so it tightens with the period; the west registers' lead is part
of the skew it judges. Power, and with it IR drop, is taken over the
sustained lookups, which draw more than the whole workload run.

SRAM at its corners
~~~~~~~~~~~~~~~~~~~

From release 1.6 the SRAM, whose only view is a typical one, is timed with
one derate pair taken from the kit's standard cells, in one constraints
file (``constraints/acl_bank_sram.sdc``) that every session timing the bank
reads: the flow, whose repair sessions load the slow and fast corners at
once, every mode and grade of the bank's sign-off, the views, flat timing
and the hand-off. A cell's ratio is its delay at SS (or FF) over TT, the
mean of all its ``cell_rise`` and ``cell_fall`` tables at 20 ps and
2.88 fF; a Vt's figure is the mean over the same 25 cells (``INVx1 INVx2
INVx4 BUFx2 BUFx4 BUFx8 NAND2xp5 NAND2x1 NOR2xp33 NOR2x1 AND2x2 OR2x2
XOR2xp5 XNOR2xp5 NAND3xp33 NOR3xp33 AND3x1 OR3x1 AOI21xp5 OAI21xp5
AOI22xp5 OAI22xp5 AO21x1 OA21x2 MAJIxp5``; ``BUFx8``'s load axis starts at
5.76 fF, so its point is extrapolated). ``scripts/cell_ratios.py``
measures them and ``make derate-check`` holds the file to them.

====== ======== ========
Vt     SS/TT    FF/TT
====== ======== ========
RVT    1.4172   0.7455
LVT    1.3682   0.7659
SLVT   1.3377   0.7852
====== ======== ========

================================ ==================== ========
Arcs of the SRAM                 Derate               Value
================================ ==================== ========
Delay, late                      1.10 x 1.417 (RVT)   1.5587
Delay, early                     0.90 x 0.745 (RVT)   0.6705
Setup check (late)               1.10 x 1.417         1.5587
Hold check (early)               1.10                 1.10
================================ ==================== ========

The pair only adds pessimism at each corner, so the sign-off's rule of at
least 10% each way on a typical-only instance holds at every corner, and no
session needs a corner variable: setup at slow and hold at fast see the
SRAM as the kit's cells would be there, setup at fast and hold at slow see
it with more pessimism than that. The ratios are the cells' and not the
SRAM's, so every figure that rests on them is an estimate.

``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each passes
through an ``acl_reset_sync`` (asynchronous assert, synchronous release) in
every clock domain it clears, followed by an ``acl_sync`` of two plain
flops, so that both edges of the reset that reaches ordinary flops are
synchronous. Every other flop uses a synchronous reset or none, because ASAP7
has no scan flop with an asynchronous reset.

The core reset then passes two pipeline stages. Stage S1, at the top
centre, drives each bank's ``rst_n`` and the top's stage S2. Each bank
registers its ``rst_n`` once. So every core flop of both levels leaves reset
on the same edge, R+6, where R is the first edge that samples ``rst_n``
high, and the west port accepts no beat while a stage behind it is still in
reset.

Minimum reset lengths follow from what each reset must clear:

* ``rst_n``: one active edge at every core flop clears the pipeline, since
  every flop is reset at the same edge. The synchronizer stretches a short
  pulse to at least two cycles. We require 4 ``clk`` cycles (3.8 ns), which
  leaves margin for the asynchronous assert and the stages.
* ``presetn``: the handshake between the clocks must be empty when both
  sides leave reset. The ``pclk`` side clears its request within 3 ``pclk``
  edges of the assert, and the ``clk`` side stays in reset until 4 ``clk``
  edges after the release. With 4 ``pclk`` cycles (20 ns) of low time the
  request synchronizer in ``clk`` has seen the cleared request for more than
  two cycles before the endpoint leaves reset, and likewise the
  acknowledge synchronizer in ``pclk``. The synchronizers therefore need no
  reset of their own.

Skew plan
~~~~~~~~~

Each bank builds its own tree, with the SRAM clock pins hung on the register
tree. The top builds its tree from the clock entry and then balances the
banks' registers against its own: each bank's clock pin is set at the top
registers' mean less the bank's registers' mean latency after its pin,
since the bank's timing view gives the tree builder its latest register
instead. That latency is measured flat on each rebuilt bank with a first
top and set before the top's final tree: 193 ps at SS for b37, 177.4 ps for
b41, the bank of release 1.4, and 182.0 ps for b47, release 1.5's. A bank pin's own buffer is sized, and delay
buffers are added beside it, but it is never hung on another branch. The
means of the two levels are held within 10 ps of each other, and the skew
over every ``clk`` pin of both levels to 83.3 ps at SS at 941 ps and 73.7 ps at
833 ps; ``make
clock-latency`` fails outside either (runs/clock_balance.rst).
Port budgets count from the mean clock arrival at the top's registers, which
the constraints name by the register nearest it. The west input registers
and the east output registers are balanced among themselves (within 30 ps of
their own mean), and sign-off holds each register on a port path within 5%
of the period of the budgets' mean. ``make clock-latency`` checks the first
rule and prints how far the port registers' mean lies from the top's. Their
mean latency is given to chip integration.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge, the point of that edge
nearest the eight bank clock pins and the centre. The bank clock pins lie
147 um (``u_bank6``) to 414 um (``u_bank2``) from it, Manhattan. The top's
tree, of LVT buffers on M6 and M7, covers about 100 um in 70 ps at SS, so we
budget 300 ps at SS from the port to the farthest bank pin. The bank's own
tree, about 180 um across, takes about 200 ps at SS from its clock pin to its
registers (the bank's slow view gives 200 to 237 ps, by input slew). Every
register of the design, the top's balanced against the banks', is therefore
budgeted at about 500 ps at SS; t46 has them at 412 to 491 ps flat. The
west input registers are aimed at the other registers' mean once the tree
is built, on estimated wires, because a lead costs the live map's read from
``west_profile`` its setup margin. Their branch is faster on the extraction
than on that estimate, with the same clock cells: on t46 they lead the
others by 2.1 ps on estimated wires and by 30.9 ps extracted. The port
registers' mean therefore lies 25.0 ps ahead of the top's at SS flat, and
sign-off reads the earliest west register 30.6 ps from the budgets' mean,
against 41.65 ps at 833 ps and 47.05 ps at 941 ps.

The latency and skew of both levels together are measured on the final
layouts by ``make clock-latency`` (runs/clock_latency.rst).

Port budgets
------------

================ ======== ==================================================
Ports            Budget   Reason
================ ======== ==================================================
``west_*``       380 ps   Input delay from the parser (specification)
``east_*``       470 ps   Output delay, the action stage is a channel away
``apb_*``        2.2 ns   Each way, on ``pclk``
all, ``shift``   3.0 ns   Scan shift at 100 MHz
================ ======== ==================================================

Bank ports are budgeted at 65% of the period from the top side: a request
arrives at a bank pin at most 612 ps after the clock, and a return must leave
a bank pin by 329 ps. Each bank port has a single register just inside the
south edge (E2 on the way in, E5 and the counter snapshots on the way out),
which needs about 150 ps, so the top keeps 584 ps (after uncertainty) for
each wire between the centre and a bank, up to about 350 um on M6 and M7.
The first placement of the top, with 45% budgets, missed by 234 ps on the
broadcast table write data, which is why the split moved toward the top.
The table operation fields are loaded at least one edge before
``mnt_valid`` (an assertion in ``acl_regs`` checks it), so the top times them
over two cycles. The same budget holds for every placement, which the flat
timing run checks bank by bank.

Floorplan
---------

Bank
~~~~

One row of eight SRAMs (16.72 x 84 um each) in four facing pairs. The pair
partners are mirrored so that their pin edges face a shared logic column.
The SRAMs block M1 to M4, so M2 and M4 cannot cross the SRAM row and every
wire from a column leaves at its foot. Each column therefore holds its
pair's ECC decoders, E4 registers and the pair's share of the bank result.
A strip along the long south edge holds the port registers, the merge of
the pair results and the counters. The bank's signal pins are on that edge.

An SRAM's pins all lie on one long edge: the read data at one end, then
the write data, then the address, controls and clock. The SRAMs are placed
in R180 and MX, so that the write data, address and controls enter at the
column's foot and the read data leave at its top, where the decoders sit.
No input wire then passes the decoders. The pair results are merged by
halves (pairs 0 and 1 west of the middle, 2 and 3 east of it), so that one
bus of each half crosses the middle of the strip.

The planned outline came from 53% starting utilization: the cell area of
the full-size scan netlist over the core area left after the SRAMs and their
keep-outs. The netlist has 8,500 cells (1,360 um2 with scan flops), which
gives the die-area goal of 14,900 um2. The outline is set by wires instead:
a column needs about 12 um for the 420 nets that pass its decoders, and the
strip 42 rows for the 310 nets that cross its middle. Narrower columns and
shorter strips overflowed at global route (runs/bank_outline.rst). The
outline is 181.764 x 98.010 um (17,815 um2), 20% over the goal, and the rows
are 24.8% full. The floorplan script computes the utilization from the
netlist and prints it, and the floorplan check reports the miss against 53%.

A fourth idea, the SRAMs turned a quarter with their pin edges along the
rows (the plan of release 2.0), stopped at its trial of two facing pairs
through detailed routing: a turned SRAM's pin edge runs along M4, which the
kit allows only in its own direction and on its tracks, so no pin can be
reached clean (runs/sram_trial.rst). The outline above stays, and with it
release 1.3.

Top
~~~

The top is arranged 3-2-3: three banks in the north row, three in the south
row, and one bank west and one east of the central region in the middle
row. Channels between partitions are 12 um at most. With banks of about
1.85:1 the plain 3-2-3 would be about 1.8:1, so the middle row is made
taller than a bank, and the top's ingress (west input register) and egress
(east output register) logic sits beside the west and east banks, next to
the die edges. The die is 1.6:1, long side west to east, and follows from the
bank's outline:

* width: 3 x 181.764 um + 2 x 11.934 um + 2 x 5.994 um edge margins,
  581.148 um;
* height: 2 x 98.010 um + a middle row of 131.49 um + 2 x 11.880 um + 2 x
  5.94 um edge margins, 363.150 um.

With the bank of the RTL freeze (193.644 x 103.950 um) the die was 616.896 x
385.560 um. 3-2-3 still gives 1.6:1 with 12 um channels around the smaller
bank, so the arrangement stays.

The eight placements use R0, MX, MY and R180 so that each bank's pin edge
faces the centre or a region that leads to it: the north row has its pins
on the south side, the south row is mirrored to face north, and the middle
row's banks face the free part of the middle row that leads to the centre.

Top signals route on M1 to M7. Banks use M1 to M5, so the top crosses them on
M6 and M7 without repeaters. A 300 um M6 wire is about 3.6 kohm and 53 fF,
well inside a cycle. West inputs reach the ingress logic at the west edge,
results leave from the egress logic at the east edge, and APB and test come
in on the south edge over the south middle bank.

Power
-----

* Top grid: M8 and M9 carry power only, fed at flip-chip bumps, VDD and VSS
  each on a 50 um grid. Each bump stands where its rail's M8 and M9 finger
  groups cross. M6 and M7 straps carry it down to the banks' M5 power pins
  and to the centre's rows.
* Bank grid: M1 and M2 rails, M5 straps over the SRAMs to their M4 stripes,
  sixteen to a pair of SRAMs (3.0 um pitch), power pins on M5. The strap
  pitch is set by the leaf clock buffers at the foot of the SRAM row, which
  dropped 1.5% between straps twice as far apart on M1 rails alone.
* IR budget of 3% a rail: bank 0.5%, top 2.5%. Each SRAM is counted at 5 mW
  at one read per cycle. The SRAMs alone draw about 2.7 W/mm2 over a bank,
  so the top takes the larger share. The bumps are modelled as pads on the
  M9 straps. A denser bump pitch or wider M8 and M9 straps are the remedies
  if the top is over. Our own IR script adds each bank's worst drop to the
  top's drop under it, per rail, and fails unless the power analysed at the
  top includes every bank's.

Threshold voltages
------------------

RVT first, LVT where timing needs it, SLVT at most 35% of cells, counted by
our own script on each level's final netlist.

Test
----

Full scan, with chains of at most about 700 flops, each in one clock domain
and one level. Each bank has four chains that leave through its own ports;
the top has eleven ``clk`` chains and one ``pclk`` chain. The reset
synchronizers' flops are left out and bypassed in test mode. No chain ends
on a synchronizer's first stage. Clock gates use the ICG test enable, driven
by ``scan_en``. The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found after the
base layers are frozen can be made in metal alone (integration notes,
"Metal-only ECOs"). A group holds the gates that small fixes most often
need: two INVx2, a BUFx2, two NAND2x1, and one each of NOR2x1, AOI21x1,
OAI21x1, AOI22x1, AO22x1, XOR2x1 and SDFHx1, all RVT. The library has no
two-input multiplexer, so the AO22x1 with one of the inverters stands in
for one. A TIELOx1 holds every input of the group low, the flop's clock
included, and the outputs are left open. The twelve gates stand in two
rows, about 4.4 x 1.4 um.

============ ======= ============ ======================== ========= ================
Level        Groups  Spare gates  Share of placed cells    Reach     Largest distance
============ ======= ============ ======================== ========= ================
Bank         16      192          1.80% of 10,650            25 um     22.1 um (b37)
Top          60      720          1.96% of 36,670            40 um     37.1 um (t26)
============ ======= ============ ======================== ========= ================

The reach is the largest distance from any point of the rows to the
nearest spare gate, over the bank's columns and strip and over the top's
logic region, channels and the ring along the die edge. It sets the
count rather than the share we aimed at (about 1.5%). Each bank column
is 86 um tall, so it needs two groups of its own. The top's rows are
mostly narrow bands, the channels of 12 um and the ring of 6 um along
the die edge, about 3,800 um long in all, and they take a group every
70 um or so. Where a site can be chosen, it goes to rows
that are less than 30% full, so that a group pushes few cells aside.

The groups are added once the clock tree and the timing repairs are done
and take the gaps that legalization finds. Placed before repair, they
moved the timing repairs in the bank's second column enough that 474
nets had to cross its edge against 460 tracks, and global routing
overflowed there. From then on every spare is dont_touch, so no repair,
hold fix or resizing takes or changes one, and none is on a scan chain.
A flop taken by an ECO is therefore not scanned. The names start with
``spare_``, so every report can be filtered on them, and ``make
spare-check`` checks the count, the mix, the reach, the ties and the open
outputs on each level's final layout.

Bank count
----------

The first synthesis gave 8,530 cells for the bank (plus its eight SRAMs)
and 16,400 for the top's own logic, so 6, 7 and 8 banks total about 67,600,
76,100 and 84,600 cells. Eight banks come nearest the first estimate of
169,000, so ``NUM_BANKS`` is 8, with 64 SRAMs and 512 key bits a pass
(runs/bank_count.rst). The bank is less than half its first estimate of
19,000 cells, so the planned size is now about 85,000 cells after synthesis
and 127,000 placed, and no logic is added for size.

RTL freeze
----------

The RTL was frozen at commit 7ef153f. Both levels were laid out from it, the
testbench passes on it with 90% or more of lines and branches covered, and
the mutant bars are met at both levels. The outlines are fixed from the
frozen netlists: the bank at 193.644 x 103.950 um and the top's die at
616.896 x 385.560 um, both changed since (see below). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and the reason goes into the
commit and into runs/.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

* The bank result merges the pair buses by halves (``acl_bank_merge``), in
  place of one AND and one OR across all four buses. The function at the
  ports is the same. Reason: the bank missed its die-area goal of 14,900 um2
  by 35%, and the wire counts of its routed strip showed two pair buses of
  130 wires across its middle (runs/bank_outline.rst).
* The bank outline is 181.764 x 98.010 um, from 12 um columns, a 42-row
  strip and the SRAMs turned north to south, for the same reason. The top's
  die follows from it (see Top).
* Release 1.3 changes two functions, in metal alone on release 1.2's
  layouts with spare cells, and no port changes at either level. A row
  read that finds a double error counts in its bank's DED counter, and
  ``STATUS.err_seen`` records that a result left with ``east_err``.
  Reason: the record "Trial ECOs" names two weaknesses. A scrub by row
  reads left no count, because ``STATUS.rdb_ded`` is overwritten by the
  next read and ``CNT_b`` did not move. Software could not tell that
  results had been refused without watching the east port.
