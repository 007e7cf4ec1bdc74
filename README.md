# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
as eight hardened bank partitions (`acl_bank`) around a top (`bodrog_acl`),
closed at 1.2 GHz (833 ps) and signed off at that speed grade and at the
mission's 1.0625 GHz (941 ps), and handed to chip integration as a hard
block.

![Routed top with its eight banks, t46 of release 1.6 (make top-picture)](runs/bodrog_acl_routed.png)

**Status: release 1.6 in progress; release 1.5 (commit 632fe85) stays the
released block.** Release 1.6 times the kit's typical-only SRAM at its slow
and fast corners in the sign-off itself, with one derate pair taken from
the kit's standard cells, and closes the 1.2 GHz grade on it with the same
function, ports, cycle counts, footprint, pins and bumps; see Release 1.6
below. Its layouts, bank b68 and top t46, are signed off at 833 ps
(`acl_bank_1200`, `bodrog_acl_1200`) and at 941 ps (`acl_bank`,
`bodrog_acl`): the bank's whole runs are open only on its die-area goal
(17,815 um2 against 14,900), and the top's on `levels`, which stays open
while the bank's run is. The clean build of release 1.6 from a fresh clone
and its release runs are not yet made. Each configuration's rows are in
`signoff/pending`. The design is not signed off: only SIGNOFF PASS counts.
The figures below are from the whole runs of b68 and t46 recorded in
`runs/signoff.csv` (bank at c265fb8 and 55a355f; top at dee76a6, run
again with no register listed as clocked apart and the same figures) and
from the project's checks on the same layouts at dee76a6 (18 of 18 at
941 ps); the layout record is runs/release_1_6.rst.
Figures that rest on the SRAM's timing are estimates, since the derate
pair is the cells' ratio and not the SRAM's. Release 1.4 (7dd6857) and
release 1.5 (632fe85) are built from their own commits (`make release-1.4`,
`make release-1.5`), as release 1.3 is (`make release-1.3`).

## Targets and results

Each figure is from the run named beside it, on the layouts b68 and t46 at
each grade, with the SRAM derate pair; release 1.5's (b47 and t38, on the
typical SRAM view) stand beside them.

| Target | Limit | 1.2 GHz, 833 ps | 1.0625 GHz, 941 ps | Release 1.5 (833 / 941 ps) | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | >= 0 | bank +18.8 ps, top +27.3 ps (func), +6.28 ns (shift) | bank +56.6 ps, top +135.3 ps (func), +6.28 ns (shift) | bank +29.8 / +89.2, top +6.8 / +114.8 ps | whole runs of b68 and t46 |
| SRAM read into E4, slow corner with the pair | >= 0 | +30.0 ps (bank class session and flat timing) | +138.0 ps (bank class session) | -70.2 / +37.8 ps | `make bank-classes`, `make flat-timing` |
| Hold at FF | >= 0 | bank +16.1 ps, top +6.8 ps | bank +16.1 ps, top +6.8 ps | +15.4, +10.5 ps | whole runs |
| Flat timing, both levels, both modes and corners | >= 0, every placement | +30.0 ps setup, +6.8 ps hold; every placement positive | +138.0 ps setup, +6.8 ps hold; every placement positive | +9.9 / +117.9, +10.8 ps | `make flat-timing` at each grade |
| Result latency | <= 11 cycles | 10 | 10 | 10 | bench at each period |
| Lookups per cycle, sustained | >= 1.0 | 1.0000 over 12,830 cycles | 1.0000 over 12,809 cycles | 1.0000 | bench `workload` |
| Bank die area (goal) | <= 14,900 um2 | 17,815 um2, open | 17,815 um2, open | 17,815 um2 | b68 |
| Bank starting utilization | 53% | 25.5%, listed miss | the same | 24.7% | floorplan check |
| Die aspect ratio, channels | about 1.6:1, <= 12 um | 1.600:1, 11.964 um | the same | the same | `make target-check` |
| SLVT share | <= 35% of cells | bank 10.8%, top 9.3% | the same | bank 5.7%, top 13.0% | `make target-check` |
| Static IR drop, bank | <= 0.5% | 0.295% | 0.268% | 0.443% / 0.392% | b68, lookups window |
| Static IR drop, top | <= 2.5% | 2.32% VDD, each bank at 81.51 mW | 2.06% VDD, each bank at 72.30 mW | 2.20% / 1.95% | t46, lookups window |
| IR drop, bank, strap and top over it | <= 3% a rail | 2.66% VDD, 2.74% VSS | 2.36% VDD, 2.43% VSS | 2.84% / 2.51% VDD | `make ir-check` at each grade |
| Clock-pin slew at TT | <= 60 ps | bank 38.6 ps, top 51.0 ps | the same | 59.85, 48.8 ps | whole runs |
| DRC | no class beyond a stock block's | none, on the windows that the sign-off draws | the same | none | whole runs |
| Power over the sustained lookups | (reported) | bank 81.51 mW, top 676.2 mW | bank 72.30 mW, top 599.8 mW | 82.67 / 73.33, 686.5 / 608.9 mW | whole runs |
| Clock balance, flat, SS | top's registers less banks' within +/-10 ps | -8.2 ps (every top register) | the same | +4.0 ps (west registers apart) | `make clock-latency` |
| Skew over every register `clk` pin, flat, SS | <= 8.85% of the period | **79.0 ps of 73.7 ps, listed miss** | 79.0 ps of 83.3 ps | 56.5 ps | `make clock-latency` |
| Port registers (608 west inputs, 14 east outputs) from their own mean, flat | <= 30 ps at SS and FF | 8.2 ps (SS), 7.0 ps (FF); their mean 25.0 ps ahead of the top's at SS | the same | not checked | `make clock-latency` |
| Port registers from the budgets' mean, every register on a port path | <= 5% of the period | 30.6 ps of 41.65 ps (SS) | 30.6 ps of 47.05 ps | west registers listed apart | whole runs (`clocks`) |
| SRAM clock pins ahead of their bank's registers, flat, SS | 20 +/- 10 ps | 19.3 to 24.5 ps | the same | 16.3 to 24.8 ps | `make clock-latency` |
| Bank registers after the bank's clock pin, flat, SS | about 182.0 ps (the top's aim) | 180.2 to 180.9 ps (means of the eight banks) | the same | 180.7 to 188.2 ps | `make clock-latency` |
| Scan | every register on a chain | bank 1,437 of 1,437; top 6,223 of 6,229, the six reset-synchronizer flops left out | the same | the same | stitch logs, `make scan-shift` |
| Spare cells | about 1.5% of placed cells, reach 25 um (bank) and 40 um (top) | bank 16 groups, 1.77%, reach 21.0 um; top 60 groups, 2.32%, reach 36.4 um; none used | the same | 1.88%, 2.28% | `make spare-check` |
| Hold buffers | (reported) | 298 a bank (206 on the E2 inputs), 2,415 at the top, 4,799 over the design | the same | 52, 2,721, 3,137 | `make clock-latency` |
| Hand-off views against flat timing | within 2 ps | every arc of both levels, largest difference 1.65 ps | the same, 1.65 ps | 1.54 ps | `make handoff-check` at each grade |

