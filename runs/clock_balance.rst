Clock balance across the levels
===============================

Release 1.1 (top run t26) clocked the top's registers 56.7 ps after the
banks' registers at SS, where release 1.0 (t24) had them 5.0 ps before.
The skew over every ``clk`` pin rose from 83.3 to 143.1 ps and the top's
hold buffers from 3,094 to 7,165. This record gives the cause, the fix in
the top's clock tree stage and the runs on the way. The RTL, the bank
(b37) and the testbench are as released in 1.1.

Figures marked *flat* are from ``make clock-latency`` on the sign-off's
exports of both levels (slow corner, without derates). Figures marked
*layout* are the top's own clock report (``make top-clock-report``,
flow/top/report_clock.tcl) on the flow's extraction of the final layout
or on estimated wires at the tree stage; it foretells the banks'
registers from their clock pins with the bank's figures in the top's
settings, and read t26 within 1.6 ps of the flat table (+58.3 against
+56.7 ps). Trials ran in a copy of the flow (branch ``cb-exp``, never
merged) from t26's netlist, at 4 threads.

Cause
-----

Latency at SS
~~~~~~~~~~~~~

============================================= =========== ===========
Flat, SS, ps                                  t24 (1.0)   t26 (1.1)
============================================= =========== ===========
``clk`` at the top's registers, mean          425.9       486.2
``clk`` at the banks' clock pins              230.5-253.7 229.1-291.8
``clk`` at the banks' registers, mean         430.9       429.5
Bank registers' mean less its pin             184.3-186.3 185.1-188.2
Top's registers less banks' registers         -5.0        +56.7
Skew over every ``clk`` pin                   83.3        143.1
============================================= =========== ===========

The banks' pins and registers came where they were in t24; the top's own
registers came 60 ps later.

What the tree builder was given for each bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree stage reads the bank's slow timing view, whose clock pin
carries the bank's tree as ``max_clock_tree_path``: 212.58 ps at the
smallest input slew for b37, 200.0 ps for b36. The view writer takes
that figure from the bank's latest register. Timed on its own final
layout without derates, b37's registers reach from 165.4 to 212.6 ps,
mean 179.0 ps, and its SRAMs 159.3 to 167.7 ps. In the flat session the
bank's registers lie 185.1 to 188.2 ps after the input of its first
clock buffer, and 193.3 ps (mean over the eight copies) after the pin as
the top's extraction has it (t26: pins 236.2 ps mean in the layout,
registers 429.5 ps flat). So the builder counted each bank 19.3 ps
later than its registers' mean, and b37 added 12.6 ps to that count
where its mean moved by about 1 ps: the bank's latest register moved,
not its registers.

The trees
~~~~~~~~~

The tree builder's summaries are in tools/logs/clock_tree_t24_t26_t28.txt.

============================== ========== ========== ===========
Tree stage                     t24        t26        t28, t29
============================== ========== ========== ===========
Clock buffers of ``clk``       533        360        439
Leaf buffers                   358        285        360
Levels                         5 to 11    4 to 10    5 to 12
Largest slew at a register     68.7 ps    93.7 ps    85.2 ps
Tree wire                      22,307 um  20,293 um  20,972 um
============================== ========== ========== ===========

In t26 the eight banks hung below one net, ``clknet_2_0__f_clk``, whose
driver at (197, 148) um fed seven loads from (138, 248) to (339, 116) um.
On that layout's extraction the slew at the far leaf, the one of
``g_bank6.u_bank6``, was 226.1 ps, against 127.9 ps on estimated wires,
and that bank's pin came 53 ps after the others (289.0 against 220 to
233 ps in the layout). In t24 the banks had one more level below the
trunk, with slews under 113 ps.

Where the 57 ps came from
~~~~~~~~~~~~~~~~~~~~~~~~~

Trial C ran t26's placement through the tree stage with the west input
registers' latency request taken out of the settings, and nothing else
changed. On estimated wires at SS:

============================== =========== ============
Tree stage, layout, ps         t26         trial C
============================== =========== ============
West input registers, mean     457.8       453.8
The other top registers, mean  491.1       461.6
Banks' clock pins, mean        259.2       257.0
============================== =========== ============

