Release 1.3: metal-only change of both levels
=============================================

Release 1.3 takes the two functions of revision 1.3 of the interface
(Revisions section): a row read that finds a double error counts in its
bank's DED counter, and ``STATUS.err_seen`` records that a result left
with ``east_err``. Both are made in metal alone on release 1.2's layouts,
b37 and t29. The flow builds those from the frozen RTL in ``rtl/`` byte
for byte, and the ECO stage (flow/eco.mk, ``make release-layouts``) maps
each level's netlist patch onto its spare cells and routes the changed
nets. The revision's RTL, model and bench changes are patches in ``eco/``
that make applies to a copy of the sources in ``build/eco/src``; the
ECO configurations (signoff/acl_bank_eco.toml, signoff/bodrog_acl_eco.toml)
judge the changed layouts against them, with ``[frozen]`` against the
rebuilt release 1.2 layouts.

The bank's patch is applied once. Its views and abstract are written again
from the changed layout (``make eco-bank-views``), and the top's stage,
stream, sign-off, flat timing and hand-off views read them. The top's own
flow stays as released, so t29 is still its base.

Patches
-------

``eco/acl_bank.eco`` and ``eco/bodrog_acl.eco`` are written by
``eco/write_patches.py`` from the base layouts' DEF files, and ``make
eco-patch-check`` holds the committed files equal to what it writes. Each
patch carries its Boolean reasoning in its header.

Bank
~~~~

A new flop, fed by ``NAND2(D of read_e4, QN of raw_e3)``, holds the
row-read flag, and ``NAND2(QN of lookup_e4, INV(flag))`` takes the place
of ``lookup_e4`` at the one pin where it enters the DED counter's cone
(``_3428_/C``). All four gates come from spare group 02, 4.9 to 17.8 um
from their pins, as in the trial of release 1.1 (runs/eco_trial.rst).

Top
~~~

The flag's register and gates are far from the east port: the port
buffer of ``east_err`` stands at the east edge (x = 580 um) and
``reg_rdata[4]`` at x = 229 um. The RTL sets ``err_seen`` from the
combiner's ``east_err_next``, the value that the ``east_err`` register
takes at the next edge, so the flag is set at the edge that presents the
result. The patch takes that value from the register's D net, whose
INVx2 driver stands at x = 459 um, through a spare BUF (group 28, 40 um
away), to the flag's OAI21 and flop (group 43), which the register
block's reset and clock trees reach. The flop holds the inverse of its
next value, so that its QN is the flag. A second BUF (group 29) carries
the flag to the read qualifier's NAND2 (group 57), and the term ``read &
err_seen & hit_status`` enters the next value of ``reg_rdata[4]`` at input
C of the AND5 ``_24053_``, through an OAI21 and an INV in group 57. Input
C's driver is an OA332x2 22 um from that group, and its path had 213.5 ps
of setup slack at SS on t29.

