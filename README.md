# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
at 1.0625 GHz as eight hardened bank partitions (`acl_bank`) around a top
(`bodrog_acl`).

![Routed top with its eight banks](runs/bodrog_acl_routed.png)

**Status: SIGNOFF PASS at both levels, one target missed.** The bank's whole sign-off run b18 and
the top's whole run t19 end in SIGNOFF PASS, and the project's own checks
(`make project-checks`) pass on those layouts. One target that the
sign-off command does not judge is missed and listed in `signoff/pending`:
the bank's starting utilization.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | >= 0 at 941 ps | bank +91.4 ps, top +62.4 ps (func), +6.17 ns (shift) | b18, t19 |
| Hold at FF | >= 0 | bank +10.6 ps, top +7.5 ps | b18, t19 |
| Flat timing, both levels, both modes and corners | >= 0 | whole design +50.8 ps setup, +7.5 ps hold; worst boundary setup +162.5 ps, boundary hold +23.8 ps over the eight placements (runs/flat_timing.rst) | `make flat-timing` on b18 and t19 |
| Result latency | <= 11 cycles | 10 in every run | bench, b18, t19 |
| Bank vector to carry file | <= 9 cycles | 8 (E8) | plan |
| Lookups per cycle, sustained | >= 1.0 | 1.0000 over 12,000 cycles | bench `workload` |
| Bank starting utilization | 53% | 17.4%, listed miss | b18 (floorplan check) |
| Die aspect ratio | about 1.6:1 | 616.9 x 385.6 um, 1.600:1 | t19 |
| Channels between partitions | <= 12 um | 12.0 um widest | t19 |
| SLVT share | <= 35% of cells | bank 31.6%, top 6.2% | `make target-check` on b18 and t19 |
| Static IR drop, bank | <= 0.5% | 0.21% VDD, 0.20% VSS | b18 |
| Static IR drop, top | <= 2.5% | 2.08% VDD, 1.79% VSS, each bank at 68.73 mW | t19 |
| IR drop, bank and top over it | <= 3% | worst 0.99% VDD (over u_bank0), 1.00% VSS (over g_bank7.u_bank7) | `make ir-check` on b18 and t19 |
| Clock-pin slew at TT | <= 60 ps | bank and top pass | b18, t19 |
| DRC | no class beyond a stock block's | none in either level, on the windows that the sign-off draws (44 of 220 in the bank, 484 of 2,420 at the top) | b18, t19 |
| Cells | about 169,000 | 84,600 after synthesis; about 127,000 placed (bank 11,210 x 8, top 37,452, with tap, fill and decap cells left out; runs/bank_count.rst) | b18, t19 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review (`doc/design_review.rst`), the full RTL at eight banks, the
testbench with its ten runs (mutants 29 of 30 and 20 of 20 at both levels),
both levels routed to GDS with no router violation, the bank's hand-off
views, the bank's sign-off (SIGNOFF PASS in b18, runs/bank_grid.rst), the top's sign-off
(SIGNOFF PASS in t19, runs/top_signoff.rst),
and the project's own checks: floorplan and scan targets, flat timing, scan
shift simulation, target checks, the bump source check and the IR sum, each
run on the routed levels of b18 and t19.

Open, each listed in `signoff/pending` with its figure:
- The bank's starting utilization is 17.4% against 53%, because the netlist
  is less than half the planned size and the outline is set by routing
  (runs/bank_columns.rst). The whole design is about 84,600 cells after
  synthesis against the planned 169,000; no logic was added for size.

Known weaknesses, not failures: the bank's SLVT share (31.6%) is close to
its 35% limit since the denser straps of b18; the DRC deck runs on a fifth
of each level's windows, as the sign-off draws them; and the bank's strap
resistance between the top's M6 crossings is counted at neither level's IR
analysis (about 0.1%, runs/top_ir.rst).

Figures are from commit 14fc5e5 for the bank (b18) and 25a8140 for the top
(t19); runs/README.rst has every run.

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

`make signoff` takes about 45 minutes from an empty build folder on this
machine's 15 cores (runs/top_signoff.rst).
`build/` is where everything is built; it may be a link to a larger disk.