1. The lead request: asked for the west input registers 30 ps ahead of
   the tree (``-30`` on 608 clock pins, built as skew), the tree builder
   delayed the other 5,536 registers by 29.5 ps instead of taking delay
   out of the west registers' branch (which trial C shows to hold chains
   of delay buffers). It did not delay the banks' pins with them. By
   its own count (pin plus 212.6 ps) the banks stood 19.3 ps ahead of the
   registers with the request and 8.0 ps behind them without it.
2. The banks counted by their latest register: 19.3 ps, as above. Without
   the request the builder's own residue took back 8.0 ps of it, so
   trial C had the top's registers 11.3 ps after the banks' at the tree
   stage.
3. Routing: from the tree stage to the final layout the banks' pins of
   t26 came 23.0 ps earlier and the top's registers 3.3 ps earlier, on the
   long trunk above, so routing added 19.7 ps. Trial C's routed layout
   moved both by 29 ps and added nothing.

At t26's tree stage the top's registers stood 38.6 ps after the banks'
(1 and 2), and 58.3 ps on the final layout (3); the flat table reads
56.7 ps.

A tool fault is part of the first item. The tree builder's own message
on such requests counts a pin's latency from the clock's, so a pin
without a request, a bank's pin among them, should move with the clock.
The banks' clock pins had no request, and were left at the old latency
while every register without a request moved 29.5 ps later. The case is the pair above: t26's
placement, settings that differ only in the request, and the banks' pins
at 259.2 and 257.0 ps against the other registers at 491.1 and 461.6 ps.

Where the hold buffers were
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-hold-report`` (flow/top/report_hold.tcl) follows each hold
buffer to the pins it serves and takes the start of the earliest path
into each at FF, on the final layout's own extraction:

===================================================== ====== ====== ======
Hold buffers of the top                               t24    t26    t29
===================================================== ====== ====== ======
All                                                   3,094  7,165  1,761
West inputs, from the ports into ``u_ingress``        1,288  1,434  1,205
Bank returns, from the banks into the fold            968    4,552  240
Scan shift, into scan inputs (``shift``)              622    588    275
Inside the fold, between its registers                64     485    1
Between other top registers                           36     41     33
Into the register block (``u_regs``)                  96     13     2
Into the crossbar's registers (``u_xbar``)            4      7      0
Crossbar into the banks                               0      5      0
Into the carry entries (``u_fold.g_entry``)           0      0      0
Into the APB bridge                                   1      0      0
Untimed ends, and buffers that serve several classes  15     40     5
===================================================== ====== ====== ======

t26's imbalance cost 3,584 more buffers on the banks' returns into the
fold (banks launching 57 ps before the top's registers capture). The
tree stage and global route put in 7,024 of t26's 7,165 buffers; the
last hold repair of its global route found 466 ends under the margin
and put in 4,217 buffers, where t29's, which pads only those ends, found
88 and put in 123.

Fix
---

The top's clock tree stage (flow/cts.tcl, section CLOCK BALANCE, with
the settings in flow/top/settings.tcl) now builds the tree without any
latency request and then sets the balance itself, on estimated wires at
SS without derates, against the mean of the other ``clk`` registers:

* The west input registers' leaves move to the centre of their
  registers. The builder had left 27 of their 33 leaves in one row at the
  foot of the west strip.
* The lead comes out of the tree's own delay: a buffer that serves only
  the west input registers, is the only load of its net and drives one
  load is taken out, where that brings the lead nearer 30 ps; then each
  of their leaves is hung on the branch net within 60 um that brings its
  registers nearest the mean less 30 ps.
* Each bank's pin is hung, by the buffer that drives it alone, on the
  branch net within 80 um that brings it nearest the mean less 193 ps
  (the bank's registers' mean after its pin, above), that buffer is
  sized, and a pin still more than 4 ps early gets up to two more
  buffers.
* Hold repair at the tree stage and at global route pads only the ends
  under the margin. On one tree (trials G and I) keeping slack in hand at
  the other ends had taken twice the buffers.

