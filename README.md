# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
at 1.0625 GHz as eight hardened bank partitions (`acl_bank`) around a top
(`bodrog_acl`), and handed to chip integration as a hard block.

![Routed top with its eight banks](runs/bodrog_acl_routed.png)

**Status: release 1.4, SIGNOFF OPEN at both levels, on the bank's die-area
goal alone.** Release 1.4 is the base-layer revision after release 1.3's
metal change: revision 1.3 is written into the RTL, the bench's listed gaps
are closed, and both levels are laid out again from synthesis on release
1.3's footprint, pins, grid and bumps (see Release 1.4 below). The bank's
whole sign-off run, b41, is open only on its die-area goal (17,815 um2
against 14,900), and the top's, t33, passes every check but `levels`, which
stays open while the bank's run is open. Both rows are in `signoff/pending`.
The design is not signed off: only SIGNOFF PASS counts. The figures below
are from the whole runs of b41 and t33, recorded in `runs/signoff.csv` at
commit 7dd6857, and from `make project-checks` on the same layouts; the
layout record is runs/release_1_4.rst. Release 1.3 (commit 587dc0e) is built
from its own commit (`make release-1.3`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | >= 0 at 941 ps | bank +91.4 ps, top +72.1 ps (func), +6.33 ns (shift) | b41, t33 |
| Hold at FF | >= 0 | bank +15.0 ps, top +13.3 ps (func), +10.2 ps (shift) | b41, t33 |
| Flat timing, both levels, both modes and corners | >= 0 | whole design +78.2 ps setup, +13.3 ps hold; worst boundary setup +152.1 ps and hold +16.5 ps over the eight placements | `make flat-timing` on b41 and t33 |
| Result latency | <= 11 cycles | 10 in every run | bench, b41, t33 |
| Bank vector to carry file | <= 9 cycles | 8 (E8) | plan |
| Lookups per cycle, sustained | >= 1.0 | 1.0000 over 12,809 cycles | bench `workload` |
| Bank die area (goal) | <= 14,900 um2 | 17,815 um2 (181.764 x 98.010 um), open | b41 |
| Bank starting utilization | 53% | 24.8%, listed miss | floorplan check |
| Die aspect ratio | about 1.6:1 | 581.148 x 363.150 um, 1.600:1 | t33 |
| Channels between partitions | <= 12 um | 11.964 um widest | `make target-check` on t33 |
| SLVT share | <= 35% of cells | bank 17.3%, top 6.0% | `make target-check` on b41 and t33 |
| Static IR drop, bank | <= 0.5% | 0.417% | b41 |
| Static IR drop, top | <= 2.5% | 2.05% VDD, 1.58% VSS, each bank at 70.05 mW | t33 |
| IR drop, bank and top over it | <= 3% | worst 1.14% VDD (over g_bank7.u_bank7), 1.10% VSS (over u_bank0) | `make ir-check` on b41 and t33 |
| Clock-pin slew at TT | <= 60 ps | bank 52.1 ps, top 44.4 ps | b41, t33 |
| DRC | no class beyond a stock block's | none in either level, on the windows that the sign-off draws | b41, t33 |
| Power at the workload | (reported) | bank 70.04 mW, top 580.3 mW with its eight banks | b41, t33 |
| Spare cells | groups of about a dozen, about 1.5% of placed cells, reach 25 um (bank) and 40 um (top) | bank 16 groups, 192 gates, 1.93%, reach 22.8 um; top 60 groups, 720 gates, 2.35%, reach 36.4 um; none used | `make spare-check` on b41 and t33 |
| Clock balance, flat, SS | top's registers less banks' registers within +/-10 ps | +1.1 ps (-7.4 ps at FF) | `make clock-latency` on b41 and t33 |
| Skew over every `clk` pin, flat, SS | <= 83.3 ps | 81.4 ps | `make clock-latency` on b41 and t33 |
| Hold buffers | (release 1.3: 534 a bank, 1,761 at the top) | 129 a bank, 1,468 at the top, 2,500 over the design | `make clock-latency` on b41 and t33 |
| Scan | every register on a chain | bank 1,437 of 1,437; top 6,223 of 6,229, the six reset-synchronizer flops left out | stitch logs of b41 and t33, `make scan-shift` |
| Top cell area | (release 1.3: 4,794.5 um2) | 4,674.3 um2 | t33 |
| Cells | about 85,000 synthesized (corrected planned size) | 83,461 at both levels in the final netlists (bank 8,388 x 8, top 16,357) | b41, t33 |

Against release 1.3, every figure above is held or bettered but the bank's
SLVT share, which rose from 3.0% to 17.3% with setup from +43.0 to +91.4 ps
(runs/release_1_4.rst gives what is known of the cause), and the skew over
every `clk` pin, which rose from 78.1 to 81.4 ps within its 83.3 ps.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, revision 1.4), the plan
(`doc/plan.rst`), the design review (`doc/design_review.rst`, with the
reading of release 1.4 and the plan's findings U1 to U5), the full RTL of
revision 1.4 at eight banks, the testbench with its twelve runs and the bank
partition's own testbench with six, eight planted faults that the sign-off's
fault check catches, both levels routed to GDS with no router violation,
every register but the reset synchronizers' on a scan chain, spare cells at
both levels (`make spare-check`), the metal-only ECO stage with its trial on
the 1.4 layouts (`make eco-trial`, `make eco-timing`), the balance of the
top's clock tree against the banks' (`make clock-latency`), the proofs of
the fold of revision 1.3 (`make fold-equivalence`), the hand-off views of
both levels (`make handoff`), the pin tables, the flat timing reports and
the integration notes (`doc/integration.rst`). Every sign-off check of both
levels passes but the bank's die-area goal and the top's `levels` check
that follows it.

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

Open outside the sign-off:
- `make handoff-check` fails on five early clock-to-output arcs of the top's
  slow view (`east_ctx[2]`, `east_rule[2]`, `east_rule[6]`), 2.15 to 2.47 ps
  earlier than flat timing against the check's 2 ps. The cause is not found;
  the view errs early, on the side of hold. So `make project-checks` passes
  15 of 16, and `make signoff` ends with a failure on it.
- CI on the commit that folds the RTL patch (9505f36) fails `top-early`:
  the bank's spare-group cover left a row point 24.4 um away on the new
  netlist, and its fix landed two commits later (runs/release.rst). CI on
  the bench fold (da1ca29) and on the records of release 1.4 passes.

Known weaknesses, not failures:
- The bank bench sweeps every even syndrome and every bit position in each
  of its eight SRAMs, and its reset at its ports. The eight banks are one
  module with no parameter, so this covers the SRAMs of every bank as far as
  the module's text goes, but a fault planted in one bank instance, the form
  of the top's mutant draw, is still seen only by the top bench, which keeps
  its quarter sweep in banks 1 to 7 (runs/bench_1_4.rst).
- The top bench's twelve runs take 28.6 to 30.4 s of their 40 s budget, and
  the sign-off counted 31.1 s (bank, with its own bench) and 28.2 s (top).
- The IR estimate before routing (`make bank-ir`, `make top-ir`) does not
  rank placements as sign-off does, so no remedy was chosen from it; both
  levels met their IR limits at sign-off without one.
- The tree stage leaves two bank clock pins 8.4 and 9.0 ps early, since a
  further delay buffer overshot; the flat balance is +1.1 ps.
- The skew over every `clk` pin, 81.4 ps, has 1.9 ps to its limit, and the
  balance rests on the bank latency read on b41 (177.4 ps); a rebuilt bank
  needs it read again.
- The bank's functional inputs are credited with 47 ps of earliest arrival;
  flat timing holds the top to it (+23.3 ps of request hold at FF at the
  worst placement), but a top rebuilt around the bank must keep it.
- Review findings R2 and R4 of revision 1.3 are answered in the
  specification, not by a bench run; R1 and R3 now have runs of their own.
- The hand-off view check does not compare the arcs of the APB, test and
  reset ports, nor the bank's views, with flat timing.
- The DRC deck runs on the windows that the sign-off draws (a fifth of each
  level), and the bank's strap resistance between the top's M6 crossings is
  counted at neither level (about 0.1%, runs/top_ir.rst).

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
| `make eco-trial`, `make eco-timing`, `make eco-patch-check` | the trial patches of release 1.4 applied by the ECO stage, each patch gate timed in both modes, and the committed patches against their generator |
| `make tb-bank` | every run of the bank partition's testbench |
| `make bank-ir`, `make top-ir` | IR estimate on the placed tree, before routing |
| `make reference-check` | the revision 1.3 reference against its sums |
| `make release-1.3` | release 1.3 built from its own commit (587dc0e), checked against its sums |
| `make fold-equivalence` | revision 1.4's netlists against the revision 1.3 reference and release 1.3's shipped netlists |
| `make signoff` | both levels' layouts and views, their whole sign-off runs, then the project's own checks |
| `make sram-trial` | the trial of turned SRAMs through detailed routing, with its grid check and drop estimate (variants: `TRIAL_BUILD`, `TRIAL_STRAP_STRIDE`, `TRIAL_PIN_ACCESS`) |
| `make sram-trial-signoff` | the sign-off's routing and DRC checks of a trial layout (with the variant's variables) |

`build/` is where everything is built; it may be a link to a larger disk.
