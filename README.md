# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
at 1.0625 GHz as eight hardened bank partitions (`acl_bank`) around a top
(`bodrog_acl`).

![Routed top with its eight banks](runs/bodrog_acl_routed.png)

**Status: not signed off.** Neither level has reached SIGNOFF PASS. The bank's
last whole run (b16) passes every check but IR drop and DRC. The top's run
(t15) passed timing, routing, LVS, equivalence, gate simulation, the bench
and coverage, missed clock slew at three pins, and was stopped in DRC before
mutants, levels and the record reported; the top's mutants pass in CI. What
stays open is listed in `signoff/pending` and below. Figures are from commit 6bccb38 for the bank and
049cfd2 for the top (runs/README.rst has every run).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | >= 0 at 941 ps | bank +57.0 ps, top +66.4 ps (func), +6.19 ns (shift) | b16, t15 |
| Hold at FF | >= 0 | bank +11.6 ps, top +5.1 ps | b16, t15 |
| Flat timing, both levels, both modes and corners | >= 0 | worst boundary setup +151.4 ps, boundary hold +31.2 ps over the eight placements (runs/flat_timing.rst) | `make flat-timing` on b16 and t15 |
| Result latency | <= 11 cycles | 10 in every run | bench, b16 |
| Bank vector to carry file | <= 9 cycles | 8 (E8) | plan |
| Lookups per cycle, sustained | >= 1.0 | 1.0000 over 12,000 cycles | bench `workload` |
| Bank starting utilization | 53% | 17.4%, listed miss | b15 |
| Die aspect ratio | about 1.6:1 | 616.9 x 385.6 um, 1.600:1 | t15 |
| Channels between partitions | <= 12 um | 12.0 um widest | t15 |
| SLVT share | <= 35% of cells | bank 8.9%, top 7.8% | `make target-check` |
| Static IR drop, bank | <= 0.5% | 1.50% VDD, 1.23% VSS, listed miss | b16 |
| Static IR drop, top | <= 2.5% | 3.30% VDD, 2.70% VSS with each bank at its measured 68.7 mW, listed miss (runs/top_ir.rst) | t16 |
| Clock-pin slew at TT | <= 60 ps | bank 44 ps; top 63.6 ps at 3 of 6,228 pins, listed miss | b14, t15 |
| DRC | no class beyond a stock block's | bank: V1.S.3 (32 markers); top: deck not finished in a session | b16, t14 |
| Cells | about 169,000 | 84,600 after synthesis; about 125,000 placed (runs/bank_count.rst) | t15 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review (`doc/design_review.rst`), the full RTL at eight banks, the
testbench with its ten runs (mutants 29 of 30 and 20 of 20 at both levels),
both levels routed to GDS with no router violation, the bank's hand-off
views, and the project's own checks: floorplan and scan targets, flat timing,
scan shift simulation and target checks, each run on the routed levels. The
IR sum script (`make ir-check`) has run only on hand-made reports, because no
whole top run has finished.

Open, each listed in `signoff/pending` with its figure:
- IR drop: the bank reads 1.50% against its 0.5% share (runs/bank_signoff_b16.rst)
  and the top 3.30% against 2.5% (runs/top_ir.rst).
- The bank's starting utilization is 17.4% against 53%, because the netlist
  is less than half the planned size and the outline is set by routing
  (runs/bank_columns.rst).
- DRC: V1 corner spacing in the bank; the top's DRC does not finish in a
  session at this die size.
- Three top clock pins at 63.6 ps of slew against 60 ps; an ECO on the routed
  database is the next step.
- The top's levels check, which waits on a passing or open bank run.

## RTL freeze

The RTL is frozen at commit 7ef153f, with the bank outline (193.644 x
103.950 um) and the die (616.896 x 385.560 um) fixed from its netlists.

## Building

The tools are named in `tools/` (`tools/README.rst` gives their versions and
the step each runs). The sign-off command `signoff` must be installed; it is
the project's sign-off, and only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make tb` | every testbench run in the simulator |
| `make bank-views` | the bank from RTL to GDS and its hand-off views |
| `make signoff` | sign-off of both levels |

`build/` is where everything is built; it may be a link to a larger disk.
