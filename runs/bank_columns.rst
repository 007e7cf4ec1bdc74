Bank logic columns
==================

The first global route of the bank (run b01, commit bbea525) overflowed by
17,805 tracks, worst on M3. The router reported 583 nets that had to leave
an 11 um logic column, from (104.9, 17.7) to (116.8, 102.1) um, against
417 tracks across its foot (the router's lines are in
tools/logs/bank_columns_b01.txt).

The RTL formed the bank result as a flat AND of eight vectors and a flat
8:1 read mux, so both words of each pair left their column (240 wires)
besides the 128 write-data wires, the addresses and the controls. The
utilization rule had also widened the pin-edge keep-out to 3.3 um, which
left about 4.4 um of rows in each column for two decoders.

Fixes, in order:

* RTL: ``acl_bank_pair`` holds a pair's decoders, E4 registers and a single
  120-bit bus that carries the pair's AND on a lookup and the word read
  otherwise. Synthesis keeps its borders. About 280 wires now leave a
  column. Overflow 16,719 (b02): the cells still spilled out of the column.
* Floorplan: each pair's cells are fenced into its column, and the
  keep-out is back to 1 um. Overflow 10,218 (b03), now at the column foot
  and inside the decoders' own wiring.
* Columns of 15 um and a taller strip (64 rows, 2 um below the SRAMs).
  Overflow 4,208 (b04), then 3,486 (b05). The remaining hot spots are in the
  strip where the four pair buses and the write data run along the bank.

The column width is now set by the decoders' wiring rather than by the wire
count at the foot. With a bank netlist of 8,572 cells (1,367 um2 with scan
flops, about 45% of the planned 19,000 cells), the starting utilization is
17.5% against the specification's 53%: the outline is fixed by the SRAM row
and the routing room of the columns and strip, not by cell area. This miss
is listed as pending.

The worst setup slack at global route moved from -54 ps (b04) to -219 ps
(b05) on one write-data net that the router detoured through the crowded
strip (1.6 ns slew on a 119 fF load); repair after global routing is still to
run.
