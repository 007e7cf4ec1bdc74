Bank sign-off b16
=================

Whole sign-off run of the bank at commit 6bccb38, with the 65% port
budgets, the testbench that builds and the mutant tests of the error sweep.
The figures were recorded into runs/signoff.csv. Verdict with the pending
rows updated: open on IR drop and DRC. Excerpt::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  drc          3 of 4 items passed
          fail rule/V1.S.3: 32 of 'Min. corner-to-corner spacing between two V1
          instances ... : 30nm' at (20.10, 49.39) in acl_bank ...
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.5027 % (at most 0.5), 10.5 mV at clkbuf_leaf_54_clk
          fail drop/VSS: 1.234 % (at most 0.5), 8.64 mV at clkbuf_leaf_8_clk

Figures: setup slack +57.0 ps, hold slack +11.6 ps, power 68.7 mW (the
eight SRAMs at 5 mW each and 28.7 mW of logic), cell area 1,607.9 um2,
8,530 cells after synthesis.

The gate simulation and power checks now pass, so their pending rows were
removed. The IR drop is three times the bank's 0.5% share. The worst
points are clock buffers along the foot of the SRAM row, where the cells'
M1 rails run between the M5 straps with no grid layer between M1 and M5.
M2 rails under the M1 rails, or M3 straps across the strip, are the
remedies to try next; they were not run in this session. The V1 spacing
markers are a rule that the router does not check; cell padding in the
decoder rows is the next step. Neither was attempted, so both stay listed.
