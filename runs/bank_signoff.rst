Bank sign-off on the adopted outline
====================================

The adopted outline (b31, runs/bank_outline.rst) was rebuilt in the
project's build at the flow's 8 threads and signed off four times, each run
fixing what the one before showed.

b32: the adopted floorplan with the b18 clock settings. The whole run failed
only the clock slew check: 14 of 1,436 clock pins over 60 ps at typical, the
worst 72.3 ps at ``g_pair[3].u_pair/data_b_e4[18]``, in the routed columns::

  fail slew/func/TT: 72.321 ps (at most 60), g_pair[3].u_pair/data_b_e4[18]$_DFF_P_/CLK; 14 of 1436 pins over

Its tree had 594 buffers for 1,436 sinks, 152 of them driving one load, and
the clock ECO stage was run only at the top.

b33: the tree in LVT buffers with a slew aim of 60 ps at SS and clusters of
up to 32 sinks over 40 um (232 buffers, 176 to 192 ps at placement), and the
clock ECO stage at the bank too. Trials of the settings at the tree stage
alone: RVT buffers with larger clusters gave 216 to 236 ps, larger buffers
changed nothing, LVT took 70 ps off. One ECO round left four pins at 57 ps at
typical on the flow's extraction (sign-off reads about 3 ps more), so the
stage now takes up to three rounds. Everything passed but the views held
against the committed copies, which were older.

b34 and b35 ordered the scan chains by clock leaf. In b35 the sign-off's
equivalence check failed on ``wd_in[48]`` of all eight SRAMs: a chain ended
on ``mnt_wdata_e2[48]``, whose output buffer also drove the SRAMs, and the
reordering had moved that buffer's input to the new last flop::

  fail macros: 8 of 1112 macro inputs differ from the synthesised netlist: g_sram[7].u_sram.u_mem/wd_in[48], ...

The chain's end is now traced back only through buffers that drive nothing
else, and b36's equivalence check passes. b35's ECO had also left one leaf
with a single sink at 60.3 ps; a leaf buffer with one sink now moves beside
it.

b36 (commit 9ea8bbb for the flow, views from e338073): SIGNOFF OPEN, 28
checks passed, with the die-area goal the only open item (signoff/pending).

===================== ========== ========== ==========
Figure                b18        b33        b36
===================== ========== ========== ==========
Outline (um2)         20,129     17,815     17,815
Setup, SS             +91.4 ps   +96.3 ps   +28.6 ps
Hold, FF              +10.6 ps   +9.2 ps    +9.5 ps
Power at workload     68.73 mW   70.25 mW   70.19 mW
Cell area             1,600.7    1,597.6    1,613.7
Hold buffers          771        n/a        499
===================== ========== ========== ==========

b32's power was 73.87 mW with the RVT tree of 594 buffers; the LVT tree
took 3.6 mW off. b36's setup margin is smaller than b33's: its worst path
runs from SRAM 1's read data through pair 0's decoder to its E4 register,
the same kind of path, on a different placement of the decoder.

The mutation check leaves one survivor at the bank: ``bank_rst_n`` stuck at
1 in the reset of ``read_e4`` and ``lookup_e4``. Without that reset the bank
puts out one stray ``ret_rdb`` in the first cycle of its reset, which reaches
the top's return register while the top is still in reset for at least five
more edges, so no port of the top differs. The testbench now resets the
design across a row read of bank 0 at every stage, and a trial copy with
the fault showed the stray pulse absorbed. Only a bench at the bank's own
ports could see it. The bar (29 of 30 caught, at least 85%) is met.
