Clock latency across both levels
================================

``clk`` enters at the south edge and runs through the top's tree to the
top's own registers and to the clock pin of each of the eight banks. Each
bank's own tree then takes it to the bank's registers and its eight SRAMs.
The sign-off command measures one level at a time, with the bank as its
timing view at the top, so the latency from the ``clk`` port to a register
inside a bank is measured only by ``make clock-latency``
(scripts/clock_latency.tcl and scripts/clock_table.py). Its table is
build/checks/clock/latency_table.txt.

Method
------

- One timer session for each mode and corner, with the inputs of the flat
  timing: both final netlists as the sign-off exported them, each corner's
  SPEF (each bank copy's under its instance path), the top's constraints of
  the mode and propagated clocks.
- The latency of a clock pin is the arrival of the rising edge at the root
  port, read with the 5% on-chip variation derates removed. The late
  arrival of a setup path is 5% longer. The sign-off's clock arrival figure
  is the mean of its early and late arrivals under the derates, which the
  flat session reproduces at FF (333.4 ps for the top's ``clk`` registers),
  so it reads about 2% under the figures below.
- A bank's clock pin is hierarchical and has no arrival of its own. It is
  read at the input of the bank's first clock buffer, which the pin drives
  through a stub of a few microns.
- The groups are the top's registers, each bank copy's registers, each bank
  copy's SRAM clock pins, and all of them together. Skew is the latest
  minus the earliest pin of a group.
- The check fails when a group is empty, a bank's clock pin has no arrival,
  a register has no clock or no rising edge of it, a register is clocked on
  the falling edge, the parasitics read with warnings, or a session is
  missing or has a line that the table script cannot parse.
- Hold buffers are the cells that the repair names ``hold<N>``, counted in
  each level's final netlist. The hold margin is the worst hold slack of
  the flat session, with its derates.

Before and after
----------------

The "before" figures are from bank run b18 (commit 14fc5e5, DEF written at
05:09 UTC on 2026-12-25) and top run t19 (commit 25a8140, DEF written at
05:59 UTC); the "after" figures from bank run b36 and top run t24 (commit
0d18261), after the clock tree changes of runs/top_rebuild.rst. ``func`` and
``shift`` give the same figures. Latencies are in ps. Power is the sign-off's
figure at the workload.

====================================================== ======== ============ ============
Figure                                                 Corner   b18, t19     b36, t24
====================================================== ======== ============ ============
``clk`` at the top's registers, mean                   SS       583.4        425.9
``clk`` at the top's registers, earliest to latest     SS       558.2-615.7  383.7-467.0
``clk`` at the bank registers, mean                    SS       592.9        430.9
``clk`` at the bank registers, earliest to latest      SS       574.7-604.7  402.5-461.0
``clk`` at the SRAM clock pins, mean                   SS       585.7        408.4
``clk`` at the bank clock pins                         SS       361.4-375.5  230.5-253.7
Inside a bank, register mean less pin                  SS       219.9-224.6  184.3-186.3
Skew inside one bank copy                              SS       18.0         34.3
Skew over every ``clk`` pin of both levels             SS       57.5         83.3
``pclk`` at the top's registers, mean (skew)           SS       172.9 (3.1)  171.0 (1.7)
``clk`` at the top's registers, mean                   FF       340.0        258.8
``clk`` at the top's registers, earliest to latest     FF       322.6-358.1  234.5-294.6
``clk`` at the bank registers, mean                    FF       354.5        265.8
``clk`` at the bank registers, earliest to latest      FF       339.3-365.1  249.8-291.0
``clk`` at the SRAM clock pins, mean                   FF       354.9        250.2
``clk`` at the bank clock pins                         FF       219.5-230.0  144.4-152.5
Inside a bank, register mean less pin                  FF       128.0-130.0  115.0-115.8
Skew inside one bank copy                              FF       16.8         32.6
Skew over every ``clk`` pin of both levels             FF       42.5         60.1
``pclk`` at the top's registers, mean (skew)           FF       103.5 (2.3)  107.0 (1.5)
Hold buffers in the top                                         7,292        3,094
Hold buffers in the bank (each copy, eight copies)              771, 6,168   499, 3,992
Flat hold margin                                       FF       +7.5         +9.5
Power at the workload, top with its banks              TT       572.3 mW     583.1 mW
====================================================== ======== ============ ============

The latency of the top's registers fell by 158 ps at SS (27%): 130 ps of it
before the bank pins, from the clock entry at the middle of the south edge
and the LVT tree, and 36 ps inside each bank, from the bank's smaller LVT
tree. The hold buffers fell from 13,460 to 7,086 over the whole design, and
the flat hold margin rose from +7.5 to +9.5 ps. Skew rose: the west input
registers are built 30 ps ahead of the others on purpose (383.7 ps is one of
them), and a bank's own registers now spread over 34 ps, against 18 ps with
the deeper RVT tree. The power rose by 10.8 mW, of which 11.7 mW is the eight
banks' own rise from the new floorplan (runs/bank_signoff.rst).

Before, the worst flat hold path at FF ran from ``u_fold.ret_vec_e6[367]``
(QN) to the scan input of ``u_fold.ret_vec_e6[369]``, in both modes, a scan
hop between two clock leaves. After, it runs from
``u_bank0/req_key_e2[40]`` to the scan input of ``u_bank0/req_key_e2[44]``,
inside a bank. The bank's hold buffers were 587 BUFx2 and 184 BUFx4 before
and 154 and 345 after.

Gated registers in shift
------------------------

In ``shift`` the first runs failed, because the rising edge of ``clk``
reached none of the 1,920 carry-entry registers behind the sixteen clock
gates (``u_fold.g_entry[*].vector[*]``)::

  FAIL clk in shift at SS: 1920 clock pins of the top registers see no rising edge, such as u_fold.g_entry[0].vector[0]$_DFF_P_/CLK

The gate's Liberty model has three arcs from CLK to GCLK: two for the
falling output, each with a condition on ENA and SE, and one without a
condition that carries both edges. The timer takes an arc without a
condition as the default for the conditional ones, and drops it when case
analysis makes one of the conditions true. ``scan_en`` at 1 makes
``ENA + !ENA * SE`` true, so only the falling edge passed the gate. The
gates pass the clock in shift, so the flat sessions now hold the gates' SE
pins at 0 in ``shift`` (scripts/flat_design.tcl), which keeps the arc without
a condition, and no register is left without its clock edge. The shift
constraints themselves are unchanged.

Seen failing
------------

A copy of the t19 top netlist with the clock pin of ``u_bank0`` cut
(``.clk()``) was given to the target through ``FLAT_TOP_NETLIST``. The
first session stopped::

  Error: clock_latency.tcl, 92 u_bank0/clk: 1 loads inside the bank, reached by 0 clocks ()
  make: *** [scripts/checks.mk:74: .../clock/func_slow.txt] Error 1

Each session took about 1.5 minutes and 2 GB on three cores, and the four
took 441 s with the table.

Not measured
------------

- The typical corner, which the sign-off's clock slew limit uses.
- Latency under the derates. Only the hold margin is read with them.
- The falling edge, which no register uses.