The bank flow, which sets none of these, gives b37 byte for byte with
the new scripts (final DEF, netlist, abstract and the three timing
views); its GDS differs only in the dates that the stream writes into
each structure's header.

Runs
----

t28 is the first top from the new stage; t29 adds the leaves' move (see
below) and is released in 1.2. Both ran at 4 threads on cores 0 to
3 from this repository's flow, and t29's whole sign-off run was recorded
(``signoff run --record``, 29 checks passed, open on ``levels`` alone).
The bank was not rebuilt: its flow, rerun with the new scripts, gives
b37's final layout and views byte for byte, and its whole run on that
layout (``--record``) gave b37's figures again (OPEN on its die-area goal
alone). The targets, with ``make clock-latency`` on the sign-off's
exports of b37 and t29:

========================================================= ========= ========= ========= ===============
Target                                                    t24 (1.0) t26 (1.1) t29 (1.2) Aim
========================================================= ========= ========= ========= ===============
Top's registers less the banks' registers, means, SS,     -5.0      +56.7     +7.1      within +/-10
flat, the west input registers left out (with them)       (-5.0)    (+56.7)   (+4.5)
Skew over every ``clk`` pin, SS, flat                     83.3 ps   143.1 ps  78.1 ps   at most 83.3 ps
Hold buffers at the top                                   3,094     7,165     1,761     at most 3,094
Top cell area (sign-off)                                  4,802.1   5,186.7   4,794.5   at most 4,895
                                                          um2       um2       um2       um2
Top power at the workload                                 583.1 mW  583.2 mW  582.8 mW  not above t26
========================================================= ========= ========= ========= ===============

t24 and t26 were measured before the west input registers were counted
apart, so their first row counts all of the top's registers; in t29 the
two readings differ by 2.6 ps. At FF the same difference is +1.4 ps.

At SS in t29 the top's other registers lie 405.3 to 453.7 ps (mean 436.8),
the west input registers 398.1 to 426.8 ps (mean 411.0, 25.8 ps ahead),
the banks' clock pins 237.8 to 253.5 ps, their registers 411.5 to 474.6
ps (mean 429.7) and their SRAMs from 396.5 ps. The skew runs from the
earliest SRAM to the latest register of ``u_bank5``, the latest pin.

The top's own clock report foretold +3.2 ps and 81.4 ps of skew on the
flow's extraction, and the tree stage +1.9 ps on estimated wires. Its
figures for the banks count 193 ps after each pin in the top's own
extraction, where the flat sessions read each bank's first buffer on
the sign-off's extraction.

The remaining hold buffers, by class (t29 above): 1,205 on the west
inputs, whose budget lets data change at the mean clock arrival (minimum
input delay 0) while the capture is only 25.8 ps earlier and the 5%
derates and 8 ps of hold uncertainty still apply; 275 on scan shift paths; 240 on the banks' returns into the fold,
whose banks now launch about as late as the fold captures; 33 between
other top registers, one inside the fold, two into the register block and
five untimed or serving several classes. None is left on the carry
entries or on the crossbar's way into the banks. The sign-off's
worst hold path at FF is a west input (``west_key[384]`` to
``u_ingress.beat_key_e0[384]``, +7.2 ps).

Trials
~~~~~~

Each trial ran the top's flow from t26's netlist in the copy; the figures
are *layout* figures of the final layout (the tree stage's where the
trial stopped there), read with 193.3 ps for the bank's registers after
its pin. A latency request on the banks' pins is the tree builder's
option, as for the west registers in t26.

===== ========================================== ======= ====== ====== ====== ==========================================
Trial Change                                     Top -   Skew   Lead   Hold   Showed
                                                 banks                 bufs
