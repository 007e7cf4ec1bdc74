Bank outline
============

The bank's die-area goal is 14,900 um2, the outline that 53% starting
utilization of the frozen scan netlist would give with the SRAMs and
keep-outs of the b18 floorplan. b18 was 193.644 x 103.950 um (20,129 um2):
eight SRAMs of 16.72 x 84 um take 11,236 um2 of it, four 15 um logic columns
about 5,000 um2 and a strip of 64 rows under the SRAM row about 3,350 um2.
Its rows were 17.4% full, so the outline is set by wires, not cells.

Where the wires are
-------------------

scripts/wire_cuts.py counts the nets whose wires cross cut lines of a routed
bank. On b18 (its final DEF):

* The strip's middle carries 476 nets on M2 and M4 (952 tracks under the
  SRAM row): 262 of them are two of the four pair buses, which all run to the
  AND and OR at the centre, and most of the rest are the write data and the
  maintenance fields on their way to the columns.
* Each column carries about 550 nets at 40 um above its foot, against 726
  tracks on M3 and M5 over the column and its two keep-outs. At that height
  130 write-data nets and 20 address and control nets pass on their way to
  the SRAM pins above, and 150 to 175 read-data nets rise from the pins below
  to the decoders, which the placer puts in the middle of the column.

The SRAM's read data leave at the bottom of its pin edge (0 to 37 um), the
write data enter above them (39 to 76 um) and the address, controls and
clock at the top (78 to 84 um), so every input wire of a column passes the
decoders on its way up.

Attempts
--------

Each attempt ran from the floorplan through the clock tree and global
routing with repair, on copies of the flow at 4 threads, and was judged there
before any detailed routing. "Cut" is the router's own count of
the nets that must cross the edge of the area named, against the tracks it
finds there. Slack is at the slow corner after repair, from the flow's
constraints.

1. **Shorter strip.** 64 rows are twice what the strip's cells need. At 44
   rows the strip's middle needs 474 nets across 385 tracks (b19), and
   narrowing the columns to 12 um as well changes nothing there (b20). The
   pair buses and the write data set the strip's height, so a shorter strip
   alone cannot route.
2. **SRAMs turned north to south.** In R180 and MX the read data leave at
   the top of each pin edge and the write data, address and controls enter at
   the column's foot, so the inputs no longer pass the decoders, which move
   up to the read data. The SRAM sits half an M4 pitch higher, because its
   pins lie a quarter pitch above the pitch grid. With 12 um columns and 44
   rows this routed at global route (b21), but the fresh global route of the
   detailed-routing stage overflowed at the strip's middle (445 nets, 370
   tracks), and 10 um columns overflowed there too (b22).
3. **Pair results merged by halves.** The strip's middle carried two pair
   buses of 130 wires because the bank result took all four buses at once.
   ``acl_bank_merge`` combines two buses into one, ANDed on a lookup and ORed
   on a read, exactly as the bank result does, and the bank now merges pairs
   0 and 1 west of the middle and pairs 2 and 3 east of it before the final
   merge, so one bus of each half crosses the middle. This is an RTL change
   after freeze (doc/plan.rst, RTL freeze). With the turned SRAMs the middle
   cut fell by about 100 nets, and the columns became the limit below 12 um.

At the first run with the merge (b23) the worst paths were the scan enable's,
at 65% of the period like the functional inputs, and repair had strung
rebuffers on its tree for a slack of -293 ps. The flow's constraints now
time the test ports from the clock edge, as the top's flow does; the shift
mode keeps their own budget.

===== ======= ====== ======================= ============ ========= ============================
Run   Columns Strip  Outline (um)            Utilization  Setup     Global route
===== ======= ====== ======================= ============ ========= ============================
b18   15 um   64     193.644 x 103.950       17.4%        n/a       routed (sign-off run)
b19   15 um   44     193.644 x 98.550        20.2%        n/a       strip cut 474 nets, 385 tracks
b20   12 um   44     181.764 x 98.550        24.4%        n/a       strip cut 491 nets, 404 tracks
b21   12 um   44     181.764 x 98.550        24.4%        -23.6 ps  routed; strip cut 445 / 370 at the next route
b22   10 um   44     173.772 x 98.550        28.3%        n/a       strip cut 459 nets, 353 tracks
b23   12 um   44     181.764 x 98.550        24.3%        -293.3 ps routed; scan enable tree
b24   12 um   32     181.764 x 95.310        27.2%        n/a       strip cut 384 nets, 316 tracks
b25   10 um   36     173.772 x 96.390        30.7%        n/a       strip cut 344 nets, 296 tracks
b26   10 um   40     173.772 x 97.470        29.4%        n/a       column cut 418 nets, 380 tracks
b27   8 um    40     165.780 x 97.470        35.4%        n/a       column cut 436 nets, 311 tracks
b28   11 um   40     177.660 x 97.470        27.2%        n/a       column cut 489 nets, 417 tracks
b29   12 um   40     181.764 x 97.470        25.2%        n/a       strip cut 364 nets, 361 tracks
b30   12 um   44     181.764 x 98.550        24.3%        +91.0 ps  routed; detailed route clean
b31   12 um   42     181.764 x 98.010        24.8%        +70.2 ps  routed; detailed route clean
===== ======= ====== ======================= ============ ========= ============================