Patches tried at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The release asks for at least +20 ps of setup at SS and +5 ps of hold at
FF on every changed path. The old next value of ``reg_rdata[4]`` comes
from ``NAND2(a, b)`` (``_24054_``), 30 um west of the register, with a
path of +102.3 ps through ``a`` and +138.1 ps through ``b`` at SS on t29.
Every spare group lies 31 um or more from it, and the spares are RVT x1
and x2 cells, so each new gate on an old path cost 50 to 150 ps. The
patches tried, each laid on t29 by the stage and timed on its extraction
(worst setup of the stage's report at SS):

===== ================================================ ============ ================================
Try   Where the term enters ``reg_rdata[4]``            Worst (SS)   What limited it
===== ================================================ ============ ================================
1     1.1 trial patch: old value through INV and         +1.4 ps      old value detours 96 um to
      OAI21 in group 57 (release 1.2 record)                          group 57 and back
2     as 1, flag OAI21 tapping the port net 225 um       +5.0 ps      as 1; slew 525 ps at the
      from its buffer                                                 OAI21 (limit 320)
3     input ``b`` of ``_24054_`` gated by OAI21 and      +13.6 ps     the AND5x1 driving ``b`` took
      INV in group 06, ``east_err`` carried by BUFs                   101.8 ps into the wire to
                                                                      group 06
4     AO22 wired as an OR after ``_24054_`` in           -2.0 ps      the AO22x1 took 104.8 ps on
      group 06                                                        the old path
5     input B of ``_24053_`` (220.7 ps) gated in         +9.4 ps      its OA332x1 driver took
      group 57                                                        187.4 ps into 60 um; the net
                                                                      check failed (10 nets moved)
6     input C of ``_24053_`` (213.5 ps, OA332x2) gated   +135.2 ps    the port net's tap moved the
      in group 57, ``east_err`` from the port net                     ``east_err`` clock-to-output
      through a BUF 68 um away                                        arc by +55.5 ps at SS
7     as 6, ``east_err`` copied by a spare flop on the   hold         hold -62.2 ps at FF into the
      register's D net                                   -62.2 ps     copy, whose leaf is later;
                                                                      equivalence undecided (exit 2)
8     as 6, flag from ``east_err_next`` on the           +135.2 ps    released
      register's D net, RTL changed to match
===== ================================================ ============ ================================

Tries 1 to 6 kept the RTL's flag, set one edge after the result. The
port's net in tries 2 to 6 carried the tap, and the hand-off view of try
6 showed what that costs the chip: the ``east_err`` output arc grew from
638.9 to 694.4 ps at SS, though the sign-off's slack and port budgets
passed on that layout. Try 7 kept the port net but needed a register
that the RTL does not have. Try 8 changed the RTL so that the flag is
set at the edge that presents the result, from the register's next
value, which the specification's read window follows (one ``clk`` edge
earlier); the top's output arcs then moved 0.31 ps at most.
``eco/write_patches.py`` writes tries 3, 4 and 8 (``slack-input``,
``or-gate`` and ``gated-input``, the default) on the final head; the
others were earlier states of the generator.

Changed paths
-------------

``make eco-timing`` times each gate of both patches on the changed layout,
one session for each mode and corner, setup at SS and hold at FF, with the
sign-off's mode constraints and the stage's extraction. Each figure is the
worst slack in ps of the paths through the gate's output (into a flop's
D) and through the drivers of the nets that its inputs tap, since those
nets carry a new load:

.. code-block:: text

   level       gate          cell   spare                net              wire um  func setup   func hold shift setup  shift hold
   acl_bank    row_read_next NAND2  spare_g02_nand2_0    row_read_next_n      1.0       129.8        45.6      9188.8        45.6  g02
   acl_bank    row_read      DFF    spare_g02_dff_0      row_read_e4          3.2       389.4        53.6      9448.4        53.6  g02
   acl_bank    row_read_inv  INV    spare_g02_inv_0      row_read_e4_n        1.0       265.7       100.1      9324.7       100.1  g02
   acl_bank    ded_counted   NAND2  spare_g02_nand2_1    ded_counted         20.8       149.0        55.9      9208.0        55.9  g02
   bodrog_acl  east_tap      BUF    spare_g28_buf_0      east_next_1        121.0       150.3        98.9      9209.3        98.9  g28
   bodrog_acl  err_next      OAI21  spare_g43_oai21_0    err_next_n           1.4       150.3        68.4      9209.3        68.4  g43
   bodrog_acl  err_seen      DFF    spare_g43_dff_0      err_seen_q          98.8       150.3        68.4      9209.3        68.4  g43
   bodrog_acl  err_repeat    BUF    spare_g29_buf_0      err_seen_1          76.3       302.0        68.4      9361.0        68.4  g29
   bodrog_acl  status_err    NAND2  spare_g57_nand2_1    status_err_n         1.2        86.8        78.8      9145.8        78.8  g57
   bodrog_acl  gate_term     OAI21  spare_g57_oai21_0    gated_n              2.1       135.2       138.4      9194.2       138.4  g57
   bodrog_acl  gate_inv      INV    spare_g57_inv_0      gated               65.7       135.2       138.4      9194.2       138.4  g57
   PASS: 11 gates, every path at least 20 ps of setup at SS and 5 ps of hold at FF in both modes

The taps of the layout's nets are: at the bank ``_2959_`` (D of
``read_e4``), ``_0409_`` (QN of ``raw_e3``), ``_0408_`` (QN of
``lookup_e4``) and the clock leaf ``clknet_leaf_132_clk``, with the pin
``_3428_/C`` moved from ``net1591``; at the top the port net ``east_err``,
the D net of ``east_err`` ``net14096``, the reset leaf ``net17483``, the
clock leaf ``clknet_leaf_225_clk``, the read qualifier ``_13436_`` and the
decode's inverse ``net19194`` (BUFx3), with the pin ``_24053_/C`` moved
from ``_13893_``. The check failed once on
a floor of 150 ps (``FAIL: bodrog_acl gate_term: setup slack 135.2 ps in
func at slow``, on try 6) and on a missing session.