The bank and top are the same layouts at both grades, so area, DRC, clock
slew, skew, scan and spare figures do not change with the period; timing,
power and IR do.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, revision 1.4), the plan
(`doc/plan.rst`, with the speed grades and the SRAM's derate pair), the
design review (`doc/design_review.rst`, with the reading of release 1.6:
Z1 to Z3, V1 to V5, U1 to U6), the full RTL of revision 1.4 at eight banks,
the testbench with its twelve runs and the bank partition's own testbench
with six, at both periods, nine planted faults that the sign-off's fault
check catches, both levels routed to GDS with no router violation at
833 ps, every register but the reset synchronizers' on a scan chain, spare
cells at both levels, the metal-only ECO stage, the hand-off views of both
levels at both grades with their check, the pin tables and the integration
notes (`doc/integration.rst`). The SRAM read into E4 holds at 833 ps with
the SRAM at the kit's cell ratios (+30.0 ps), which release 1.5 did not.

Open, each listed in `signoff/pending` with its figure, for each
configuration:
- The bank's die-area goal: 17,815 um2 against 14,900. Three floorplan ideas
  were tried and judged at global route (runs/bank_outline.rst); the adopted
  one is 11.5% smaller than the bank of the RTL freeze. A column needs about
  12 um for the 420 nets that pass its decoders and the strip 42 rows for the
  310 nets that cross its middle. A fourth idea, the SRAMs turned a quarter,
  stopped at its trial: no turned SRAM pin can be reached within the kit's
  rules (runs/sram_trial.rst). The goal would need a memory view whose pins
  are not all on one edge and are reached in M4's own direction.
- The bank's starting utilization, 25.5% against 53%, for the same reason.
- The top's `levels` check, which stays open while the bank's own run is.
- At 833 ps, the skew over every register clock pin: 79.0 ps against
  73.7 ps (83.3 ps at 941 ps holds). The free sites beside the top's clock
  buffers, which took the west corner's drop from 2.77% to 2.32%, spread
  the top's tree; t43, without them, had 56.2 ps and failed IR
  (runs/release_1_6.rst, Top). `make clock-latency GRADE=1200` reports it
  open under its row.

Open outside the sign-off, for release 1.6:
- The clean build of release 1.6, its release runs and `make release-1.5`
  are not yet made.

Known weaknesses, not failures:
- The top's `scan_out` is held at its specified 0 in the RTL by
  `make scan-out-rtl` alone: a four-state simulation of the RTL with idle
  functional inputs, through both resets and in both modes. The testbench
  and the bank partition's testbench do not read `scan_out`, and the
  two-state simulator that runs them and the sign-off's bench, gate and
  mutant runs reads an undriven output as 0.
- The top's flow aims the west input registers at the other registers'
  mean on estimated wires, but their branch is faster extracted, with the
  same clock cells: on t46 they lead the others by 2.1 ps estimated and by
  30.9 ps extracted, so the port registers' mean lies 25.0 ps ahead of the
  top's at SS. Sign-off's limit holds them (30.6 ps of 41.65 ps at 833 ps),
  and the plan's 30 ps among themselves holds (8.2 ps); no check holds the
  flow's aim itself.
- The top's mutant draw leaves survivor 18: syndrome bit 4 stuck at 0 in
  the OR that flags a double error in one decoder of bank 3. It changes
  only syndrome 0x10, whose odd weight makes the word's parity 1 and the
  double-error flag 0 either way, so no test can catch it. The sign-off's
  proof found it equivalent in the 833 ps run and did not decide it within
  its minute in the 941 ps run, which therefore counts it a survivor.
- The SRAM's corners are estimated from the kit's standard cells (the
  derate pair); the SRAM has no view of its own at SS or FF.
- The bank's 298 hold buffers (52 on release 1.5): 206 pad the E2 registers'
  inputs from the bank's ports, whose cause was not traced further.
- The bank's band buffers are fed from leaves at the column's foot; their
  inputs reach 60.7 ps at TT (an SRAM clock pin 70.0 ps at SS). The
  sign-off reads register clock pins at TT, where the bank has 38.6 ps.
- The top's hold at FF is +6.8 ps (release 1.5: +10.5 ps), after its hold
  ECO target went from 15 to 10 ps.
- The west input class varies by several ps from one top layout to the
  next (runs/release_1_6.rst, Top); the IR sum 2.74% of 3% rests on a chain
  model of the strap drop (an upper figure).
- The bank bench sweeps every even syndrome and every bit position in each
  of its eight SRAMs, and its reset at its ports. A fault planted in one
  bank instance, the form of the top's mutant draw, is still seen only by
  the top bench, which keeps its quarter sweep in banks 1 to 7
  (runs/bench_1_4.rst).
- The IR estimate before routing (`make bank-ir`, `make top-ir`) does not
  rank placements as sign-off does, so no remedy was chosen from it.
- Review findings R2 and R4 of revision 1.3 are answered in the
  specification, not by a bench run.
- The hand-off check compares the functional views alone; scan shift has no
  view, and the clock pins' own arcs are not compared.
- The DRC deck runs on the windows that the sign-off draws (a fifth of each
  level).

## Metal-only ECOs

Both levels carry spare cells, and `make bank-metal-eco` and `make
top-metal-eco` apply a netlist patch of the project's own format to a copy
of a routed database in metal alone, then check the base layers, the
changed nets and the equivalence of the ECO netlist with the RTL
(doc/integration.rst, Metal-only ECOs). Release 1.3 was made this way
(runs/release_1_3.rst). On release 1.4's layouts the stage is tried with a
patch at each level that changes no function, an inverter pair in front of
one load of a register and a flop that drives nothing, written by query from
the final DEF files (`eco/write_trial_patches.py`). Both pass the stage's
three checks and `make eco-timing` (worst +585.6 ps of setup at SS and
+36.5 ps of hold at FF; runs/eco_trial_1_4.rst).

## Release 1.6 (layouts signed off; clean build not yet made)

Release 1.6 closes the 1.2 GHz grade with the SRAM timed at its slow and
fast corners in the sign-off itself, at both grades, with the function,
cycles, ports, pins, footprint, grid and bumps of release 1.5
(runs/release_1_6.rst):

- SRAM derate pair: the kit's SRAM has a typical view alone. Its arcs get
  one pair taken from the kit's standard cells, measured over 25 cells a Vt
  (`scripts/cell_ratios.py`): delay arcs late 1.10 x 1.417 (the largest
  slow-to-typical ratio) and early 0.90 x 0.745 (the smallest
  fast-to-typical ratio), setup checks 1.10 x 1.417, hold checks 1.10. It is
  written once (`constraints/acl_bank_sram.sdc`) and read by every session
  that times the bank: the flow, each mode and grade of the bank's
  sign-off, the views, flat timing and the hand-off. `make derate-check`
  holds it to the measurement. Every figure that rests on it is an
  estimate, since the ratios are the cells' and not the SRAM's.
- Baseline: release 1.5's bank with the pair missed the SRAM read into E4 by
  70.2 ps at 833 ps (956 ends) and held it by +37.8 ps at 941 ps; the bank's
  sign-off, its class sessions and flat timing agree to 0.1 ps.
- Remedy: the flow's own repair, now that its constraints carry the pair,
  closes the read (+12.3 ps on b50). A larger SRAM clock lead was measured
  (up to 68 ps, but it moved the registers' mean by 12.8 ps) and not
  needed, and the correction was not retimed: the RTL is revision 1.4,
  unchanged.
- Bank clock (b68): the tree builder keeps its cells out of the column
  fences, so the registers up a column were clocked from leaves at its
  foot over wires of up to 80 um (59.85 ps of slew on b47). They now get a
  leaf buffer for each band of 6 um ahead of the tree, at most 24 registers
  each, which the tree balances: 38.6 ps of slew, the bank's latency
  182.1 ps at SS (181.0 on b47). The SRAM branches' taps and buffer sizes
  are chosen against the registers' mean with each choice in place; the
  SRAM pins lead the bank's registers by 19.3 to 24.5 ps, flat (aim 20 ps).
  The bank repairs hold once more after its clock ECO.
- Top (t46): laid out again on the new bank's views with the same aim for
  the banks' clock pins. The west registers are aimed at the other
  registers' mean on estimated wires (a 10 ps lead left the live map's read
  1.3 ps short), and the routed stages read the port budgets again on their
  extraction, which brought the flow's reading of the west inputs within
  1 ps of the sign-off's. Four free sites beside each clock buffer and a
  10 ps hold target at the ECO keep the west corner's drop under 2.5%. The
  sign-off configuration lists no register as clocked apart, so its port
  register limit holds the west registers too.
- Reviews: the plan's Z1 to Z3 and two readings of the changes from a fresh
  context (V1 to V5, U1 to U6), each answered in doc/design_review.rst.
- Hand-off: the bank's written constraints carry the pair; the views,
  netlists and scan orders of both levels are new, and the pins, the top's
  abstract, the footprint and the supply are not (doc/integration.rst,
  Release 1.6).

Not done yet: the clean build from a fresh clone (`make signoff`, `make
handoff`, the release runs of both levels at both grades) and `make
release-1.5` (release 1.5 from its own commit); release 1.6 is not yet named
by a commit, and release 1.5 stays the released block.

## Release 1.5

Release 1.5 is commit 632fe85, on which its clean build runs; the commits
after it change records and documents only. It is the block's 1.2 GHz speed grade: the
RTL, the bench, the ports, the cycle counts, the footprint, the pins and the
bumps of release 1.4, with both levels laid out again from synthesis and
closed at 833 ps at SS (runs/release_1_5.rst):

- Speed grades: the flow's constraints are at 833 ps, and each sign-off
  configuration sets its own period for its functional, shift and view
  constraints and its own design file, whose bench runs at that period
  (`acl_bank` and `bodrog_acl` at 941 ps, `acl_bank_1200` and
  `bodrog_acl_1200` at 833 ps with the grade's limits, each SRAM at
  5.65 mW). The bank's 47 ps input credit is in ps at both. Each grade's top
  names that grade's bank run and views and counts each bank at its power;
  `make project-checks GRADE=1200` runs the project's checks on the grade's
  runs and views, and `make signoff` runs both grades, bank before top.
- Baseline: release 1.4's layouts timed at 833 ps missed setup by 29.8 ps
  flat (west input, crossbar, SRAM read, register map), each class one that
  repair or the clock can reach. Laid out again at 833 ps, every class
  closed, so no register moved and the RTL is unchanged (`make
  grade-equivalence` proves each level's final netlist against release
  1.4's, scan held off).
- Power is taken over the sustained lookups, one read a cycle, which drew
  more than the whole workload at both levels (bank 72.92 against
  70.04 mW and top 604.2 against 580.3 mW on release 1.4).
- Bank (b47): setup repair on the global routes changes only the cells of
  failing paths (the cause of release 1.4's 17.3% SLVT; now 5.7%), each
  clock buffer keeps four free sites on either side, which took the drop in
  the lookup window from 0.552% to 0.443%, and the clock ECO makes no twin
  buffer, which had made registers 45 ps late.
- Top (t38): each bank pin is aimed with b47's latency after its pin read
  flat with a first top (182.0 ps). The west registers' lead is aimed at
  10 ps, where 30 ps left the live map's read into the lane selects 5.5 ps
  short; the hold padding of the west inputs took the top's hold buffers
  from 1,475 to 2,721.
- Hand-off: `make handoff-check` passes at its cause (it read outputs below
  their tables' load axis) and compares every arc of both levels' views at
  both grades; the views and constraints of each grade are in
  `build/handoff` and `build/handoff_1200` (`handoff/`, `handoff/1200/`).
- The IR sum counts the bank's strap drop between the top's M6 crossings
  (up to 11.1 mV a bank at the grade), which takes it to 2.84% of 3%.

Its clean build (runs/release.rst) ran `make signoff`, `make handoff` and a
release run of each level at each grade from a fresh clone of 632fe85 with
an empty build folder:

| Step | Outcome |
|---|---|
| `make signoff` (95 minutes) | exit 0; final DEF files equal to b47's and t38's; banks SIGNOFF OPEN at both grades (29 passed, open: goals), tops SIGNOFF OPEN at both grades (30 passed, open: levels); faults 5 of 5 and 3 of 3; record checks match runs/signoff.csv; project checks 17 of 17 at 941 ps and 8 of 8 at 833 ps |
| `make handoff` | exit 0, every view of both levels at both grades |
| `signoff run --release`, bank, 941 ps and 833 ps | SIGNOFF FAIL: goals (die area 17,815 um2 against 14,900); the other 29 checks pass |
| `signoff run --release`, top, 941 ps and 833 ps | SIGNOFF FAIL: levels (the bank's run is not PASS); the other 30 checks pass |

Release 1.4 was built again from a fresh clone of 7dd6857 (`make
release-1.4`, also run inside the clean build) and gave its final DEF files
and netlists byte for byte. CI on a clean clone of main passed 10 of 10.

Against the requirements' exit criteria, as in the earlier releases:
criterion 1 (sign-off passes at both levels) is **missed**, by the bank's
die-area goal alone, at both grades; flat timing across both levels is
clean in both modes and at both corners at both grades (+9.9 ps setup at
833 ps, +117.9 ps at 941 ps, +10.8 ps hold). Criterion 2 (the flat
per-placement table non-negative) and criterion 3 (the same latency to
every bank, one lookup a cycle) are met at both grades.

## Release 1.4

Release 1.4 is commit 7dd6857, on which its clean build ran; the commits
after it add records and documents only. It changes nothing that software or
the chip's floorplan sees (interface document, Revisions; integration
notes, Release 1.4):

- Bench: release 1.3's bench patch folded into `tb/` and `model/`; a
  testbench of the bank partition with the double-error sweep over all 127
  even syndromes and the single-error sweep over all 128 bit positions in
  each of its eight SRAMs, raw reads, counters and the bank's own reset
  (the E4 flags' reset fault is caught at its ports); two top runs for
  review findings R1 and R3; eight planted faults, each failing its run and
  kept as the sign-off's faults (runs/bench_1_4.rst). Mutants: 30 of 30 and
  20 of 20 at both levels.
- RTL: revision 1.3 written into `rtl/`; the nine flops that release 1.3
  added in metal are ordinary registers on the scan chains. The revision 1.3
  sources are kept as a checksummed reference, and four proofs with scan
  held off show the fold (`make fold-equivalence`: both synthesized
  netlists against the reference, both final netlists against release 1.3's
  shipped b37e and t29e).
- Layout: both levels from synthesis on release 1.3's footprint, with their
  pins placed from plans written from release 1.3's final DEF files. The
  bank's functional inputs are credited with 47 ps of earliest arrival,
  which took its hold buffers from 680 to 129; the top's tree is aimed with
  the new bank's latency read flat (177.4 ps, where b37 gave 193 ps), and a
  bank pin's buffer is no longer hung on another branch
  (runs/release_1_4.rst).
- Hand-off: pin tables and the top's abstract equal release 1.3's; every
  timing view, netlist and the bank's abstract obstructions are new; test
  patterns must be written again.

Its clean build (runs/release.rst) ran `make signoff`, `make handoff` and a
release run of each level from a fresh clone with an empty build folder:

| Step | Outcome |
|---|---|
| `make signoff` (46 minutes) | exit 2, on one project check; final DEF files equal to b41's and t33's; bank SIGNOFF OPEN (29 passed, open: goals), top SIGNOFF OPEN (30 passed, open: levels); faults 5 of 5 and 3 of 3; record checks match runs/signoff.csv; project checks 15 of 16, `handoff-check` failing on five early arcs of the top's slow view |
| `make handoff` | exit 0, every view of both levels |
| `signoff run --release`, bank | SIGNOFF FAIL: goals (die area 17,815 um2 against 14,900); the other 29 checks pass |
| `signoff run --release`, top | SIGNOFF FAIL: levels (the bank's run is not PASS); the other 30 checks pass |

Release 1.3 was built again from a fresh clone of 587dc0e and gave its
final DEF files byte for byte (runs/release.rst).

Against the requirements' exit criteria, as in the earlier releases:
criterion 1 (sign-off passes at both levels) is **missed**, by the bank's
die-area goal alone; flat timing across both levels is clean in both modes
and at both corners (+78.2 ps setup, +13.3 ps hold). Criterion 2 (the flat
per-placement table non-negative) and criterion 3 (the same latency to
every bank, one lookup a cycle) are met.

## Release 2.0 plan: the bank turned a quarter (a plan that stopped at its trial)

Release 2.0 was to turn each SRAM of the bank a quarter, pin edges along the
rows, four rows of two facing across two logic channels, for an outline of
about 168 x 86.5 um (14,540 um2) under the goal, and to rebuild the top
around it. Its plan asked first for a small trial through detailed routing.
`make sram-trial` (flow/sram_trial/) lays two facing pairs of turned SRAMs
around one channel, with every SRAM pin wired and each pair's own decoders,
and routes it in detail with its grid check and a drop estimate. Variants
change the strap stride and the way into the pins, and `make
sram-trial-signoff` runs the sign-off's routing and DRC checks on a trial
layout. The record is runs/sram_trial.rst (runs tr8 to trl at commit
414ab66).

- Alignment is settled. Each turned SRAM is moved onto the M4 and M5 tracks
  (origin 0.024 um past the M5 pitch in x, on the M4 pitch in R90 and
  0.008 um past it in MYR90), and the floorplan stops if a pin is off them
  (seen failing with 534 pins off).
- Pin access fails. None of the 1,068 SRAM pins was reached without a
  marker, whether by the router's own way in (2,763 router markers), the
  library's V4 on each pin (2,833), an M4 stub across the pin edge (2,144)
  or a V4 of the design's own whose M4 landing reaches out across the edge
  (1,300). The sign-off's routing check marks the first three at every pin,
  and its DRC deck marks the last at every pin, since M4 running north to
  south must be 44 nm wide and a turned pin is 24 nm. A turned pin edge runs
  along M4, which the kit allows only in its own direction on its tracks,
  and the library via's 46 nm M4 landing enters the macro's obstruction.
- The trial's 8.1 um channel overflowed at global route by 126 tracks with
  its own logic alone, before any of the traffic that would cross it.
- Straps: the grid check passes at every stride, but a strap over nearly
  every supply stripe is needed to join a turned SRAM's supply metal, and
  the straps' ends meet the pins. The trial's drop figures hardly moved with
  the straps, their cause was not found, and they are not used.

So the plan stops at its trial, as it provides where pin access cannot be
made. No floorplan of the whole bank or the top was drawn, no RTL changed,
the review of the new floorplans was not held, and the nine flops of
release 1.3 stayed unscanned spares until release 1.4 wrote them into the
RTL. The fourth attempt is recorded in
runs/bank_outline.rst, and the pending rows' reasons name it. A fresh
clone of main at cabfb1d, after the trial, ran `make signoff` with exit 0
and gave release 1.3's final DEF files byte for byte (runs/release.rst).

## Release 1.3

Release 1.3 is commit 587dc0e. It makes the two functions of revision
1.3 of the interface in metal alone on release 1.2's layouts, b37 and t29,
which the flow rebuilds byte for byte (`make eco-base-check`):

- For software: a row read (operation 0) that finds a double error counts
  in its bank's DED counter, so a scrub leaves a count in `CNT_b`; raw reads
  and single errors stay uncounted. `STATUS` bit 4, `err_seen`, is set at
  the edge that presents a result with `east_err` and cleared only by the
  core reset; the specification gives its read window and what software
  must do (interface document, Error counters and Error result flag). `ID`
  reads as in 1.2, and the Revisions section gives a probe that tells them
  apart.
- For integration: no port, pin, outline or supply changes. The pin tables
  and the top's abstract are unchanged, the top's timing arcs move by
  0.31 ps at most and the bank's by 3.83 ps, and the top's mode constraints
  count the port budgets from another register (doc/integration.rst,
  Release 1.3). The nine new flops are on no scan chain.

| Level | Patch | Spares | Checks |
|---|---|---|---|
| acl_bank | row-read flag and the DED step's OR: 3 gates and a flop | group 02 | base layers equal (35,099 components), 12 changed nets (2 neighbours moved within 2 um), equivalent to the changed RTL |
| bodrog_acl | `err_seen` from `east_err`'s next value, carried across the die by two BUFs, and its term at an AND5 input with 213 ps of slack: 6 gates and a flop | groups 28, 43, 29, 57 | base layers equal (264,530 components), 25 changed nets (8 neighbours moved within 2 um), equivalent to the changed RTL |

Every changed path has at least +86.8 ps of setup at SS and +45.6 ps of
hold at FF in both modes (`make eco-timing`), where release 1.2's trial
patch left +1.4 ps; eight patches were tried at the top, and the record
gives each with what limited it (runs/release_1_3.rst). The whole runs b37e
and t29e end as 1.2's did: bank SIGNOFF OPEN on its goal alone (29 passed),
top SIGNOFF OPEN on `levels` alone (30 passed), each with `[frozen]`
finding no change of ports, placement, base layers, pins or outline.

Its clean build (runs/release.rst) ran `make signoff`, `make handoff` and a
release run of each level from a fresh clone with an empty build folder:

| Step | Outcome |
|---|---|
| `make signoff` (42 minutes) | exit 0; base layouts equal to b37 and t29, changed layouts equal to b37e and t29e (final DEF files byte for byte); bank SIGNOFF OPEN (29 passed, open: goals), top SIGNOFF OPEN (30 passed, open: levels); record checks match runs/signoff.csv; project checks 15 of 15 |
| `make handoff` | exit 0, every view of both levels |
| `signoff run --release`, bank | SIGNOFF FAIL: goals (die area 17,815 um2 against 14,900); the other 30 checks pass |
| `signoff run --release`, top | SIGNOFF FAIL: levels (the bank's run is not PASS); the other 31 checks pass |

Release 1.2 was built again from a fresh clone of de1cfa9 and gave its
final DEF files byte for byte; its sign-off runs were not repeated.

Against the requirements' exit criteria, as in the earlier releases:
criterion 1 (sign-off passes at both levels) is **missed**, by the bank's
die-area goal alone; flat timing across both levels is clean in both modes
and at both corners (+43.0 ps setup, +9.9 ps hold). Criterion 2 (the flat
per-placement table non-negative) and criterion 3 (the same latency to
every bank, one lookup a cycle) are met.

## Release 1.2

Release 1.2 is commit de1cfa9. It keeps the RTL, the testbench and the bank
(b37) of 1.1, and rebuilds the top (t29) with its clock tree balanced against
the banks again (runs/clock_balance.rst):
- the west input registers' 30 ps lead is taken out of the tree's own delay
  buffers after the tree is built, where asking the tree builder for it had
  delayed every other register by 30 ps and left the banks behind, and their
  clock leaves move to the centre of their registers;
- each bank's clock pin is aimed at the top registers' mean less the bank's
  own latency after its pin (193 ps), where the tree builder counted the
  bank's latest register (212.6 ps);
- hold repair before routing pads only the ends under its margin;
- `make clock-latency` counts the west input registers apart, `make
  top-clock-report` and `make top-hold-report` give the layout's own clock
  figures and the hold buffers by path class, and the router's own options,
  the synthesis summary and the equivalence log are named through `tools/`.

| Target | t26 (1.1) | t29 (1.2) | Aim |
|---|---|---|---|
| Top's registers less the banks', means, SS, flat | +56.7 ps | +7.1 ps | within +/-10 ps |
| Skew over every `clk` pin, SS, flat | 143.1 ps | 78.1 ps | at most 83.3 ps |
| Hold buffers at the top | 7,165 | 1,761 | at most 3,094 |
| Top cell area | 5,186.7 um2 | 4,794.5 um2 | at most 4,895 um2 |
| Top power at the workload | 583.2 mW | 582.8 mW | not above t26 |

Its clean build (runs/release.rst) ran `make signoff`, `make handoff` and a
release run of each level from a fresh clone with an empty build folder:

| Step | Outcome |
|---|---|
| `make signoff` (38 minutes) | exit 0; bank SIGNOFF OPEN (29 passed, open: goals), top SIGNOFF OPEN (30 passed, open: levels); record checks match runs/signoff.csv; project checks 12 of 12 |
| `make handoff` | exit 0, every view of both levels |
| `signoff run --release`, bank | SIGNOFF FAIL: goals (die area 17,815 um2 against 14,900); the other 29 checks pass |
| `signoff run --release`, top | SIGNOFF FAIL: levels (the bank's run is not PASS); the other 30 checks pass |

The final DEF files of the clean build are identical to those of b37 and t29.

Against the requirements' exit criteria, as in 1.0 and 1.1: criterion 1
(sign-off passes at both levels) is **missed**, by the bank's die-area goal
alone; flat timing across both levels is clean in both modes and at both
corners (+43.0 ps setup, +9.7 ps hold). Criterion 2 (the flat per-placement
table non-negative) and criterion 3 (the same latency to every bank, one
lookup a cycle) are met. Releases 1.0 (0d18261) and 1.1 (9c5f9c0) stay
buildable: a fresh clone of each, built with `make top-gds`, gave the
released final DEF files of both levels byte for byte; their sign-off runs
were not repeated (runs/release.rst).

## Release 1.1

Release 1.1 is commit 9c5f9c0. It keeps the RTL and testbench of 1.0 and
adds:
- spare cells at both levels (16 groups in the bank, 60 at the top; doc/plan.rst, Spare cells), with `make spare-check`;
- the metal-only ECO stage (`make bank-metal-eco`, `make top-metal-eco`) with its base-layer, changed-net and equivalence checks, tried at both levels (runs/eco_trial.rst);
- shift constraints that hold the clock gates' test enables at 0, with `make shift-clock-check`;
- a hold ECO stage at the top that loads both corners and pads only the ends that miss (817 to 141 buffers in that stage), a bank clock ECO aimed at 50 ps, and the west input registers listed as clocked apart in the top's sign-off configuration (runs/spare_cells.rst).

Its clean build (runs/release.rst) ran `make signoff`, `make handoff` and a
release run of each level from a fresh clone with an empty build folder:

| Step | Outcome |
|---|---|
| `make signoff` (41 minutes) | exit 0; bank SIGNOFF OPEN (29 passed, open: goals), top SIGNOFF OPEN (30 passed, open: levels); record checks match runs/signoff.csv; project checks 12 of 12 |
| `make handoff` | exit 0, every view of both levels |
| `signoff run --release`, bank | SIGNOFF FAIL: goals (die area 17,815 um2 against 14,900); the other 29 checks pass |
| `signoff run --release`, top | SIGNOFF FAIL: levels (the bank's run is not PASS); the other 30 checks pass |

The final DEF files of the clean build are identical to those of b37 and t26.

Against the requirements' exit criteria, as in 1.0: criterion 1 (sign-off
passes at both levels) is **missed**, by the bank's die-area goal alone;
flat timing across both levels is clean in both modes and at both corners
(+41.8 ps setup, +12.0 ps hold). Criterion 2 (the flat per-placement table
non-negative) and criterion 3 (the same latency to every bank, one lookup a
cycle) are met.

## Release 1.0

Release 1.0 is commit 0d18261. Its clean build (runs/release.rst) ran
`make signoff`, `make handoff` and a release run of each level from a fresh
clone with an empty build folder:

| Step | Outcome |
|---|---|
| `make signoff` (52 minutes) | exit 0; bank SIGNOFF OPEN (29 passed, open: goals), top SIGNOFF OPEN (30 passed, open: levels); record checks match runs/signoff.csv; project checks 10 of 10 |
| `make handoff` | exit 0, every view of both levels |
| `signoff run --release`, bank | SIGNOFF FAIL: goals (die area 17,815 um2 against 14,900) |
| `signoff run --release`, top | SIGNOFF FAIL: levels (the bank's run is not PASS); the other 30 checks pass |

Against the requirements' exit criteria:
1. Sign-off passes for the bank and the top: **missed**, by the bank's
   die-area goal alone, which leaves both levels open. Flat timing across
   both levels is clean in both modes and at both corners (+28.6 ps setup,
   +9.5 ps hold).
2. The flat per-placement table of worst request and return slack is
   non-negative at all eight placements: met.
3. The testbench sees the same latency (10 cycles) with lanes steered to
   every bank, and one lookup per cycle in the sustained run: met.

The die-area goal was attempted with three different floorplan ideas
(runs/bank_outline.rst) and stays listed with its best figure and cause.
The hand-off, the ECOs and this release go on from the best routed
databases, b36 and t24.


## Building

The tools are named in `tools/` (`tools/README.rst` gives their versions and
the step each runs). The sign-off command `signoff` must be installed; it is
the project's sign-off, and only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make tb` | every testbench run in the simulator |
| `make scan-out-rtl` | the top's `scan_out` in the RTL, in four states: 0 at every edge, in both modes |
| `make bank-views` | the bank from RTL to GDS and its timing views and abstract |
| `make top-gds` | the top from RTL to GDS, with the banks merged |
| `make handoff` | every hand-off view of both levels at both grades, in `build/handoff/` (941 ps) and `build/handoff_1200/` (833 ps) |
| `make handoff-check` | the views against the RTL, the layouts and flat timing (`GRADE=1200` for the grade's) |
| `make flat-timing`, `make flat-reports` | both levels timed together, the per-placement table and the worst paths in `build/handoff/flat/` |
| `make clock-latency` | clock latency and skew across both levels, hold buffers and the flat hold margin |
| `make top-clock-report`, `make top-hold-report` | the top's clock latency as its own layout sees it, at the tree stage and routed; its hold buffers by path class |
| `make spare-check` | count, mix, reach, ties and open outputs of the spare cells at both levels |
| `make shift-clock-check` | register clock pins without a rising edge in `shift`, at both levels and corners |
| `make bank-metal-eco ECO_PATCH=...`, `make top-metal-eco ECO_PATCH=...` | a metal-only ECO from a patch, on a copy of the released layout, with its checks |
| `make eco-trial`, `make eco-timing`, `make eco-patch-check` | the trial patches of release 1.4 applied by the ECO stage, each patch gate timed in both modes, and the committed patches against their generator |
| `make tb-bank` | every run of the bank partition's testbench |
| `make bank-ir`, `make top-ir` | IR estimate on the placed tree, before routing |
| `make reference-check` | the revision 1.3 reference against its sums |
| `make release-1.3` | release 1.3 built from its own commit (587dc0e), checked against its sums |
| `make release-1.4` | release 1.4 built from its own commit (7dd6857), checked against its sums |
| `make release-1.5` | release 1.5 built from its own commit (632fe85), checked against its sums |
| `make grade-equivalence` | the final netlists against release 1.4's, scan held off |
| `make derate-check` | the SRAM's derate pair against the kit's cell ratios it is taken from |
| `make bank-classes` | the bank's sign-off layout timed by path class, with the SRAM classes (`GRADE=1200` for the grade's) |
| `make fold-equivalence` | revision 1.4's netlists against the revision 1.3 reference and release 1.3's shipped netlists |
| `make signoff` | both levels' layouts and views, their whole sign-off runs at both grades, bank before top, then the project's own checks at both grades |
| `make project-checks`, `make project-checks GRADE=1200` | the project's own checks on the mission clock's or the grade's runs and views |
| `make sram-trial` | the trial of turned SRAMs through detailed routing, with its grid check and drop estimate (variants: `TRIAL_BUILD`, `TRIAL_STRAP_STRIDE`, `TRIAL_PIN_ACCESS`) |
| `make sram-trial-signoff` | the sign-off's routing and DRC checks of a trial layout (with the variant's variables) |

`build/` is where everything is built; it may be a link to a larger disk.