b19 and b20 keep the SRAMs as in b18; b21 and b22 turn them; b23 to b31 turn
them and merge the pairs by halves. b28 and b29 were first run with the
north sliver's obstructions reaching the SRAM corners, where the turned SRAM
has a read-data pin 48 nm under its top edge: b29 then routed globally at
+37.7 ps and left eight M4 spacing markers at those corners in detailed
routing, and b28 routed globally at -64.1 ps. The obstructions now stop
0.1 um short of the corners. Rerun so, b28 and b29 overflowed as in the table,
so 11 um columns and a 40-row strip are at the edge of what routes.

On b31's detailed routing the strip's middle carries 312 nets against 663
tracks and each column at most 424 nets at 40 um, against 582.

Adopted outline
---------------

b31, 181.764 x 98.010 um (17,815 um2), 11.5% smaller than b18: 12 um columns,
a strip of 42 rows, the SRAMs turned north to south and the pairs merged by
halves. It is 20% over the goal of 14,900 um2, and its rows are 24.8% full
against 53%. Both rows stay in signoff/pending.

What limits it: a column needs about 12 um for the 420 nets that pass its
decoders, and the strip about 42 rows for the 310 that cross its middle.
Reaching 14,900 um2 with this SRAM row would take columns of about 6 um and a
strip of about 7 um, so with these SRAMs, whose pins all lie on one long edge,
the goal needs a different macro: one with its pins split over two edges, or
its read data and write data on separate edges.

The adopted bank was rebuilt in the project's own build at the flow's
default of 8 threads (run b32), which gave b31's figures exactly, and signed
off there (runs/bank_signoff_b32.rst).

Fourth attempt: the SRAMs turned a quarter
------------------------------------------

Release 2.0's plan turns each SRAM a quarter (R90 and its mirror), 84 um
wide and 16.72 um tall with its pin edge along the rows. Four rows of two
SRAMs face in pairs across two logic channels, and the traffic between the
channels runs on M5 over the macros. By the plan's arithmetic the outline would
be 168.048 x about 86.5 um, about 14,540 um2, under the goal.

It was judged on a trial of two facing pairs around one channel, through
detailed routing (runs/sram_trial.rst), before any floorplan of the bank:

* Not one of the trial's 1,068 SRAM pins could be reached without a marker.
  The router's own way in left 2,763 markers, the library's V4 laid on each
  pin 2,833, an M4 stub across each pin edge 2,144 and a V4 of the
  design's own, whose M4 landing reaches out across the edge, 1,300. The
  sign-off's routing check marks the first three at every pin, and its DRC
  deck marks the landing at every pin, since M4 running north to south must
  be 44 nm wide and a turned pin is 24 nm. A turned SRAM's pin edge runs
  along M4, which the kit allows only in its own direction and on its
  tracks, and the library's V4 on a 24 nm pin has a 46 nm M4 landing, which
  enters the macro's obstruction.
* The trial's 8.1 um channel at 53.6%, with its own logic and no crossing
  traffic, overflowed at global route by 126 tracks, 84 of its 111 crowded
  gcells inside the channel's rows.
* Joining a turned SRAM's supply metal takes an M5 strap over nearly every
  stripe (860 over four SRAMs still leave 1.8% of one SRAM's VSS metal
  unjoined), and the straps must stop short of the pin edge.

The fourth attempt therefore stops at its trial: no floorplan of the whole
bank was run, and no variant of the idea reached global route, since a bank
whose SRAM pins cannot be reached clean cannot be signed off however its
channels are drawn. The best figure stays b31's outline, 17,815 um2, which
release 1.3 (b37e) keeps.

What limits it: with this macro view in this kit, the SRAMs can only stand
with their pin edges north to south (the first three attempts), where the
columns and the strip set the outline. The goal needs a different memory
view, for example one whose pins lie on an edge reached in M4's own
direction and are split over two edges, or whose read and write data lie on
separate edges.
