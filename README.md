# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
at 1.0625 GHz as eight hardened bank partitions (`acl_bank`) around a top
(`bodrog_acl`), and handed to chip integration as a hard block.

![Routed top with its eight banks](runs/bodrog_acl_routed.png)

**Status: SIGNOFF OPEN at both levels, on the bank's die-area goal alone.**
The bank's whole sign-off run b36 is open only on its die-area goal
(17,815 um2 against 14,900), and the top's whole run t24 passes every check
but `levels`, which stays open while the bank's run is open.
Both rows are in `signoff/pending`. The design is not signed off: only
SIGNOFF PASS counts. The figures below are from commit 0d18261, whose clean
build (release 1.0) reproduced both verdicts.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | >= 0 at 941 ps | bank +28.6 ps, top +54.0 ps (func), +6.21 ns (shift) | b36, t24 |
| Hold at FF | >= 0 | bank +9.5 ps, top +14.8 ps | b36, t24 |
| Flat timing, both levels, both modes and corners | >= 0 | whole design +28.6 ps setup, +9.5 ps hold; worst boundary setup +119.3 ps and hold +42.0 ps over the eight placements (runs/flat_timing.rst) | `make flat-timing` on b36 and t24 |
| Result latency | <= 11 cycles | 10 in every run | bench, b36, t24 |
| Bank vector to carry file | <= 9 cycles | 8 (E8) | plan |
| Lookups per cycle, sustained | >= 1.0 | 1.0000 over 12,000 cycles | bench `workload` |
| Bank die area (goal) | <= 14,900 um2 | 17,815 um2 (181.764 x 98.010 um), open | b36 |
| Bank starting utilization | 53% | 24.8%, listed miss | b36 (floorplan check) |
| Die aspect ratio | about 1.6:1 | 581.148 x 363.150 um, 1.600:1 | t24 |
| Channels between partitions | <= 12 um | 11.964 um widest | t24 |
| SLVT share | <= 35% of cells | bank 0.4%, top 6.4% | `make target-check` on b36 and t24 |
| Static IR drop, bank | <= 0.5% | 0.44% | b36 |
| Static IR drop, top | <= 2.5% | 2.40% (worst rail), each bank at 70.19 mW | t24 |
| IR drop, bank and top over it | <= 3% | worst 1.17% VDD (over g_bank7.u_bank7), 1.10% VSS (over u_bank0) | `make ir-check` on b36 and t24 |
| Clock-pin slew at TT | <= 60 ps | bank 55.9 ps, top 33.7 ps | b36, t24 |
| DRC | no class beyond a stock block's | none in either level, on the windows that the sign-off draws | b36, t24 |
| Power at the workload | (reported) | bank 70.19 mW, top 583.1 mW with its eight banks | b36, t24 |
| Clock latency, flat, SS | (reported) | top's registers 425.9 ps mean at SS and 258.8 ps at FF, the banks' 430.9 and 265.8 ps (583.4 and 340.0 ps at the top's registers in b18 and t19); skew over every `clk` pin 83.3 ps at SS (runs/clock_latency.rst) | `make clock-latency` |
| Hold buffers | (reported) | 3,094 at the top and 499 in each bank, 7,086 over the design (13,460 in b18 and t19) | `make clock-latency` |
| Cells | about 85,000 synthesized (corrected planned size) | 84,442 after synthesis (bank 8,499 x 8, top 16,450); 117,137 placed (bank 10,611 x 8, top 32,249, with tap, fill and decap cells left out) | b36, t24 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review (`doc/design_review.rst`), the full RTL at eight banks, the
testbench with its ten runs, both levels routed to GDS with no router
violation, the hand-off views of both levels (`make handoff`, checked by
`make handoff-check`: pins against the RTL, sizes, pin access through each
abstract, and the top's arcs against flat timing), the pin tables, the flat
timing reports and the integration notes (`doc/integration.rst`). Every
sign-off check of both levels passes but the bank's die-area goal and the
top's `levels` check that follows it; the project's own checks pass on the
same layouts (`make project-checks`: flat timing, clock latency, scan shift
simulation, target checks, the IR sum, the bump sources and the hand-off
views).

Open, each listed in `signoff/pending` with its figure:
- The bank's die-area goal: 17,815 um2 against 14,900. Three floorplan ideas
  were tried and judged at global route (runs/bank_outline.rst); the adopted
  one is 11.5% smaller than the bank of the RTL freeze. A column needs about
  12 um for the 420 nets that pass its decoders and the strip 42 rows for the
  310 nets that cross its middle. The goal would need a macro whose pins are
  not all on one edge.
- The bank's starting utilization, 24.8% against 53%, for the same reason.
- The top's `levels` check, which stays open while the bank's own run is.

Known weaknesses, not failures:
- The mutation checks leave survivors that the testbench cannot reach in its
  40-second budget: at the bank, `bank_rst_n` stuck at 1 in the reset of
  `read_e4`, which no port of the top can see (runs/bank_signoff.rst); at the
  top, two faults in ECC decoders of banks other than bank 0, whose
  double-error sweep covers bank 0 only (about 21 s more for all 64 SRAMs).
  The bars are met at both levels.
- The bank's IR drop is 0.44% against its 0.5% share, closer than b18's
  0.21%, and its setup margin at SS is +28.6 ps.
- The top's clock reaches the eight bank pins within 23 ps of each other at
  SS, and the skew over every `clk` pin of both levels rose from 57.5 to
  83.3 ps, of which 30 ps is the west input registers' lead on purpose
  (runs/clock_latency.rst).
- The DRC deck runs on the windows that the sign-off draws (a fifth of each
  level), and the bank's strap resistance between the top's M6 crossings is
  counted at neither level (about 0.1%, runs/top_ir.rst).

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
| `make signoff` | both levels' views and whole sign-off runs, then the project's own checks |

`build/` is where everything is built; it may be a link to a larger disk.
