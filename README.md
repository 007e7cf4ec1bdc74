# Bodrog-ACL

Bodrog-ACL is the multi-pass ACL and longest-prefix classifier of a router
chip. It takes one key beat of up to 512 bits per cycle from the parser on
its west edge, looks each 64-bit lane up in one of eight table banks of eight
SRAMs each, folds the bank results into a per-context carry entry, and sends
the winning rule east after the last pass of a packet. It is built in ASAP7
at 1.0625 GHz as eight hardened bank partitions (`acl_bank`) around a top
(`bodrog_acl`).

![Routed bank partition](runs/acl_bank_routed.png)

**Status: not signed off.** Neither level has reached SIGNOFF PASS yet.
What is open is listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column (runs/README.rst has
each run's commit). A dash means not measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 941 ps | bank: +60 ps setup slack after extraction | b15 |
| Hold at FF | >= 0 | bank: flow report -4 ps (scan enable, flow mode only) | b15 |
| Result latency | <= 11 cycles | 10 by design (E10) | - |
| Lookups per cycle | >= 1.0 | - | - |
| Bank vector to carry file | <= 9 cycles | 8 by design (E8) | - |
| Bank starting utilization | 53% | 17.4% (listed miss) | b15 |
| Die aspect ratio | about 1.6:1 | - | - |
| Channels between partitions | <= 12 um | - | - |
| SLVT share | <= 35% of cells | - | - |
| Static IR drop | bank 0.5%, top 2.5%, sum 3% | - | - |
| Cells | about 169,000 | about 84,600 synthesized (runs/bank_count.rst) | - |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the design review (`doc/design_review.rst`), the full RTL, the bank's layout
to GDS with its hand-off views.

Open: the testbench does not build yet, so every function check of the
sign-off command is pending; the top's layout; the flat timing run; the
bank's starting utilization (17.4% against 53%, see runs/bank_columns.rst).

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