Stage checks
------------

============ ===== ============================ ================= =========================
Level        Gates Spares (groups)              Base layers       Changed nets
============ ===== ============================ ================= =========================
acl_bank     3+1   02                           35,099 equal      12: 9 of the patch, 1 tie,
                                                                  2 moved within 2 um
bodrog_acl   6+1   28, 43, 29, 57               264,530 equal     25: 13 of the patch,
                                                                  4 ties, 8 moved within 2 um
============ ===== ============================ ================= =========================

The equivalence check proves the ECO netlist of each level equal to the
synthesized changed RTL, and the router's DRC report after the
incremental route is empty at both levels. Among the top's neighbours that
moved are two clock trunk nets, ``clknet_2_0_0_clk`` and
``clknet_9_3__f_clk``, each within 2 um of a changed net.

Sign-off of the changed layouts
-------------------------------

Each level's ECO configuration had a whole run with ``--record``, the bank
first, since the top's ``levels`` check reads the bank's report. The top
counts each bank at 70.24 mW, the bank's own 70.23 mW rounded up; a first
top run with 70.23 mW made ``make ir-check`` fail, as it must when the
top's analysis holds less than eight times the bank's power (``top's macro
power 561.84 mW against 8 x 70.23 mW = 561.86 mW``), and was run again.

============ =========================== ========= ========= ========= ====== ==========
Level        Verdict                     Setup SS  Hold FF   Power     IR     frozen
============ =========================== ========= ========= ========= ====== ==========
acl_bank     OPEN on goals, 29 passed    +43.0 ps  +12.0 ps  70.23 mW  0.47%  0 changes
bodrog_acl   OPEN on levels, 30 passed   +53.7 ps  +8.8 ps   582.81 mW 2.33%  0 changes
============ =========================== ========= ========= ========= ====== ==========

Setup and hold at the bank equal b37's. At the top the worst setup path is
an input port path (``west_profile[2]`` to
``u_ingress.beat_lane_select_e0[20]``) at +53.7 ps, against +56.1 ps in
t29: the new flop on ``clknet_leaf_225_clk`` moved the mean clock arrival of
the port registers, and the port budgets now count from
``beat_meta_e3[28]`` instead of ``beat_meta_e5[15]``. Hold improved from
+7.2 to +8.8 ps. ``frozen`` found no change of ports, placement, base
layers, pins, pin order or outline against the rebuilt release 1.2
layouts, with 12 nets rerouted at the bank and 25 at the top. ``equiv``
and ``rtl`` hold the ECO netlists to the changed RTL; in ``rtl`` 976 of
the bank's 1,437 register next states and 8 of the top's 6,229 rest on 64
random runs of 20,000 cycles rather than on a proof, as in release 1.2.
The function checks ran on the release's sources: bench, gate-level
simulation of the final netlists, coverage (bank 100% of lines and
branches, top 100% of lines and 99.3% of branches, the test-mode arm of
the reset synchronizer not taken) and mutants (30 of 30 and 20 of 20 at
both levels, one equivalent mutant at the top replaced).

Project checks
--------------

``make project-checks`` on the same layouts, before the top's second run
(the IR sum failed as above; the other fourteen passed), and again after it:

* Flat timing: +43.0 ps setup and +9.9 ps hold over both levels; the
  per-placement table's worst boundary is +104.8 ps setup (``u_bank4``
  return) and +16.7 ps hold (``u_bank1`` return), as in 1.2 within 1.1 ps.
* Clock latency at SS: the top's registers, the west input registers left
  out, 7.1 ps after the banks', skew 78.1 ps over every ``clk`` pin, 1,761
  hold buffers at the top: as in t29.
* IR sum: 1.19% VDD and 1.11% VSS, as in 1.2.
* Spares: 4 of the bank's 192 gates used and 7 of the top's 720, the reach
  of those left 22.1 um and 37.1 um, as before.
* Shift clocks, scan shift through every chain of both levels, the bench and
  its four-state runs, SLVT share (3.0% and 6.5%), hand-off views, changed
  paths, the patches against their generator and the base layouts against
  release 1.2: pass.
