Top closure
===========

The top (``bodrog_acl``) is built on the real bank views with the 65% port budgets: the bank's
abstract, and its slow, typical and fast timing views with about 188 ps of clock latency inside
the bank at SS. The die is 616.9 x 385.6 um (1.6:1), the banks 193.6 x 104.0 um, the channels
12.0 and 11.9 um. This record follows runs t01 to t15. Slack is at SS with 5% OCV and the
uncertainty, in the flow's own mode (scan enable free), unless a line says sign-off.

Placement (t01 to t05)
----------------------

The first placement on the real views missed by 128 ps after placement and 111 ps at the global
route trial. The worst paths ran from ``west_profile`` to the west input registers, through gates
150 um away at the edge of the centre::

  _21161_/Y (OR3x2)      213.5 147.2   706.4
  rebuffer10368/Y        211.6 156.3   932.2
  u_ingress.beat_lane_select_e0[38]/D   57.9 158.0   988.6   -125.9 slack

Synthesis names no gate by its module, so the centre region, which took every cell the edge
regions left, had pulled in the ingress's gates too. The centre now holds the named cells only,
and the gates go where their registers draw them. Placement then met by 83 ps, and the global
route by 37 ps, with 113 tracks of overflow in the strip west of the centre, where the crossbar's
gates had been parked halfway between the key registers and the request registers.

Soft keep-outs over the two middle-row strips moved the overflow (126 tracks) to the channel
between the south row and the middle row, where the APB readback gates now sat beside the bank
counters. Keep-outs over all channels too (t04) pushed thousands of cells into the die margins:
49,578 tracks over and -933 ps, so that change went back. With the reserve on M6 and M7 down to
0.10 (no cell pins there, only long buses and straps) the trial reached -38.8 ps (TNS -157 ps)
with 40 tracks over, all in that channel; the repair after the tree covered both.

Setup repair during placement is a setting of the shared stage script, off for the bank, and a
copy of that script and of the bank's placement with the new script gave the same DEF.

Clock tree (t06 to t08)
-----------------------

The tree builder counts each bank clock pin with the latency of the bank's own tree from its
view, so one tree from the centre serves the top's registers and the banks. The first tree put
every register 650 ps after the root to wait for the banks. Hanging the bank pins on two-buffer
branches after a register-only tree (t07) gave a register mean of 521 ps, but the banks' pins
came anywhere from 342 to 570 ps, against a target of 333, since only the top levels arrive early
enough and they are far from the north corners; two branches tapped ``pclk`` nets. That change
went back.

With the one tree, the repair at global route first buffered 14,872 nets over the banks against
crosstalk, which sign-off does not time, and overflowed by 351 tracks. With those cures off for
the top (a tool setting in ``tools/``) the repair added 75 buffers.

============================== ======================= ===========================
Figure                         One tree, cures on      One tree, cures off (t08)
============================== ======================= ===========================
Register clock mean (SS)       650 ps                  563 ps
Bank clock pins (SS)           413 to 492 ps           347 to 385 ps
Repair buffers at global route 14,872                  75
Global route overflow          351                     21
Setup, hold after repair       +38.2, +10.4 (FF)       +28.4, +10.5 (FF)
============================== ======================= ===========================

Hold takes about 8,500 buffers (scan paths between gated and free branches, and the west
inputs, whose minimum delay is 0 against a 560 ps tree with 5% derates).

Detailed routing (t09 to t13)
-----------------------------

=========================================== ==============================================
Markers                                     Cause and change
=========================================== ==============================================
2,112 pins without access (t09)             banks placed off the M5 track grid; they now
                                            snap to it
169 (t10)                                   west pins on every track (54), an M6 strap pair
                                            across the south banks' pin edge, pins under
                                            straps; pins now after the grid, clear of straps
                                            and a track apart, M6 offset chosen by query
61 (t11)                                    all but one at the north banks' pins
102 (t12)                                   V5 keep-out at the pin edges, original abstract
0 (t13)                                     top's copy of the abstract, V5 keep-out
=========================================== ==============================================

All 383 bank pins lie under M5 obstructions in the bank's abstract, which merged the pin row
into them::

  PIN ret_vec[29]  RECT  86.112 0 86.136 0.084
  OBS M5           RECT  77.088 0 93.528 0.084

The top's run-time copy (``flow/top/bank_abstract.tcl``) clears the pin row except over the
bank's supply straps, and frees the stubs of the pins' own wires. The V5 keep-out inside each pin
edge then has the router reach the pins along M5 from the channel. Sign-off is given this copy.

