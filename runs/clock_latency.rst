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

Layouts b18 and t19
-------------------

The figures are from bank run b18 (commit 14fc5e5, DEF written at 05:09
UTC on 2026-12-25) and top run t19 (commit 25a8140, DEF written at 05:59
UTC). ``func`` and ``shift`` give the same figures, apart from the gated
registers below. Latencies are in ps.

====================================================== ======== ========
Figure                                                 Corner   b18, t19
====================================================== ======== ========
``clk`` at the top's registers, mean                   SS       583.4
``clk`` at the top's registers, earliest to latest     SS       558.2 to 615.7
``clk`` at the bank registers, mean                    SS       592.9
``clk`` at the bank registers, earliest to latest      SS       574.7 to 604.7
``clk`` at the SRAM clock pins, mean                   SS       585.7
``clk`` at the bank clock pins                         SS       361.4 to 375.5
Inside a bank, register mean less pin                  SS       219.9 to 224.6
Skew inside one bank copy                              SS       18.0
Skew over every ``clk`` pin of both levels             SS       57.5
``pclk`` at the top's registers, mean (skew)           SS       172.9 (3.1)
``clk`` at the top's registers, mean                   FF       340.0
``clk`` at the top's registers, earliest to latest     FF       322.6 to 358.1
``clk`` at the bank registers, mean                    FF       354.5
``clk`` at the bank registers, earliest to latest      FF       339.3 to 365.1
``clk`` at the SRAM clock pins, mean                   FF       354.9
``clk`` at the bank clock pins                         FF       219.5 to 230.0
Inside a bank, register mean less pin                  FF       128.0 to 130.0
Skew inside one bank copy                              FF       16.8
Skew over every ``clk`` pin of both levels             FF       42.5
``pclk`` at the top's registers, mean (skew)           FF       103.5 (2.3)
Hold buffers in the top                                         7,292
Hold buffers in the bank (each copy, eight copies)              771, 6,168
Flat hold margin                                       FF       +7.5
====================================================== ======== ========

The worst flat hold path at FF runs from ``u_fold.ret_vec_e6[367]`` (QN)
to the scan input of ``u_fold.ret_vec_e6[369]``, in both modes. Next come
the scan hops between carry entries 11 and 12 (+8.5 ps). The top's tree
sets the skew over the whole design: its own registers spread over 57.5 ps
at SS, while the eight bank pins lie within 14.1 ps of each other and each
bank adds 18.0 ps of its own. The bank's part, about 222 ps at SS, agrees
with the bank's own sign-off figure of 219.8 ps. The hold buffers are
BUFx2 and BUFx4 cells of the RVT library (3,943 and 3,349 at the top, 587
and 184 in the bank).

Gated registers in shift
------------------------

In ``shift`` the check fails, because the rising edge of ``clk`` reaches
none of the 1,920 carry-entry registers behind the sixteen clock gates
(``u_fold.g_entry[*].vector[*]``)::

  FAIL clk in shift at SS: 1920 clock pins of the top registers see no rising edge, such as u_fold.g_entry[0].vector[0]$_DFF_P_/CLK
  FAIL clk in shift at FF: 1920 clock pins of the top registers see no rising edge, such as u_fold.g_entry[0].vector[0]$_DFF_P_/CLK

The gate's Liberty model has three arcs from CLK to GCLK: two for the
falling output, each with a condition on ENA and SE, and one without a
condition that carries both edges. The timer takes an arc without a
condition as the default for the conditional ones, and drops it when case
analysis makes one of the conditions true. ``scan_en`` at 1 makes
``ENA + !ENA * SE`` true, so only the falling edge passes the gate. The
registers behind it are then left out of every shift check, and the flat
timing counts 1,920 endpoints without a check in ``shift`` (44 in ``func``,
each chain's first scan input, which is false-pathed there).

In a trial session, with the gates' SE pins cased to 0 in a copy of the
shift constraints, the rising edge passed the gates again (GCLK of entry 0
at 422.5 ps at SS) and the timer found no endpoint without a check. The
scan hops between entries are timed in ``func`` with the same clock
arrivals, so the gap hides no hold fault on this layout. The constraints
are unchanged, and the flat timing's new check of registers without their
clock edge fails on the same 1,920 registers.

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
