Top sign-off on the b18 bank
============================

The top was laid out again on the views of bank run b18 (M2 rails, sixteen
straps a pair), with the bank abstract's supply straps cut at the M6 pitch,
the bumps over their rails' finger crossings, and the clock ECO stage after
detailed routing. This record follows top_closure.rst and top_ir.rst.

t18: partial runs and the first whole DRC
-----------------------------------------

t18 (commit 14fc5e5) was checked in two partial runs, ``--only
clocks,slack,power,ir`` and ``--only drc``, each with a folder of its own.
The clock ECO stage found no clock pin over its 55 ps target, and the
sign-off's clock slew check passed, so the three pins at 63.6 ps of t15 are
gone with the new tree::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  figures: power_mw=572.08 period_ns=0.941 setup_slack_ns=0.056207 hold_slack_ns=0.00845

Clocks and IR passed apart from the rows still pending when that run began
(IR 2.08% on VDD and 1.79% on VSS). The worst IR point is no longer over a
bank but at clock buffers in the top's own rows (clkbuf_6_0_0_clk at 38.8,
121.8 um); the drop over the banks is about 5 mV.

The DRC ran on all 484 windows that the command draws at this size, in 34
minutes on ten cores. One rule beyond a stock block's was left::

  OPEN  drc          3 of 4 items passed, 2038 s
          fail rule/V4.S.1-2-3: 6 of 'Min. spacing between V4 : 33nm' at (223.84, 109.86) in
          bodrog_acl, (348.44, 109.86) in bodrog_acl, (475.07, 109.86) in bodrog_acl and 3 more

All six stood on the pin edges of the south and north banks. The top's
router had dropped a V4 cut onto a bank pin 30 nm from the bank's own V4
under that pin, which the abstract does not show. The abstract copy now
obstructs V4 over the pin row (commit 25a8140). The raw window reports held
many more markers (GCUT.AUX.1, M4.W.5 and others), but those lay in the
margins around the windows, where a shape is drawn without its neighbours;
the command does not count them, and in the full GDS the M4 pads that they
named are merged with their wires.

The project's own checks on t18 passed: flat timing (func setup +49.8 ps
at SS, hold +8.5 ps at FF), the scan shift simulation of both levels and the
target checks. The IR sum check failed once, correctly, because the top
counted each bank at 68.7 mW against the 68.72 mW of b18; the top now
counts 68.73 mW.

t19: whole run
--------------

t19 is the top laid out with the V4 obstruction (commit 25a8140) and
checked by a whole ``signoff run --record`` on fifteen cores.

The layout's own steps: the router ended with no violation, and the clock
ECO stage again found no clock pin over 55 ps. The run passed every check
(excerpt of build/signoff/bodrog_acl)::

  PASS  slack        42 of 42 items passed, 158 s
  PASS  mutants      2 of 2 items passed, 412 s
  PASS  lvs          7 of 7 items passed, 616 s
  PASS  routing      6 of 6 items passed, 618 s
  PASS  clocks       16 of 16 items passed, 682 s
  PASS  ir           2 of 2 items passed, 720 s
  PASS  drc          3 of 3 items passed, 1502 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bodrog_acl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ =========== =========== ===========
Figure                       t15         t18         t19
============================ =========== =========== ===========
Setup, func, SS (ps)         +66.4       +56.2       +62.4
Hold, FF (ps)                +5.1        +8.5        +7.5
Setup, shift, SS (ns)        +6.19       n/a         +6.17
Clock-pin slew at TT         63.6 ps     pass        pass
IR drop VDD / VSS            3.30/2.70%  2.08/1.79%  2.08/1.79%
DRC beyond stock rules       not run     V4 (6)      none
Power (mW)                   572         572.1       572.3
============================ =========== =========== ===========

The t15 IR figures are those of t16, with each bank at its measured power.
``make project-checks`` on b18 and t19 then passed all six checks: flat
timing (func setup +50.8 ps, hold +7.5 ps; runs/flat_timing.rst), the scan
shift simulations (four bank chains and the top's chains, no bit wrong),
the target checks, the IR sum (worst 0.99% on VDD over u_bank0 and 1.00% on
VSS over g_bank7.u_bank7, against 3%) and the bump source check.

The DRC deck ran on the 484 windows that the command draws (a fifth of the
die); the rest of the GDS was not checked by it. The top's hold margin at
FF is small (+7.5 ps), on a scan path inside the fold
(u_fold.ret_vec_e6[367] to ret_vec_e6[369] through SI).

Clean rebuild
-------------

``make signoff`` was run on a fresh clone of commit b6435cf with an empty
build folder (39 minutes, about 6.4 CPU-hours). The bank's final netlist,
DEF, LEF and the three timing views came out identical, byte for byte, to
those of b18, and both sign-off runs ended in SIGNOFF PASS with their
record checks matching runs/signoff.csv (19 of 19 items at the bank, 21 of
21 at the top). The project checks then failed on the target check, which
found no testbench logs::

  bodrog_acl  latency          FAIL missing input: build/tb/smoke.log
  bodrog_acl  throughput       FAIL missing input: build/tb/smoke.log

make signoff now runs the testbench and its four-state runs ahead of the
target check (commit 0872bb6), and on the same clone the eight project
checks passed.
