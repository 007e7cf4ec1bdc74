Bank power grid
===============

Run b16 left the bank 1.50% (VDD) and 1.23% (VSS) of IR drop against its
0.5% share, and 32 markers of V1.S.3 in the windows that the DRC deck
checked. Both came from the grid.

Cause
-----

The worst points of b16 were leaf clock buffers in the strip's top row, at
the foot of the SRAM row, where each column's leaves stand side by side
(eleven of them within 7 um at x = 115 to 122 um, about 210 uA in all).
The cells' only rail was M1, at 1.268 ohm a square and 18 nm wide, or about
70 ohm/um, between M5 straps 6.05 um apart::

  clkbuf_leaf_54_clk,VDD,M1,119.5020,17.2800,0.689481
  clkbuf_leaf_57_clk,VDD,M1,119.3400,17.2800,0.689481
  clkbuf_3_1__f_clk,VDD,M1,72.5760,17.2800,0.689676

Every V1.S.3 marker lay at the x of an M5 strap (20.10, 26.34, 68.60,
74.65 um and so on, repeating with the pair pitch), where the strap's via
stack puts bare V1 cuts on the M1 rail beside the router's own V1 cuts.
The rule is on corner spacing between V1 cuts that have no M2 end-cap, and
the router does not check it.

Trials on the b16 layout
------------------------

The b16 database was given a new grid (the old special wires removed, the
grid generated again) and the sign-off's own IR scripts were run on it with
the new straps as sources. These are trials on a layout whose cells were
placed for the old grid, not sign-off runs.

======================== ========== ==========
Grid                     VDD        VSS
======================== ========== ==========
M1 rails, 8 straps (b16) 1.50%      1.23%
M1+M2 rails, 8 straps    0.61%      0.47%
M1+M2 rails, 12 straps   0.37%      0.37%
M1+M2 rails, 16 straps   0.29%      0.22%
======================== ========== ==========

Runs
----

b17 (M2 rails, twelve straps a pair) came out at 0.505% on VDD, at a
level-3 clock buffer in the same row (clkbuf_3_1__f_clk, 3.53 mV), with VSS
under the share. Its V1.S.3 markers were gone, since the rails' V1 cuts now
lie inside the M2 rail. Hold closed with only 2.5 ps.

b18 has sixteen straps a pair, with the offset that keeps them furthest
from the SRAM edges (0.55 um from the nearest pin edge), and a hold margin
of 15 ps in place of 10. Sign-off (commit 14fc5e5, recorded)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS acl_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ ========= ========= =========
Figure                       b16       b17       b18
============================ ========= ========= =========
IR drop VDD                  1.50%     0.505%    0.21%
IR drop VSS                  1.23%     pass      0.20%
V1.S.3 markers               32        0         0
Setup slack (ps)             +57.0     +83.5     +91.4
Hold slack (ps)              +11.6     +2.5      +10.6
Power (mW)                   68.7      68.9      68.7
Cell area (um2)              1,607.9   1,608.5   1,600.7
============================ ========= ========= =========

The sixteen straps cost the router more passes (1,102 markers after its
first pass, none after the fifth), and setup at global route read -34.3 ps
after repair, which extraction turned into +91.4 ps at sign-off. Not
checked: the DRC deck ran on 44 of the bank's 220 windows, as the sign-off
draws them, and the bank's IR analysis takes its straps as ideal sources,
so the strap resistance between the top's M6 crossings is in neither
level's figure.
