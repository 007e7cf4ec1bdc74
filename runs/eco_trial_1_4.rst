ECO stage trial on release 1.4
==============================

Release 1.4 folded the 1.3 change into the RTL, so the 1.3 patches can no
longer serve as the stage's trial (design review, finding U5). We tried the
metal-only ECO stage on 1.4's final layouts with a patch at each level that
changes no function, and judged each trial layout against the RTL in
``rtl/``. Each patch puts an inverter pair in front of one load of a register
and adds a flop that drives nothing.

The bases are the final layouts of release 1.4, the bank b41 and the top
t33. The DEF checksums are in each patch's header (bank ``4aa0f010e5fd1b7f``,
top ``909caee35977caf3``). The generator was first run on t30, the first top
of 1.4; the top's patch was written again from t33 with the same register,
load and group, and every figure below is from b41 and t33. The runs used 4
threads.

Targets
-------

================================  ==================================================
Target                            Does
================================  ==================================================
``make eco-patch-check``          writes both patches from the final DEFs into
                                  ``build/eco/patches`` and compares them with
                                  ``eco/acl_bank_trial.eco`` and
                                  ``eco/bodrog_acl_trial.eco``
``make eco-trial``                the stage with each committed patch on a copy of
                                  its level's final layout, in
                                  ``build/eco/acl_bank_trial`` and
                                  ``build/eco/bodrog_acl_trial``
``make eco-timing``               each patch gate timed on the trial layouts, both
                                  modes, setup at SS and hold at FF, held to 20 ps
                                  and 5 ps
================================  ==================================================

The top's patch is applied to the top alone. It reads the unchanged bank's
abstract and timing views from a platform copy in ``build/eco/trial_platform``
and merges the bank's own stream. The stage runs depend on the content of
their inputs, the final layouts included. The final layouts and the bank's
views are summed as files and never named as prerequisites, because their
rules lead back to the level flows.

Patches
-------

``eco/write_trial_patches.py`` reads both final DEFs. A register qualifies
when its QN net has one load besides the scan chain, that load is a gate and
no repeater, every path from the load reaches a register's D within two
gates, and the register's clock pin is on a clock net. A spare group
qualifies when both its inverters and its flop are free. The generator takes
the register and group with the least distance from the group's centre to the
register plus to the load, with ties broken by gate count and name. The flop
takes the register's QN as D and the register's clock leaf, and its QN is
left open.

============ =========================== ================ ============================= ==========
Level        Register                    Load             Spares (distance to pins)     Nets
============ =========================== ================ ============================= ==========
acl_bank     ``mnt_op_e2[0]``, one gate  ``_3701_/A``     group 06: inv_1 15.4 um,      5
             to the next register        (NOR2x1)         inv_0 7.0 um, dff_0 14.0 um
bodrog_acl   ``u_fold.beat_vec_e7[24]``, ``_26722_/A``    group 53: inv_1 10.4 um,      5
             two gates                   (NOR2x1)         inv_0 3.7 um, dff_0 11.0 um
============ =========================== ================ ============================= ==========

The changed nets at the bank are ``_0396_`` (the register's QN),
``clknet_leaf_100_clk``, ``trial_inverted``, ``trial_restored`` and
``spare_g06_tie``. At the top they are ``_03908_``, ``clknet_leaf_56_clk``,
the two new nets and ``spare_g53_tie``. The router moved no other net at
either level.

``make eco-patch-check`` failed once, when the header wording of the
generator had changed after the patches were committed, and printed the
diff. With the patches written again it passes:

.. code-block:: text

   PASS: the committed trial patches are those written from the final layouts

Checks
------

============ ========================= ======================== ====================== ===========
Level        Base layers               Changed nets             Equivalence            Router DRC
============ ========================= ======================== ====================== ===========
acl_bank     pass, 35,014 components,  pass, 4 named and 1 tie  EQUIVALENT, exit 0     empty
             0 differences             net, 0 moved
bodrog_acl   pass, 265,574 components, pass, 4 named and 1 tie  EQUIVALENT, exit 0     empty
             0 differences             net, 0 moved
============ ========================= ======================== ====================== ===========

The equivalence check compares with registers free, not paired one to one,
and with scan held off. The bank's check compared 1,275 points (163 outputs
and 1,112 SRAM pins), and the top's 1,824 points (48 outputs and
1,728 bank pins). The netlists hold 16 and 60 more registers than
the RTL, which are the spare flops, the trial flop among them. Since nothing
reads the trial flop, it reaches no compared point and needs no partner.

The check did not end undecided. The case of release 1.3 that did (try 7 of
the top patch) fed logic from a flop with no partner in the RTL, while this
flop drives nothing. No other form of the flop was tried. To see the check
fail on the 1.4 bank, we applied the patch with ``pair_second`` left out,
so that ``_3701_/A`` took the inverted QN. The base-layer and net checks
passed and the equivalence check stopped the stage with NOT-EQUIVALENT
(exit 1).

Timing
------

The stage's own lines, functional mode on each layout's extraction:

============ ====== ============= ============ ============
Level               Setup SS (ps) TNS SS (ps)  Hold FF (ps)
============ ====== ============= ============ ============
acl_bank     base   67.6          0.0          15.8
acl_bank     trial  67.6          0.0          15.6
bodrog_acl   base   75.6          0.0          15.1
bodrog_acl   trial  75.6          0.0          15.1
============ ====== ============= ============ ============

``make eco-timing`` times every gate of both patches in both modes, setup
at SS and hold at FF, and passes. Its timing script first stopped at the
trial flop, since it asked every gate for an output net; it now times a flop
that drives nothing at its data input, as it times every flop:

.. code-block:: text

   level       gate          cell   spare                net              wire um  func setup   func hold shift setup  shift hold
   acl_bank    pair_first    INV    spare_g06_inv_1      trial_inverted       0.3       648.5        42.0      9707.5        42.0  g06
   acl_bank    pair_second   INV    spare_g06_inv_0      trial_restored      18.8       648.5        77.9      9707.5        77.9  g06
   acl_bank    trial_flop    DFF    spare_g06_dff_0      open                 0.0       648.5        42.0      9707.5        42.0  g06
   bodrog_acl  pair_first    INV    spare_g53_inv_1      trial_inverted       0.3       585.6        36.5      9644.6        36.5  g53
   bodrog_acl  pair_second   INV    spare_g53_inv_0      trial_restored       6.9       585.6        49.3      9644.6        49.3  g53
   bodrog_acl  trial_flop    DFF    spare_g53_dff_0      open                 0.0       585.6        36.5      9644.6        36.5  g53
   PASS: 6 gates, every path at least 20 ps of setup at SS and 5 ps of hold at FF in both modes

The worst paths start at the patched register. At SS they end at the next
register (``raw_e3`` in the bank, ``u_fold.final_vec_e8[24]`` at the top). At
FF the worst hold of the first inverter and the flop is the scan path from
the register's QN to the next flop's SI, which the patch only loads. The
pair's paths into the next register keep 77.9 ps and 46.4 ps of hold.

Not checked
-----------

- The stage counts a spare as used only when its output is on a net. A later
  patch on a trial layout would take the trial flop as free and pull its D
  and clock off their nets. This was not run.
- No sign-off run was made on a trial layout. The GDS was streamed but had
  no DRC or LVS run.
- The top's equivalence job holds the control rule off, so glitches and
  clock crossings are unchecked there.
- The top was patched with the bank unchanged. No trial combined a patched
  bank with the top.
