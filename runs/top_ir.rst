Top IR drop with the banks' own power
=====================================

Run t15 counted each bank at an estimated 48 mW (its eight SRAMs at 5 mW
and 8 mW of logic) and read 2.30% on VDD and 1.89% on VSS. The bank's own
sign-off run b16 then measured 68.7 mW on the same workload, so the top's
configuration now counts each bank at that figure. Run t16
(``signoff run ... --only power,ir`` on the t15 layout, commit after
049cfd2)::

  PASS  power        4 of 4 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.2951 % (at most 2.5), 23.1 mV at g_bank7.u_bank7 (514.611, 75.141)
          fail drop/VSS: 2.7047 % (at most 2.5), 18.9 mV at u_bank2 (514.718, 310.1)
  figures: power_mw=572.17

==================== ============ ============
Figure               t15          t16
==================== ============ ============
Bank power           48 mW (est.) 68.7 mW
Total power          406 mW       572 mW
Drop VDD             2.30%        3.30%
Drop VSS             1.89%        2.70%
==================== ============ ============

The worst drops sat over the banks. The remedies named then were a denser
bump pitch or wider M8 and M9 straps at the top and a grid layer between M1
and M5 in the bank; the bank's grid is in bank_grid.rst.

Where the top's drop came from
------------------------------

The current file of t16 showed the bank current entering the top's grid
along one M6 strap through each bank's middle (y = 57.84 um over the south
banks, 327.84 um over the north ones), with 2.5 to 3 mA through each M5-M6
via and M6-M7 via on that strap and next to nothing on the other M6 straps
over the bank::

  M5,554.2780,57.8400,M6,554.2780,57.8400,2.678e-03
  M6,554.2780,57.8400,M7,554.5360,57.8400,2.723e-03
  M7,446.5360,45.9750,M7,446.5360,47.0400,2.442e-03

The IR analysis draws a macro's current at the middle of each of its supply
pin shapes, and the bank's abstract gave each strap as one shape over the
bank's full height. On silicon the top feeds each strap at every M6 crossing
(10.8 um apart), so the abstract that the top reads now cuts each supply
strap into pieces of the top's M6 strap pitch (flow/top/bank_abstract.tcl).
The pins' metal is unchanged.

A second fault was in the bump model: the feed points stood 12.5 um off the
crossings of their rail's M8 and M9 finger groups, so each bump fed only the
edge of one M8 finger. The points are now generated from the grid settings
(scripts/bump_sources.py, checked in CI) at the crossings. The check
failed, as it should, on a copy of the configuration with one feed point
moved from (30.00, 30.00) to (30.00, 19.00)::

  FAIL /tmp/bad.toml: its power sources differ from the bump grid's

Trials on the t15 layout, with the sign-off's own IR scripts and inputs
changed one at a time:

=============================== ======= =======
Model                           VDD     VSS
=============================== ======= =======
t16 as run                      3.30%   2.70%
bumps at the crossings          3.10%   2.65%
strap pins cut at 10.8 um       1.79%   1.54%
both                            1.73%   1.49%
=============================== ======= =======

Runs
----

t17 is the top laid out again with the b17 bank and both changes, checked
with ``--only power,ir``: 1.62% (VDD) and 1.21% (VSS), 571.3 mW in all.
Added to the bank's own drop in b18 (0.21% and 0.20%), each rail stays
under 3%. The top's pending IR rows were removed.

The cut pins are a closer model, not an exact one: the analysis now feeds
each piece at the M6 crossing nearest its middle, and the bank's own
analysis takes its straps as ideal, so the resistance of a bank strap
between two crossings is counted at neither level. With 64 straps a rail
in the bank and about 98 mA a bank, a piece carries about 0.15 mA over
about 40 ohm, fed from both ends, which is of the order of 0.1%.
