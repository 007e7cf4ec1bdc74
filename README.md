# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
at 1.0625 GHz as eight hardened bank partitions (`acl_bank`) around a top
(`bodrog_acl`), and handed to chip integration as a hard block.

![Routed top with its eight banks](runs/bodrog_acl_routed.png)

**Status: release 1.3, SIGNOFF OPEN at both levels, on the bank's die-area
goal alone.** Release 1.3 changes two functions in metal alone on release
1.2's layouts (see Release 1.3 below). The bank's whole sign-off run of its
changed layout, b37e, is open only on its die-area goal (17,815 um2 against
14,900), and the top's, t29e, passes every check but `levels`, which stays
open while the bank's run is open. Both rows are in `signoff/pending`. The
design is not signed off: only SIGNOFF PASS counts. Release 2.0, planned to
reach the die-area goal by turning the bank's SRAMs a quarter, stopped at
its trial (see Release 2.0 plan below): release 1.3 stays the release, and
main builds and signs it off as recorded. The figures below are
from runs b37e and t29e, recorded in `runs/signoff.csv` at commit b175c68,
with the project checks of that commit on the same layouts; b37 and t29 are
release 1.2's layouts, which the flow rebuilds byte for byte as the base of
the change.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | >= 0 at 941 ps | bank +43.0 ps, top +53.7 ps (func), +6.30 ns (shift) | b37e, t29e |
| Hold at FF | >= 0 | bank +12.0 ps, top +8.8 ps | b37e, t29e |
| Changed paths of release 1.3, both modes | >= +20 ps setup at SS, >= +5 ps hold at FF | worst +86.8 ps setup, +45.6 ps hold, over the 11 gates of both patches and the nets they tap | `make eco-timing` on b37e and t29e |
| Flat timing, both levels, both modes and corners | >= 0 | whole design +43.0 ps setup, +9.9 ps hold; worst boundary setup +104.8 ps and hold +16.7 ps over the eight placements (doc/integration.rst, Port budgets) | `make flat-timing` on b37e and t29e |
| Result latency | <= 11 cycles | 10 in every run | bench, b37e, t29e |
| Bank vector to carry file | <= 9 cycles | 8 (E8) | plan |
| Lookups per cycle, sustained | >= 1.0 | 1.0000 over 12,809 cycles | bench `workload` |
| Bank die area (goal) | <= 14,900 um2 | 17,815 um2 (181.764 x 98.010 um), open | b37e |
| Bank starting utilization | 53% | 24.8%, listed miss | b37 (floorplan check) |
| Die aspect ratio | about 1.6:1 | 581.148 x 363.150 um, 1.600:1 | t29e |
| Channels between partitions | <= 12 um | 11.964 um widest | t29e |
| SLVT share | <= 35% of cells | bank 3.0%, top 6.5% | `make target-check` on b37e and t29e |
| Static IR drop, bank | <= 0.5% | 0.47% | b37e |
| Static IR drop, top | <= 2.5% | 2.33% VDD, 1.77% VSS, each bank at 70.24 mW | t29e |
| IR drop, bank and top over it | <= 3% | worst 1.19% VDD (over g_bank7.u_bank7), 1.11% VSS (over u_bank0) | `make ir-check` on b37e and t29e |
| Clock-pin slew at TT | <= 60 ps | bank 58.0 ps, top 45.5 ps | b37e, t29e |
| DRC | no class beyond a stock block's | none in either level, on the windows that the sign-off draws | b37e, t29e |
| Power at the workload | (reported) | bank 70.23 mW, top 582.8 mW with its eight banks (582.8 mW in t29) | b37e, t29e |
| Spare cells | groups of about a dozen, about 1.5% of placed cells, reach 25 um (bank) and 40 um (top) | bank 16 groups, 192 gates, 4 used, reach of the 188 left 22.1 um; top 60 groups, 720 gates, 7 used, reach of the 713 left 37.1 um | `make spare-check` on b37e and t29e |
| Clock balance, flat, SS | top's registers less banks' registers within +/-10 ps (release 1.2) | +7.1 ps (the top's 436.8 ps without the west input registers, the banks' 429.7 ps) | `make clock-latency` on b37e and t29e |
| Skew over every `clk` pin, flat, SS | <= 83.3 ps (release 1.2) | 78.1 ps | `make clock-latency` on b37e and t29e |
| Hold buffers at the top | <= 3,094 (release 1.2) | 1,761, 534 in each bank, 6,033 over the design | `make clock-latency` on b37e and t29e |
| Top cell area | <= 4,895 um2 (release 1.2) | 4,794.5 um2 | t29e |
| Cells | about 85,000 synthesized (corrected planned size) | 83,623 at both levels in the final netlists (bank 8,388 x 8, top 16,519); 118,784 placed (bank 10,858 x 8, top 31,920, with tap, fill and decap cells left out and the spare cells, 208 a bank and 780 at the top, counted) | b37e, t29e |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, revision 1.3), the plan
(`doc/plan.rst`), the design review (`doc/design_review.rst`, with the
review of revision 1.3 and its patches), the full RTL at eight banks with the
release's RTL patch, the testbench with its ten runs and the release's bench
patch, both levels routed to GDS with no router
violation, spare cells at both levels (`make spare-check`), the metal-only
ECO stage (`make bank-metal-eco`, `make top-metal-eco`) with its three checks
and release 1.3's patches on both levels (`make release-layouts`, `make
eco-timing`),
the balance of the top's clock tree against the banks' (runs/clock_balance.rst,
`make clock-latency`), the hand-off views of both levels (`make handoff`, checked by `make
handoff-check`), the pin tables, the flat timing reports and the integration
notes (`doc/integration.rst`). Every sign-off check of both levels passes but
the bank's die-area goal and the top's `levels` check that follows it; the
project's own checks pass on the same layouts (`make project-checks`: flat
timing, clock latency, shift clocks, testbench, four-state runs, scan shift at
both levels, targets, the IR sum, the bump sources, spare cells, the
hand-off views, the changed paths, the patches against their generator and
the base layouts against release 1.2).

Open, each listed in `signoff/pending` with its figure:
- The bank's die-area goal: 17,815 um2 against 14,900. Three floorplan ideas
  were tried and judged at global route (runs/bank_outline.rst); the adopted
  one is 11.5% smaller than the bank of the RTL freeze. A column needs about
  12 um for the 420 nets that pass its decoders and the strip 42 rows for the
  310 nets that cross its middle. A fourth idea, the SRAMs turned a quarter,
  stopped at its trial: no turned SRAM pin can be reached within the kit's
  rules (runs/sram_trial.rst). The goal would need a memory view whose pins
  are not all on one edge and are reached in M4's own direction.
- The bank's starting utilization, 24.8% against 53%, for the same reason.
- The top's `levels` check, which stays open while the bank's own run is.

The review finding on the gated carry registers in `shift` is closed. The
sign-off does time the 1,920 carry-entry registers behind the sixteen clock
gates in `shift`: its timing sessions read their own copy of the kit's
sequential libraries, whose clock-gate arc keeps the rising edge, and it
checks setup and hold on their D and SI pins. A session of our own with the
kit's libraries as they ship and the released shift constraints found 1,920
register clock pins without a rising edge of `clk`, so the hand-off
constraints would have left them untimed for the chip. The shift
constraints now hold the gates' test enables at 0, `make shift-clock-check`
counts 0 at both levels (1,920 at the top before, seen failing), and the
sign-off's figures did not move (runs/shift_clock_gates.rst).

Known weaknesses, not failures:
- The mutation checks of release 1.3 catch 30 of 30 and 20 of 20 mutants at
  both levels. Of release 1.2's survivors, the decoder fault of bank 6 is
  caught, since the double-error sweep now runs in every SRAM of every bank,
  but in banks 1 to 7 it covers a quarter of the syndromes of each SRAM
  (all of them would take about 13 s more than the 40-second budget
  leaves), so a fault of that class there is caught about one time in
  four. The single-error sweep and the raw-read checks still run in one
  bank. `bank_rst_n` stuck at 1 in the reset of the bank's E4 flags is not
  caught: it changes them for the first edge of a reset only, which no port
  of the top can show for a reset of the specified length (runs/bench_1_3.rst,
  with the argument and the run of the fault put in by hand).
- The bench's ten runs take 28 to 31 s of their 40 s budget on a quiet
  machine; one build under heavy load took 39.7 s.
- The review of release 1.3 left four moderate findings, answered in the
  specification and not by a bench run: a `CNT_b` read cut by the APB reset
  may clear its counts without returning them (R1), the error flag's cause
  needs totals kept by software (R2), the read window while the slave leaves
  the APB reset (R3), and `ID` does not tell 1.3 from 1.2, for which the
  specification gives a probe (R4).
- The nine flops that release 1.3 added (one in each bank, one at the top)
  are spares, which are on no scan chain (doc/integration.rst, Test).
- The IR drop is close to its limits: the bank's 0.47% of its 0.5% share
  and the top's 2.33% of 2.5% (t28, before the west registers' clock leaves
  were spread, read 2.54% and failed).
- The clock balance rests on a figure measured on b37, the bank's registers'
  mean 193 ps after its clock pin; a rebuilt bank needs it measured again.
  After routing the banks' pins lie 15.7 ps apart (flat, SS), and the west
  input registers' lead is 25.8 ps against the 30 ps set at the tree stage
  (runs/clock_balance.rst). The skew over every `clk` pin, 78.1 ps, has
  5.2 ps to its limit.
- The tree builder, asked for a latency on some registers, delayed the
  others and left the banks' pins behind (runs/clock_balance.rst, with the
  case); the flow no longer asks it for latencies.
- Hold at FF at the top is +8.8 ps (t29e; +7.2 ps in t29), on a west input.
- The top's setup at SS fell from +56.1 to +53.7 ps on a west input port:
  the new flop moved the mean clock arrival of the port registers, so the
  port budgets count from another register (doc/integration.rst, Release 1.3).
- The west input registers are clocked ahead on purpose and are listed
  under `[[timing.offset]]` in the top's sign-off configuration, so that
  the limit on port registers holds the others alone.
- The top's spare groups keep every row point within 40 um, and each spare
  gate placed on an existing path cost that path 50 to 150 ps in release
  1.3's tries at the top (runs/release_1_3.rst): the released patch takes
  its term in at an input with 213 ps of slack, and the first patches, which
  passed the old next value through two spares, kept only +1.4 to +13.6 ps.
- The DRC deck runs on the windows that the sign-off draws (a fifth of each
  level), and the bank's strap resistance between the top's M6 crossings is
  counted at neither level (about 0.1%, runs/top_ir.rst).

## Metal-only ECOs

Both levels carry spare cells, and `make bank-metal-eco` and `make
top-metal-eco` apply a netlist patch of the project's own format to a copy
of a routed database in metal alone, then check the base layers, the
changed nets and the equivalence of the ECO netlist with the changed RTL
(doc/integration.rst, Metal-only ECOs). Release 1.3 is made this way
(runs/release_1_3.rst). The frozen RTL in `rtl/`, with the scripts, rebuilds
release 1.2's layouts; `eco/` holds the release's RTL and bench patches,
which make applies to a copy of the sources in `build/eco/src`, and the two
netlist patches with their generator. The ECO configurations
`signoff/acl_bank_eco.toml` and `signoff/bodrog_acl_eco.toml` judge the
changed layouts with the same limits and a `[frozen]` table against the
rebuilt base; `signoff/acl_bank.toml` and `signoff/bodrog_acl.toml` are
release 1.2's and are not run for 1.3.

## Release 2.0 plan: the bank turned a quarter (stopped at its trial)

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
release 1.3 stay unscanned spares. The fourth attempt is recorded in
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
| `make bank-views` | the bank from RTL to GDS and its timing views and abstract |
| `make top-gds` | the top from RTL to GDS, with the banks merged |
| `make handoff` | every hand-off view of both levels in `build/handoff/` |
| `make handoff-check` | the views against the RTL, the layouts and flat timing |
| `make flat-timing`, `make flat-reports` | both levels timed together, the per-placement table and the worst paths in `build/handoff/flat/` |
| `make clock-latency` | clock latency and skew across both levels, hold buffers and the flat hold margin |
| `make top-clock-report`, `make top-hold-report` | the top's clock latency as its own layout sees it, at the tree stage and routed; its hold buffers by path class |
| `make spare-check` | count, mix, reach, ties and open outputs of the spare cells at both levels |
| `make shift-clock-check` | register clock pins without a rising edge in `shift`, at both levels and corners |
| `make bank-metal-eco ECO_PATCH=...`, `make top-metal-eco ECO_PATCH=...` | a metal-only ECO from a patch, on a copy of the released layout, with its checks |
| `make eco-sources` | the release's sources in `build/eco/src`: the frozen RTL, model and bench with the patches of `eco/` |
| `make release-layouts` | release 1.2's layouts rebuilt and changed by both netlist patches in `build/eco/`, with the changed RTL synthesized |
| `make eco-timing` | each patch gate's paths, and those of the nets it taps, in both modes, setup at SS and hold at FF |
| `make eco-patch-check`, `make eco-base-check` | the committed patches against their generator; the rebuilt base layouts against release 1.2's |
| `make signoff` | the base layouts, both patches, both levels' views and whole sign-off runs of the changed layouts, then the project's own checks |
| `make sram-trial` | the trial of turned SRAMs through detailed routing, with its grid check and drop estimate (variants: `TRIAL_BUILD`, `TRIAL_STRAP_STRIDE`, `TRIAL_PIN_ACCESS`) |
| `make sram-trial-signoff` | the sign-off's routing and DRC checks of a trial layout (with the variant's variables) |

`build/` is where everything is built; it may be a link to a larger disk.