Power grid and IR drop (t11, t14)
---------------------------------

With one 1.6 um M8 and M9 strap a rail at a 50 um pitch and the bumps as 16 um pads on the M9
straps, sign-off read::

  fail drop/VDD: 4.9049 % (at most 2.5), 34.3 mV at g_bank7.u_bank7 (514.611, 75.141)
  fail drop/VSS: 12.359 % (at most 2.5), 86.5 mV at g_bank7.u_bank7 (514.718, 75.46)

Most of the drop was along M9 between bumps. The deck allows M8 and M9 no wider than 2 um, so
each strap is now a group of four 2 um fingers, 5 um apart, centred on the bump rows. VDD then
dropped 16.1 mV (2.30%). The VSS figure of that run is missing: one VSS feed point lay off the die.
The power counts each bank as 48 mW (eight SRAMs at 5 mW and an estimated 8 mW of logic), since
the bank's own run gives no power figure, so the drop is an estimate.

Sign-off
--------

t11 ran the timing and layout groups on c4c222b. t14 was a whole run on e432632, stopped after
35 minutes, once every check but ``drc``, ``mutants``, ``levels``, ``goals`` and ``record`` had
reported: the deck had covered 55 of the 484 windows that it checks at this size, which would
take several hours at four cores. Its lines::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  structure    unread_input: apb_paddr[0], apb_paddr[1], apb_penable
  FAIL  crossings    unlisted/func: 32 crossings, scan_in[23] to u_bank5.scan_in[3]
  FAIL  routing      rules/Lef58EolKeepOut/M5: 80, _07732_ and inst:u_bank3 at 138.192 159.924 um
  ERROR ir           drop/VSS: power.sources: ['M9', 620.0, 19.0] lies on no wire of VSS

The unread inputs (word-aligned registers, an APB slave that starts each access in its setup
phase) and the bank chains' scan inputs, which reach no bank register in the functional mode,
are now listed with their reasons. The 80 markers stood at three pins of each bank whose own
wire continues above the row; the copy of the abstract now frees those stubs. Outside the stock
rules, the deck's 55 windows held markers of GCUT.AUX.1, M4.W.5, V1.M2.EN.2, V4.S.1-2-3, V1.S.3,
M2.S.6, M2.S.2 and M2.A.1; their places were not kept.

t15 is the whole run on 049cfd2, with ``--record``. Every check but ``drc`` and those that
follow it had reported when this record was written::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      20 of 20 items passed
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 63.643 ps (at most 60), u_fold.ret_ded_e6[0]$_DFF_P_/CLK; 3 of 6228 pins over

================================ ================= =================
Figure (t15)                     func              shift
================================ ================= =================
Worst setup slack, SS            +66.4 ps          +6,193 ps
Worst hold slack, FF             +5.1 ps           +5.1 ps
Worst setup slack, FF            +245.5 ps         +6,511 ps
TNS                              0                 0
================================ ================= =================

The worst setup path runs from the west input registers' lane selects to the crossbar's request
registers, and the worst hold path from a return register to the fold's context register. IR
drop is 16.1 mV on VDD (2.30%) and 13.2 mV on VSS (1.89%), at 406 mW (22.6 mW of top cells and
eight banks at 48 mW). The three clock pins over the slew limit share one leaf of the tree.

============================== ============== ===================== ======================
Figure                         Stand-in       t05 (placed, trial)   t15 (sign-off)
============================== ============== ===================== ======================
Setup slack (ps)               -234 (placed)  +28.4, -38.8 (GR)     +66.4
Hold slack, FF (ps)            n/a            n/a                   +5.1
Global route overflow          n/a            40                    n/a (0 markers)
Router markers                 not routed     not routed            0
IR drop VDD, VSS               n/a            n/a                   2.30%, 1.89%
Top cells, SLVT                n/a            n/a                   38,711, 7.8%
============================== ============== ===================== ======================

Left open
---------

* ``drc`` does not finish within a working session at this die size, so the GDS is unchecked
  beyond 55 windows of t14.
* Three clock pins on one leaf reach 63.6 ps of slew at TT against 60; an ECO that resizes the
  leaf's buffer on the routed database is the next step.
* ``mutants``, ``levels``, ``goals`` and the record of t15 were still to come; ``levels`` cannot
  pass while the bank has no passing run.
* The top's register tree is long (about 570 ps at SS), because the banks' own trees come on top
  of a 350 to 390 ps arrival at their pins. The derates on it cost the hold buffers above.
* The bank's abstract should leave its pin row free; the top works on a corrected copy.
* Bank power is an estimate until the bank's run measures it.
