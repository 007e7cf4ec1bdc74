Trial ECOs
==========

We made one metal-only change at each level on the spare-enabled layouts,
to try the spare cells and the ECO stage on a change of realistic size.
Each change adds one register bit and three to six gates, and uses only
existing ports. The work was on branch ``eco-trial`` (RTL, model, bench and notes
in 7409211, sign-off configuration in 9561aa2, the final patches in
79c2585), in a copy of the project with its own build folder; that branch
is not in this repository. Release 1.2 applied the top's patch again to
t29 (runs/clock_balance.rst, Trial ECO on the new top). The branch is never merged, and
the change is not released.

Changes
-------

Bank: row reads counted by the DED counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row read (operation 0) that finds a double error now adds one to the
DED counter of its bank, as a lookup does. A background scrub that reads
every row then leaves a count in ``CNT_b``. Without this, the only trace
of the error is ``STATUS.rdb_ded``, which the next command overwrites.
Raw reads stay uncounted, because they are used to plant and inspect
errors. Single errors found by row reads are not counted either, since
the read-modify-write procedure removes them.

We chose this change because it is visible at the ports (``cnt_ded``, and
``CNT_b`` over APB), so the bench can check the changed layout, and
because it needs a new E4 flag. ``raw_e3`` has no copy at E4.

.. code-block:: diff

   +      row_read_e4 <= |read_select_e3 & !raw_e3;
   -  assign ded_step  = lookup_e4 & any_ded_e4 & !(&ded_count);
   +  assign ded_step  = (lookup_e4 | row_read_e4) & any_ded_e4 & !(&ded_count);

``row_read_e4`` is reset with ``lookup_e4`` and ``read_e4``.

Top: STATUS.err_seen
~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 4, ``err_seen``, is set when a result leaves with
``east_err`` and is cleared by the core reset. Software could not tell
that results had been refused without watching the east port, and
``east_err`` covers both protocol errors and double errors in a table,
after either of which software must act. A write-one-to-clear bit was
considered. It needs a write decode of ``STATUS`` that does not exist in
the layout, and about four more gates, so we kept the reset as the only
clear.