===== ========================================== ======= ====== ====== ====== ==========================================
C     t26 without the west registers' request    +11.3   69.1   13.8   4,035  the request had delayed the others
A     C, tree built without timing               +31.3   n/a    n/a    n/a    tree stage only; later, not kept
B     t26 with a skew limit of 66 ps              +47.1   n/a    n/a    n/a    tree stage only; worse
D     C, tree buffers at most 60 um apart         n/a     n/a    n/a    n/a    tree stage: 625 ps latency; dropped
E     C, bank view's latency 40 ps less           n/a     n/a    n/a    n/a    tree stage: pins 35 ps later, top 4
F     C, banks' pins asked 19 ps later            +0.3    77.1   1.0    5,325  balance, but no lead
G     F, lead by taking out delay buffers         +0.2    83.1   27.5   3,570  lead kept through routing
H     C, the same lead                            +11.0   74.5   30.0   3,823  banks still early
I     G, hold repair pads missed ends only        +0.7    81.0   28.3   1,733  half the hold buffers of G
J     I with a lead of 38 ps                      +1.1    99.5   n/a    1,972  skew over the target; K, from G: 97.4
L     I, the banks' drivers sized to their mean   +1.2    81.2   31.5   1,539  pins 9.5 ps apart, from 18.6
M     L, banks asked 14 ps later                  +9.6    73.6   3.5    2,913  lead lost, see below
N     L, banks asked 10 ps later                  +3.9    78.7   22.6   2,453  the request moves the tree unevenly
R     L, west leaves re-hung as well              +0.6    79.7   30.8   2,095
S     R, banks asked 14 ps later                  +8.3    70.9   11.7   1,678  lead short of its aim
T     R, banks asked 24 ps later                  -14.6   90.4   25.4   1,872  outside both targets
U     banks aimed at the mean less 193 ps, no     +2.2    77.9   28.6   2,048  adopted: t28
      request
V     U with 188 ps                               -1.6    80.0   31.5   1,877  the aim moves the result steadily
W     U with 198 ps                               +6.8    76.3   31.9   1,692
X     U, the banks' drivers sized again on the    +2.4    72.8   19.9   1,931  lead lost in the reroute, not kept
      routed layout
===== ========================================== ======= ====== ====== ====== ==========================================

With a latency request on the banks' pins (F to T) the result moved by
-15 to +9 ps for requests 5 ps apart, since the tree builder rebuilt the
whole tree each time; aiming the pins after the tree (U, V, W) moved it by
about 0.8 ps a picosecond of aim.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* Trial M lost its lead after routing (3.5 ps against 30.0 at the tree
  stage). The first form of the lead step took out a buffer with 27
  leaves below it and left a BUFx4 to drive them. The step now takes out
  only links of delay chains, a buffer with one load, and moves leaves to
  other nets instead.
* Trial X added a stage on the routed layout that sized the banks'
  buffers again on the extraction: the pins came 13.5 ps apart instead of
  17.6, but the router, rerouting those nets, moved the west registers'
  trunk too, and their lead fell from 28.6 to 19.9 ps. The stage was not
  kept.
* t28, the first top from the new stage, failed one sign-off item in its
  whole run: the drop on VDD, 2.54% against 2.5%, at a clock leaf at the
  foot of the west strip, where the builder had left 27 of the west
  registers' 33 leaves in one row beside the hold buffers of the west
  inputs (t26 read 2.45% at the same place). Its other 28 items passed,
  with setup +68.0 ps, hold +12.2 ps and 4,824.9 um2 of cells. t29 moves
  those leaves to the centre of their registers and reads 2.33% VDD and
  1.77% VSS there.

Held from release 1.1
---------------------

=============================================== ==================== ====================
Item                                            t26 (1.1)            t29 (1.2)
=============================================== ==================== ====================
Setup at SS, ``func`` / ``shift``                +38.2 ps / +6.16 ns  +56.1 ps / +6.30 ns
Hold at FF, both modes                          +12.9 ps             +7.2 ps
Flat timing, setup and hold                     +41.8, +12.0 ps      +43.0, +9.7 ps
Per-placement table, worst setup and hold       +129.6, +22.1 ps     +105.9, +16.7 ps
Port budgets and port skew of ``clk``           pass                 pass, 20.8 ps
IR drop of the top, VDD and VSS                 2.45%, 1.72%         2.33%, 1.77%
IR drop, bank and top over it, VDD and VSS      1.19%, 1.11%         1.19%, 1.11%
Clock-pin slew at TT, top                       44.0 ps              45.5 ps
SLVT share of the top                           6.3%                 6.5%
``make spare-check``, top                       1.96%, 37.1 um       2.31%, 37.1 um
``make shift-clock-check``                      0 pins without edge  0 pins without edge
DRC and routing                                 clean                clean
Placed cells of the top, spares left out        36,670               31,140
=============================================== ==================== ====================

