Clock gates in shift
====================

The top's fold has sixteen clock gates (``u_fold.g_entry[*].u_gate.u_icg``,
ICGx1), and each one clocks 120 carry-entry scan registers
(``u_fold.g_entry[*].vector[*]``, 1,920 in all). ``scan_en`` drives the gates'
SE pins, so in ``shift`` the gates are open and these registers shift like
every other register of the chains.

The gate's Liberty model has three arcs from CLK to GCLK. Two of them carry
only the falling output and have conditions (``ENA + !ENA * SE`` and
``!ENA * !SE``), and the third has no condition and carries both edges. The
timer drops the arc without a condition once case analysis makes one of the
conditions true. The shift constraints hold ``scan_en`` at 1, which makes the
first condition true, so with the kit's libraries as they ship no rising edge
of ``clk`` leaves the gates.

What the top's sign-off times
-----------------------------

The sign-off does time these registers in ``shift``. Its timing sessions read
their own copy of the kit's sequential libraries, in which the condition of
the first arc is removed (ten gate cells in each library file), so the rising
edge passes the gates there. In the release 1.0 run (top t24) each of its
``shift`` sessions lists all 6,236 register clock pins as clocked and holds a
setup and a hold check on the D and SI pins of each of the 1,920 registers,
as in ``func``. The worst SI hold check among them is +19.3 ps at FF and the
worst SI setup check +9.70 ns at SS.

The project's own sessions, the layout and the hand-off's readers use the
kit's libraries as they ship. For them the shift constraints left the 1,920
registers without a clock edge, and only the flat sessions corrected it with a
case analysis of their own. The shift constraints now hold the gates' SE pins
at 0 in the same way. With ENA free, neither condition is then constant and
the arc without a condition stays, with the gate's own delay. The gates'
ENA checks stay in shift too, as in the sign-off before, and pass with
+9.29 ns of setup and +341 ps of hold at SS.

The check
---------

``make shift-clock-check`` runs one timer session for each level and corner
(SS and FF) and counts the clock pins of registers, and the gates' outputs,
that no rising edge of their clock reaches in ``shift``. Each session reads:

- the level's netlist and parasitics of the corner as its sign-off exported
  them (``build/signoff/LEVEL/layout/final.v``, ``parasitics/SS.spef`` and
  ``FF.spef``),
- the macro timing views and the mode's SDC files that the level's sign-off
  file names (``scripts/mode_inputs.py`` reads them from it),
- the kit's cell libraries of the corner as they ship.

It fails on any such pin, on a pin that no clock reaches, on a missing input
or on a line that it cannot parse. Clock pins that are open or tied (the
bank's spare registers) are listed apart and do not fail it. The check runs
in the first group of ``make project-checks``, after the clock latency.

On the committed constraints it failed as expected::

  FAIL clk in shift at SS: 1920 of 6152 register clock pins of the top see no rising edge, such as u_fold.g_entry[0].vector[0]$_DFF_P_/CLK
  FAIL clk in shift at SS: 16 of 16 gate clock pins of the top see no rising edge, such as u_fold.g_entry[0].u_gate.u_icg/GCLK
  FAIL clk in shift at FF: 1920 of 6152 register clock pins of the top see no rising edge, such as u_fold.g_entry[0].vector[0]$_DFF_P_/CLK
  make: *** [scripts/checks.mk:112: shift-clock-check] Error 1

A run from a copy of the tree whose toml pointed at a bank view that was not
there stopped on the missing input::

  Error: shift_clocks.tcl, 33 missing input: build/acl_bank/final/acl_bank_slow.lib

With the SE pins held at 0 every ``clk`` and ``pclk`` pin of the top sees its
rising edge at both corners. The four sessions take about three minutes on
three cores.

Before and after
----------------

"Before" is the sign-off run of t24 on the committed constraints; "after" is
``signoff run --only timing`` on the same layout and bank views (the release
1.0 copies of b36 and t24) with the new shift constraints.

=========================================== ======== ========== ==========
Figure                                      Corner   Before     After
=========================================== ======== ========== ==========
Top clock pins without a rising edge (check) SS, FF  1,936      0
Bank clock pins without a rising edge        SS, FF  0          0
Setup endpoints in ``shift`` (sign-off)      SS      14,344     14,344
Hold endpoints in ``shift`` (sign-off)       FF      14,257     14,257
Worst setup slack in ``shift``               SS      +6.208 ns  +6.208 ns
Worst hold slack in ``shift``                FF      +14.8 ps   +14.8 ps
Worst SI hold slack of the 1,920 registers   FF      +19.3 ps   +19.3 ps
Worst setup slack in ``func``                SS      +54.0 ps   +54.0 ps
Worst hold slack in ``func``                 FF      +14.8 ps   +14.8 ps
=========================================== ======== ========== ==========

The timing-only run passed all eight of its checks (slack, clocks, sdc,
constrained, exceptions, electrical, parasitics, corners) in both modes. The
sign-off figures do not move, and its timed endpoints stay at 28,445, because
the sign-off already timed these registers. Its count of exceptions rises
from 16 to 17 with the new case analysis, which the ``record`` check of the
next whole run will show. The change makes the constraints say the same thing to a timer
that reads the kit's libraries unchanged.

The flat sessions read the top's hand-off copy of the shift constraints. Once
the hand-off is rebuilt from the new constraints, their own SE case analysis
in scripts/flat_design.tcl repeats the one in the file. It is left in place,
since it also stops a session that finds no gate.

Not checked
-----------

- The bank's count is on its sign-off inputs as they stood at the time (the
  run that followed b36), not on b36. The bank has no clock gates, and its
  only clock pins without a clock are its 13 spare registers.
- The top's count after the change read the bank views then in
  ``build/acl_bank/final`` with the t24 netlist. The bank view adds only its
  clock pin to the count.
- The typical corner and ``func`` are not counted. In ``func`` ``scan_en`` is
  held at 0, which leaves the arc without a condition.
- The hand-off copy of the shift constraints (``handoff/bodrog_acl_shift.sdc``)
  was not rebuilt here, so it still lacks the SE case analysis until the next
  ``make handoff`` and ``make handoff-commit``.