.. code-block:: diff

   +  logic err_seen;   // a result left with east_err since the core reset
   -      read_value = {28'b0, rdb_double, rdb_single, rdb_ready, busy};
   +      read_value = {27'b0, err_seen, rdb_double, rdb_single, rdb_ready, busy};
   +  always_ff @(posedge clk) begin
   +    if (!rst_n) begin
   +      err_seen <= 1'b0;
   +    end else if (east_err) begin
   +      err_seen <= 1'b1;
   +    end
   +  end

``acl_regs`` gains an input ``east_err``, which ``bodrog_acl`` connects to
its own output. No port of either level changes.

Model, bench and interface
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both changes show at the ports, so the copy's model, bench and interface
notes follow them:

* The model adds a row read of a double-error word to the DED range of its
  bank: to the upper bound when the command is accepted, to the lower
  bound when the read is done.
* The bench records the first result with ``east_err`` after each core
  reset. A ``STATUS`` read must show ``err_seen`` set when that result came
  more than two edges before the access started, and clear when there was
  none by its end. ``STATUS`` bits 31 to 5 must still read 0.
* The interface notes add ``err_seen`` to the ``STATUS`` fields and the
  counting of row reads to the error counters.

Each check failed once on a bad input. The copy's bench with the
released RTL stopped in the ``ecc`` run on ``STATUS.err_seen clear after
the error result at edge 13274``. With the new top but the released bank
it stopped on ``CNT_0 reads SEC 0 DED 0; counts since the last read are
SEC 0..0 DED 1024..1024``.

Patches
-------

The patches are ``eco/acl_bank.eco`` and ``eco/bodrog_acl.eco`` on the
branch, each with its Boolean reasoning in a comment block. Net names of
the logic differ from one build to the next, so ``eco/write_patches.py``
derives the patches from a layout's DEF files. It takes the nets on
register pins by name, and finds the two decoded nets of the top (the
read qualifier ``read_access & !count_wait[1]`` and the ``STATUS``
decode) by simulating the cone of ``reg_rdata[3]`` and ``reg_rdata[4]``
with random register values. At the bank it finds the one pin where
``lookup_e4`` enters the cone of the DED counter and snapshot, and stops
if there is not exactly one.

The spare flop has only QN, so each patch stores the next value and reads
the inverted output. The bank's flop takes ``NAND2(D of read_e4, QN of
raw_e3)``, so its QN is ``bank_rst_n & |read_select_e3 & !raw_e3`` one edge
later. At the top an ``AOI21`` of the flop's QN, ``!east_err`` and ``!rst_n``
gives ``rst_n & (err_seen | east_err)`` on D.

Three things changed in the top patch while it was tried on an earlier
snapshot of the top:

* A tap on the QN of ``u_combiner.east_err``, a small flop that drives the
  port, took the ``east_err`` port path from 173.0 ps to -69.7 ps when
  direct, and to -21.3 ps through a buffer 65 um away. ``east_err`` is now
  taken from the port net, after its output buffer.
* With the reset taken straight from the QN of ``core_rst_n_s2`` and the
  new flop on the leaf of ``reg_rdata[4]``, the reset path into the flop
  failed hold by 31.5 ps at FF. Moving the flop to the clock leaf of
  ``core_rst_n_s2`` fixed the hold, but the extra loads on that leaf and
  on the QN delayed the reset tree, and the ``reg_rdata[22]`` path went
  from -20.6 to -44.5 ps.
* The reset now comes from a leaf of the tree 20 um from ``reg_rdata[4]``,
  and the flop is back on the leaf of ``reg_rdata[4]``. The reset path
  into the flop has 45.8 ps of hold.

Runs
----

The trials run on the release candidates, bank b37 and top t26, whose
final folders were copied unchanged into a released folder beside the
build (``ECO_BASE``). The patches were derived from those DEF files. The
stage ran in the copy, 4 threads on cores 3 to 6, in 14 s for the bank and
79 s for the top, equivalence check included.

The copy's ``build/acl_bank/final`` holds the released bank, since the
top's stage reads its views from there through the top's platform
copy. The platform depends on the bank's abstract and Liberty files,
whose rules lead back to the whole bank flow, so make was told to take
those three files as they are (``-o`` on each). The platform was then
made again from the released views.

============ ===== ============================== ============ =========== ==========
Level        Gates Spares                         Wire added   Base layers Equivalence
============ ===== ============================== ============ =========== ==========
acl_bank     3+1   group 02: nand2_0, nand2_1,    99 um        pass        EQUIVALENT
                   inv_0, dff_0
bodrog_acl   6+1   group 28: inv_1; group 29:     697 um       pass        EQUIVALENT
                   dff_0, aoi21_0; group 57:
                   nand2_1, inv_0, inv_1, oai21_0
============ ===== ============================== ============ =========== ==========

Wire added is the change in routed length of the changed nets, from the
base DEF to the ECO DEF. In the bank the spares lie 4.9 to 17.8 um from
the centres of their pins. At the top the inverter that taps ``east_err``
lies 63.8 um from its pins, and the NAND2 of the ``STATUS`` decode 32.3 um;
no group lies nearer to the register file's read decode.

Nets rerouted, by the stage's net check:

* Bank, 12: ``_0408_``, ``_0409_``, ``_2959_``, ``net1591``,
  ``clknet_leaf_132_clk`` and the four new nets from the patch;
  ``spare_g02_tie``; moved to make way, ``_2695_`` and
  ``g_pair[2].u_pair/_0383_``.
* Top, 20: ``_13436_``, ``_13728_``, ``_13904_``, ``net14701``,
  ``east_err``, ``clknet_leaf_60_clk`` and the seven new nets from the
  patch; ``spare_g28_tie``, ``spare_g29_tie``, ``spare_g57_tie``; moved to
  make way, ``_10495_``, ``_14326_``, ``net7258`` and ``net9241``, each with
  its pins unchanged and its changed wire within 2 um of a changed named net.

The base-layer check found 35,099 components at the bank and 269,598 at
the top, each with the same master, location and orientation in the ECO
layout. The router's DRC report after the incremental route is empty at
both levels.

Timing
------

The stage times both layouts on their own extraction, setup at SS and
hold at FF, with the functional mode's constraints:

============ ====== ============ ============ ==========
Level               WNS SS (ps)  TNS SS (ps)  Hold FF
============ ====== ============ ============ ==========
acl_bank     base   37.2         0.0          10.6
acl_bank     ECO    37.2         0.0          10.6
bodrog_acl   base   42.8         0.0          15.1
bodrog_acl   ECO    30.2         0.0          15.1
============ ====== ============ ============ ==========

The bank keeps its slack. At the top the worst path of the ECO layout is a
read path of the register file (``reg_rdata[2]``), which the taps of the
``STATUS`` decode load.

Failed attempts, and what was fixed
-----------------------------------

The top trial failed twice before it passed, and each time the stage or
the patch's choice of tap was changed, not a check:

1. On t25 the stage timed with the flow's constraints, which leave
   ``scan_en`` free and so time the shift paths at the functional period.
   Its base already read -5.9 ps, and the ECO -32.1 ps, on read paths that
   the sign-off had at +14.6 ps. The stage now reads the functional mode's
   constraints (4b4c51c). The low base margin itself came from hold
   buffers that the top's hold ECO had put on those paths, which the
   rebuilt top t26 no longer has (runs/spare_cells.rst).
2. On t26 the first patch took the ``STATUS`` decode from the output of an
   AND4x1 (``_13727_``), 32 um from the nearest free NAND2. The added wire
   took the stage's worst setup slack from +42.8 to -12.5 ps on
   ``reg_rdata[2]`` and ``reg_rdata[1]``. The patch generator now takes a
   decode whose driver is an x1 cell from its inverse where an x2 or
   stronger cell drives that, through a spare inverter
   (``hit_tap = INV(_13728_)``, the INVx2 after the AND4x1). That left
   +30.2 ps. The spare plan was not changed: a group nearer to this decode
   would shorten the wire, but the read paths would still need a strong
   tap.
3. With that patch the net check failed once: the router rerouted about
   10 um of ``_08142_``, an M6 and M7 net 3 to 5 um from the new wires,
   beyond the check's 2 um allowance. Handing the neighbouring nets to the
   router as first nets did not change that. The stage now routes the
   changed nets on M2 to M5 (4c61207), the net check passes, and only
   four neighbours moved, each within 2 um.

Sign-off configuration of the copy
----------------------------------

The copy's sign-off files judge the ECO layouts:

* ``files.def`` and ``files.gds`` are the stage's ECO DEF and GDS in the
  copy's ``build/eco/LEVEL``.
* ``files.synth`` is the changed RTL synthesized by the project's
  synthesis target in the copy (2 s for the bank, 3 s for the top), since
  ``equiv`` compares the final netlist with that netlist and ``rtl``
  with the design's Verilog, which is the copy's changed RTL.
* ``[frozen]`` takes the released DEF as the start and keeps ports,
  placement, base layers, pins, pin order and outline, so the sign-off
  makes its own base-layer comparison.
* The top's ``acl_bank`` macro points at the released bank's abstract,
  GDS and Liberty views.
* The ``[[rebuilt]]`` entries of the hand-off views are removed in the
  copy. The stage writes no hand-off views, and they are not rebuilt
  for a trial, so these entries could not be met.
* The copy's pending row for the top's ``levels`` now gives the trial's
  reason. The top carries the released bank, whose run was made on the
  released bank RTL, while the copy's bank RTL holds the bank's trial
  change, so no bank run matches that GDS and RTL.

Whole sign-off runs
-------------------

Each ECO layout had a whole sign-off run from the copy, one at a time, each
with its own output folder:

.. code-block:: text

   cd COPY && signoff run signoff/acl_bank.toml --out .../trial_acl_bank
   cd COPY && signoff run signoff/bodrog_acl.toml --out .../trial_bodrog_acl

============ ========================== ========= ========= ========== ======== =========
Level        Verdict                    Setup SS  Hold FF   Power      DRC      frozen
============ ========================== ========= ========= ========== ======== =========
acl_bank     OPEN on goals, 28 passed   +43.0 ps  +12.0 ps  70.24 mW   clean    0 changes
bodrog_acl   OPEN on levels, 29 passed  +38.2 ps  +12.9 ps  583.19 mW  clean    0 changes
============ ========================== ========= ========= ========== ======== =========

Setup and hold equal those of the released b37 and t26 to the tenth of a
picosecond; the worst paths are elsewhere. ``equiv`` proved every output
and register of each ECO netlist equal to the synthesized changed RTL,
``gatesim`` ran the copy's bench on the ECO netlists from three random
starts and from all ones, and ``frozen`` found no change of ports,
placement or base layers against the released DEF. In ``rtl``, 976 of
1,437 register next states of the bank and 8 of 6,229 of the top rest on
random cycles, not on a proof. The bank's run is open on its die-area
goal, as the released bank's is. The top's ``levels`` is open because the
copy's bank RTL holds the bank's trial change while the top carries the
released bank. Lock, antenna, rebuilt and faults had nothing to judge in
the copy (no lock folder beside it, no antenna rules in the kit, no
hand-off views listed, no fault listed). A first whole run of the top
used a configuration from before the west input registers were listed as
clocked apart, and failed the port skew of ``clk`` as t26's first run did;
it was stopped and run again after the copy took in main.

Checks seen failing
-------------------

* Equivalence: the bank patch on the released bank, checked against the
  released bank RTL, is NOT-EQUIVALENT. The checker names the new flop
  ``spare_g02_dff_0`` as a register without partner and the moved pin
  of ``_3428_``.
* Bench: the copy's bench with the released RTL stopped in the ``ecc``
  run on ``STATUS.err_seen clear after the error result at edge 13274``.
  With the new top but the released bank it stopped on ``CNT_0 reads SEC
  0 DED 0; counts since the last read are SEC 0..0 DED 1024..1024``.
* Net check: see below.

Fix of the net check
--------------------

The net check took the backslashes out of the DEF's names but not out
of the patch's, so a patch that named a register with a bus index by its
escaped name failed, although the stage applied it. The check now reads
both sides the same way (1d739aa). A test patch that puts two inverters
in front of ``req_key_e2\[3\]$_DFF_P_/D`` on the released bank, named
with its escapes, read before the fix:

.. code-block:: text

   FAIL: req_key_e2\[3\]$_DFF_P_/D is on no net of the base layout

and after it passes with 4 changed nets. The same patch with that D pin
connected to the wrong new net still fails:

.. code-block:: text

   FAIL: net t_n: pins differ from the base with the patch applied, extra [], missing [('req_key_e2[3]$_DFF_P_', 'D')]
   FAIL: net t_p: pins differ from the base with the patch applied, extra [('req_key_e2[3]$_DFF_P_', 'D')], missing []

The top patch still moves the driver of the D net of ``reg_rdata[4]``
rather than the D pin, as it was written before the fix.

Not checked
-----------

* The four-state runs did not run on the ECO netlists.
* Hand-off views of the ECO bank were not built, so no top was checked
  with the changed bank.
* The equivalence check of the top holds the control rule off.