Every check of t29's whole run passed but ``levels``. That run came
before the bank's run on the bank's GDS as written again (its dates
changed), so ``levels`` found no bank run for that GDS; the bank's run
then ended OPEN on its die-area goal, which keeps ``levels`` open with
its pending row unchanged. The project's checks (``make project-checks``) on b37 and t29
passed 11 of 12: the clock latency table, which now counts the west input
registers apart, stopped on ``pclk``, which has none. The table now asks
for that group once a session, and ``make clock-latency`` then passed on
the same layouts; the other eleven checks were not run again. Setup at SS rose from +38.2 to +56.1 ps: in both runs the worst path is
a west input (in t29 ``west_profile[2]`` into
``u_ingress.beat_lane_select_e0[20]``), and the west registers' clock now
leads the others by 25.8 ps (flat) where t26's led by 59.6 ps (layout),
so their capture comes later. The cell area fell with the 5,404 hold
buffers that went, and the power by 0.4 mW; the clock slew and the SLVT
share moved with the new tree and its repairs, within their limits. Hold at
FF fell from +12.9 to +7.2 ps: the routed hold ECO pads to 15 ps on the
flow's extraction, and the sign-off reads the west inputs about 8 ps
lower. The worst boundary moved with the banks, which now launch later:
returns into the fold gained hold at six placements and requests into the
banks lost some (request hold at FF 74.0 to 169.5 ps, return 16.7 to
70.5 ps). The spare groups keep their count and reach; their share rose
because the hold buffers that counted as placed cells went.

Trial ECO on the new top
------------------------

The top's trial patch of runs/eco_trial.rst (``STATUS.err_seen``) was
applied again, in a copy of this repository (branch ``eco-trial-2``,
never merged). The release 1.1 branch is not in this repository, so the
copy took the trial's top RTL and the patch generator from that trial's
folder, and the generator derived the patch from t29's and b37's final
DEF files; it changed only the size of the decode's inverter that the
patch taps (INVx2). ``make top-metal-eco`` ran on a copy of t29's final
folder in 44 s:

* base layers: 264,530 components, each with its master, location and
  orientation: pass;
* changed nets: 21, of which 13 named in the patch, 3 tie nets of the
  used spares and 5 neighbours moved within 2 um: pass;
* equivalence of the ECO netlist with the changed RTL: equivalent;
* the router's DRC report after the incremental route is empty.

The same seven spares as in 1.1 were taken (groups 28, 29 and 57). On the
stage's own extraction the worst setup slack fell from +43.1 to +1.4 ps
at SS, on the changed flop's own path (``u_apb_bridge.request_addr[5]``
to ``u_regs.reg_rdata[4]``, through the ``STATUS`` decode 32 um away);
hold at FF read +15.1 ps before and +15.2 ps after. The same patch on t28 had kept +70.4 ps.
No whole sign-off run was made of the trial layout.

Not done
--------

* The banks' pins land 15.7 ps apart after routing (flat, SS), though
  the tree stage sets them within 11.5 ps of each other on estimated
  wires: routing shortens each bank's branch by its own amount. Trial X
  showed that sizing them again on the routed layout disturbs the west
  registers' trunk, so the spread stays.
* The lead of the west input registers is 25.8 ps flat at SS against the
  30 ps set at the tree stage, and those registers spread over 28.7 ps.
* The bank's latency after its pin (193 ps) is a setting measured on b37.
  A rebuilt bank needs it measured again with ``make clock-latency``.
* The top's clock report counts the banks with fixed figures; only the
  flat table is the measure.
* The typical corner is not measured by ``make clock-latency``.
* The tool fault in item 1 is recorded here and not worked round in the
  tree builder: the flow no longer asks it for latencies.
