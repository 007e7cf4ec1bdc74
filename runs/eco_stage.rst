Metal-only ECO stage
====================

We wrote the ECO stage (``make bank-metal-eco``, ``make top-metal-eco``)
and ran it on test patches while the spare-enabled layouts were being
built. The runs used copies of the final databases under a scratch
folder, never the build folders, with 4 threads on cores 3 to 6. The
integration notes describe the patch format and the stage.

Bases
-----

============================== ===================================== ===========
Base                           Spares                                Used for
============================== ===================================== ===========
bank b36 (release 1.0)         4 groups added in a scratch copy      first tests
bank with spares, first build  13 groups                             neutral patch
bank with spares, second build 13 groups                             none, see below
bank with spares, third build  13 groups                             all checks
top with spares                54 groups                             top run
top t24 (release 1.0)          none                                  buffer bypass
============================== ===================================== ===========

The second spare-enabled bank did not pass the equivalence check on its
own: with an empty patch the checker found the eight SRAM clock pins
different, with the macro clock tap ``clkbuf_macro_tap_0`` fed by
``load_slew3287`` from a data net (``net1410``) rather than the register
tree. The third build, a few minutes later, has the tap on
``clknet_2_0_0_clk`` and passes. The stage was not at fault, and no
record was kept of that layout.

Test patches
------------

The neutral patch puts an INV and a NAND2 with both inputs joined
between ``req_key_e2[3]`` (net ``_0207_``) and its load ``_3353_/A``,
and adds a flop on ``_0204_`` clocked from ``clknet_leaf_35_clk`` that
drives nothing. It changes no function, so the equivalence check runs
against the unchanged RTL. The wrong patch keeps the INV alone, which
inverts the signal. At the top the same pattern sits between
``u_xbar.req_key_e1[184]`` and ``_18137_``, and a second patch bypasses
the repair buffer ``rebuffer10008`` for one load.

========================= ===== ========== ============ ========= =============
Run                       Gates Changed    Base layers  Nets      Equivalence
                                nets
========================= ===== ========== ============ ========= =============
bank, neutral             3     6          pass         pass      EQUIVALENT
bank, wrong               1     3          pass         pass      NOT-EQUIVALENT
top, neutral              3     6          pass         pass      EQUIVALENT
top t24, buffer bypass    0     3          pass         see below not run
========================= ===== ========== ============ ========= =============

On the bank the three gates went to group 00, 7.2, 1.4 and 6.1 um from
their pins. At the top the INV and NAND2 went to group 23 (40.3 and
1.0 um), and the flop to group 07, 83 um from the centre of its data
driver and its leaf clock buffer. A bank run takes 11 to 13 s from the
patch to the equivalence verdict, and a top run 40 to 47 s.

The neutral change cost the path into ``_3353_/A`` 68.5 ps at SS
(arrival 404.6 to 473.0 ps) and 18.0 ps at FF (184.4 to 202.4 ps), on
each layout's own extraction. The path kept 556.9 ps of setup slack.

Neighbours moved by the router
------------------------------

The first top run (t24, buffer bypass) failed the net check as it was
then written, on a net that the patch does not name:

.. code-block:: text

   Changed nets: 3
     _16701_                                  patch
     net10008                                 patch
     net6203                                  not named
   FAIL: 1 nets changed that neither the patch nor a used spare's tie names

The router had moved a jog of ``net6203`` from M5 to M3, 39 nm to the
west, where the new wire of ``_16701_`` passes. Setting dont_touch on
every other net before the detailed route left the same change, so the
router keeps no neighbour fixed. The check now passes a net that the patch does not
name only when its pins are unchanged and every changed piece of its
wire lies within 2 um of a changed piece of a named net, and lists it
as moved. On the same layouts it reads:

.. code-block:: text

   net6203                                  moved to make way
   Named in the patch: 2, tie nets of the used spares: 0, moved within 2 um of them: 1
   PASS: only the patch's nets, the used spares' tie nets and their close neighbours changed

Checks seen failing
-------------------

Each check was given one bad input, on the neutral run of the third
bank build (``ECO_OUT`` under the scratch folder, named ``OUT`` here).

Base layers, with ``_3353_`` moved in a copy of the ECO DEF:

.. code-block:: text

   $ python3 scripts/check_eco_base.py OUT/base.def moved.def
   moved    _3353_ (24678 8910) N -> (999 8910) N
   Base layers: 35528 components in the base, 35528 in the ECO layout, 1 differences
   FAIL: the ECO layout does not keep the base layers

Changed nets, with one wire segment of ``_0001_``, 85 um from the
change, deleted in a copy of the ECO DEF:

.. code-block:: text

   $ python3 scripts/check_eco_nets.py OUT/base.def rerouted.def OUT/patch.eco OUT/acl_bank_map.txt
   Changed but not named: 1
     _0001_
   FAIL: 1 nets changed that neither the patch nor a used spare's tie names

The same check with a patch that names a connection the layout lacks
(``connect eco_nand A _0204_`` added):

.. code-block:: text

   FAIL: net _0204_: pins differ from the base with the patch applied, extra [], missing [('spare_g00_nand2_1', 'A')]
   FAIL: net eco_key_n: pins differ from the base with the patch applied, extra [('spare_g00_nand2_1', 'A')], missing []

Equivalence, with the wrong patch: the check found the two netlists
unequal, named ``spare_g00_inv_1`` on net ``eco_key_n`` as the suspect,
exited 1, and make stopped the stage (the check's lines are in
tools/logs/eco_equivalence_wrong_patch.txt).

The unused spare flops show up in that diagnosis as registers without a
partner, and they did not make the neutral run fail.

The stage's own checks of the patch each stopped a run with a bad
patch: an unknown function (``MUX2``), a pin that the function lacks, an
unknown net, an unknown instance, a NAND2 with input B open, a pin
connected while still on its net, a clock pin disconnected, and 14 DFF
gates where the bank has 13:

.. code-block:: text

   ECO: gate f13: no free spare of function DFF is left (the patch asks for 14)
   ECO: req_key_e2[3]$_DFF_P_/CLK is part of the clock tree, which a metal change cannot alter

Not checked
-----------

- No patch added a register to the RTL, so the equivalence check's
  pairing of a new RTL register with a spare flop is untried. The
  trial changes are to cover it.
- The ECO GDS was streamed but not run through the sign-off DRC or LVS,
  and no sign-off run was made on an ECO layout.
- The top's equivalence job holds the control rule off, so glitches and
  clock crossings are unchecked there.
- No ECO route left a violation, so the stage's stop on a routing fault
  (``DESIGN_drc.rpt`` not empty) was not seen. The router stop on a pin
  without access (DRT-1231) that the tool notes mention was not met.
- Spare placement was taken as the flows build it. The top flop that
  landed 83 um from its pins suggests a stretch of the top with no
  free flop nearby, which the spare check of the flows should judge.
