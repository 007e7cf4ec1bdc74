Release 1.5 clean build
=======================

A fresh clone of commit 632fe85 (the code, constraints, views and sign-off
record of release 1.5; the commits after it change records and documents
only), with build/ a link to an empty folder and no lock folder beside it,
ran in order:

1. ``make signoff``: both levels from the RTL to their layouts and views,
   each grade's hand-off views, the whole sign-off runs of ``acl_bank``,
   ``acl_bank_1200``, ``bodrog_acl`` and ``bodrog_acl_1200``, then ``make
   project-checks`` and ``make project-checks GRADE=1200``. It ended with
   exit 0 after 5,670 s (95 minutes).
2. ``make handoff``.
3. ``signoff run signoff/CONFIG.toml --release`` for each of the four
   configurations, each with its own output folder.

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole runs                SIGNOFF OPEN at both grades, 29 passed,
                                open: goals (faults 5 of 5, record 19 of 19)
Top, whole runs                 SIGNOFF OPEN at both grades, 30 passed,
                                open: levels (faults 3 of 3, record 21 of 21)
Project checks, 941 ps          17 of 17 passed
Project checks, 833 ps          8 of 8 passed
``make handoff``                exit 0 in 5 s; every view of both levels at
                                both grades was already built by step 1
Bank, release runs              SIGNOFF FAIL at both grades, 29 passed,
                                failed: goals (328 s and 333 s)
Top, release run, 941 ps        SIGNOFF FAIL, 30 passed, failed: levels
                                (1,390 s)
Top, release run, 833 ps        SIGNOFF FAIL, 30 passed, failed: levels
                                (1,398 s)
=============================== ============================================

The clean build's final DEF files are b47's and t38's byte for byte. With
no lock folder beside the clone, ``lock`` is not applicable in
its runs, as in the earlier clean builds.

Release 1.4 from its own commit
-------------------------------

``make release-1.4`` clones this repository at 7dd6857 into
``build/release_1_4``, builds both levels there with ``make bank-views
top-gds`` and checks the final DEF files and netlists against the sums of
release 1.4's clean build (reference/release_1_4/shipped.sha256). It first
passed in the working tree, in about 6 minutes, before it was committed in
5fbc573: b41's and t33's final DEF files and netlists byte for byte. The
clean build above ran it again inside its clone, as part of ``make
grade-equivalence``. ``make grade-equivalence`` reads those netlists and
proves release 1.5's final netlists equal to them with scan held off, both
EQUIVALENT (exit 0).

CI
--

CI on a clean clone of 632fe85 passed 10 checks of 10 in 643 s, the
grade's bench and design checks among them, and on a clean clone of
efc3e4c (records only since) 10 of 10 in 745 s, each while the clean build
ran beside it.

Release 1.4 clean build
=======================

A fresh clone of commit 7dd6857 (the code, constraints, views and sign-off
record of release 1.4; the commits after it change documents only), with
build/ a link to an empty folder and no lock folder beside it, ran in
order:

1. ``make signoff``: both levels from the RTL to their layouts and views,
   each level's hand-off views, the whole sign-off run of each level, then
   ``make project-checks``. It ended with exit 2 after 2,770 s (46 minutes),
   on the one failing project check.
2. ``make handoff``: exit 0 in 2 s; every view was already built by step 1.
3. ``signoff run signoff/acl_bank.toml --release`` and the same for
   ``bodrog_acl``, each with its own output folder.

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole run                 SIGNOFF OPEN, 29 passed, open: goals
                                (faults 5 of 5, record 19 of 19)
Top, whole run                  SIGNOFF OPEN, 30 passed, open: levels
                                (faults 3 of 3, record 21 of 21)
Project checks                  15 passed, 1 failed: handoff-check, on five
                                early arcs of the top's slow view (2.15 to
                                2.47 ps against 2 ps), as on b41 and t33
Bank, release run               SIGNOFF FAIL, 29 passed, failed: goals
                                (248 s)
Top, release run                SIGNOFF FAIL, 30 passed, failed: levels
                                (1,368 s)
=============================== ============================================

The clean build's final DEF files are b41's and t33's byte for byte. With
no lock folder beside the clone, ``lock`` is not applicable in its runs, as
in release 1.3's clean build. The fold's proofs ran in it with release 1.3
built from its commit inside the clone (``make release-1.3``, part of
``fold-equivalence``, 286 s).

Release 1.3 from its own commit
-------------------------------

A fresh clone of commit 587dc0e with an empty build folder ran ``make
release-layouts`` in 267 s: the final DEF files of b37, t29, b37e and t29e
and the netlists of b37e and t29e are byte for byte those of release 1.3's
clean build (reference/release_1_3/shipped.sha256). ``make release-1.3``
does the same from main, and it passed in 301 s on the build that the fold's
proofs read.

CI on the folding commits
-------------------------

The commit that folds the bench patch, da1ca29, takes the ECO build of 1.3
out of CI and ``make signoff``. CI on a clean clone of it passed 9 checks
of 9 in 589 s, with every job held to four cores while other runs used the
rest. The commit that folds the RTL patch, 9505f36, is
red: CI on a clean clone of it passed 8 of 9 checks in 771 s and failed
``top-early``, whose bank views need the bank's full flow. On the 1.4
netlist the spare-group cover left a row point 24.4 um from its nearest
group, over the 23.5 um that the stage allows; the cover's fix (two grids
and more radii) landed two commits later, in 2ef3b41. So the requirement
that CI stays green on each folding commit is missed for the RTL fold. CI
on 3dfeb70, with the records of release 1.4, passed 9 of 9 in 630 s while
the clean build ran beside it.

Main after the trial of turned SRAMs
====================================

Release 2.0 stopped at its trial, so release 1.3 stays the release. To show
that main still builds it, a fresh clone of main at commit cabfb1d (after the
trial's scripts and records), with build/ a link to an empty folder, ran
``make signoff``. It ended with exit 0 after 2,538 s.

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole run                 SIGNOFF OPEN, 29 passed, open: goals
Top, whole run                  SIGNOFF OPEN, 30 passed, open: levels
Record checks                   both pass (19 and 21 items)
Project checks                  15 passed, 0 failed
=============================== ============================================

The final DEF files of the base layouts (b37, t29) and of the changed
layouts (b37e, t29e) are identical, byte for byte, to those of release 1.3's
clean build. ``make sram-trial`` then ran in the same clone and gave run
s8's figures (2,763 router markers).

Release 1.3 clean build
=======================

A fresh clone of commit 587dc0e (the commit that adds release 1.3 to the
README, after the records of b37e and t29e), with build/ a link to an
empty folder, ran in order:

1. ``make signoff``: both levels from the frozen RTL to release 1.2's
   layouts, both netlist patches with their checks, the changed bank's views,
   each level's hand-off views, the whole sign-off run of each ECO
   configuration, then ``make project-checks``. It ended with exit 0
   after 2,527 s (42 minutes) on this machine's 15 cores.
2. ``make handoff``: exit 0 in 3 s; every view was already built by step 1.
3. ``signoff run signoff/acl_bank_eco.toml --release`` and the same for
   ``bodrog_acl_eco``, each with its own output folder (308 s and 1,318 s).

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole run                 SIGNOFF OPEN, 29 passed, open: goals
Top, whole run                  SIGNOFF OPEN, 30 passed, open: levels
Record checks                   both pass: every figure within its bound of
                                runs/signoff.csv (b37e, t29e)
Project checks                  15 passed, 0 failed (flat timing, clock
                                latency, shift clocks, testbench, four-state
                                runs, scan shift at both levels, targets, IR
                                sum, bump sources, spare cells, hand-off
                                views, changed paths, patches against their
                                generator, base layouts against release 1.2)
Bank, release run               SIGNOFF FAIL, 30 passed, failed: goals
Top, release run                SIGNOFF FAIL, 31 passed, failed: levels
=============================== ============================================

The clean build's base layouts are b37's and t29's final DEF files byte for
byte, and its changed layouts are b37e's and t29e's. Their streams equal
those of b37e and t29e but for the dates in the library and structure
headers. The clone had no lock folder beside it while ``make signoff`` ran,
so its two whole runs give ``lock`` as not applicable and count the record
check among the passed; the lock folder was put beside it before the
release runs, which passed ``lock``. The bench's ten runs took 29.9 s in
the project checks (``ecc`` 18.0 s).

Release 1.2 was built again beside it from a fresh clone of de1cfa9 with an
empty build folder, with ``make top-gds`` (both levels from RTL to GDS), in
242 s. Its final DEF files are those of b37 and t29 byte for byte, which
are also the base layouts of the release 1.3 build. Its sign-off runs were
not repeated.

Release 1.2 clean build
=======================

A fresh clone of commit de1cfa9 (the commit after the records of t29 and
of the bank's run on its rebuilt layout), with build/ a link to an empty
folder, ran in order:

1. ``make signoff``: both levels from RTL to GDS, each level's hand-off
   views, the whole sign-off run of each level, then ``make
   project-checks``. It ended with exit 0 after 2,266 s (38 minutes) on
   this machine's 15 cores.
2. ``make handoff``: exit 0 in 3 s; every view was already built by step 1.
3. ``signoff run signoff/acl_bank.toml --release`` and the same for
   ``bodrog_acl``, each with its own output folder (240 s and 1,217 s).

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole run                 SIGNOFF OPEN, 29 passed, open: goals
Top, whole run                  SIGNOFF OPEN, 30 passed, open: levels
Record checks                   both pass: every figure within its bound of
                                runs/signoff.csv (b37, t29)
Project checks                  12 passed, 0 failed (flat timing, clock
                                latency, shift clocks, testbench, four-state
                                runs, scan shift at both levels, targets, IR
                                sum, bump sources, spare cells, hand-off
                                views)
Bank, release run               SIGNOFF FAIL, 29 passed, failed: goals
Top, release run                SIGNOFF FAIL, 30 passed, failed: levels
=============================== ============================================

The final DEF files of both levels are identical, byte for byte, to those
of b37 and t29; the bank's is also identical to release 1.1's. The clock
latency table of the clean build gives the top's registers, the west input
registers left out, 7.1 ps after the banks' at SS and 1.4 ps at FF, as
t29's did. As in releases 1.0 and 1.1, the bars that keep the release
open are one: the bank's die-area goal, 17,815 um2 against 14,900
(runs/bank_outline.rst). A release run takes no pending row, so the bank's
goal fails it, and the top's ``levels`` check needs the bank's run to pass.

The earlier releases were built again beside it, each from a fresh clone
with an empty build folder, with ``make top-gds`` (both levels from RTL to
GDS): commit 9c5f9c0 in 226 s and commit 0d18261 in 176 s. Each gave the
final DEF files of both levels of its release (b37 and t26, b36 and t24)
byte for byte. Their sign-off runs were not repeated.

Release 1.1 clean build
=======================

A fresh clone of commit 9c5f9c0 (the commit after the records of b37 and
t26, the trial record and the last flow fix), with an empty build folder
and no build link, ran in order:

1. ``make signoff TOP_CPUS=0-7``: both levels from RTL to GDS with their
   ECO stages and spare cells, each level's hand-off views, the whole
   sign-off run of each level, then ``make project-checks``. It ended with
   exit 0 after 2,465 s (41 minutes) on this machine's 15 cores.
2. ``make handoff``: exit 0 in 3 s; every view was already built by step 1.
3. ``signoff run signoff/acl_bank.toml --release`` and the same for
   ``bodrog_acl``, each with its own output folder (259 s and 1,249 s).

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole run                 SIGNOFF OPEN, 29 passed, open: goals
Top, whole run                  SIGNOFF OPEN, 30 passed, open: levels
Record checks                   both pass: every figure within its bound of
                                runs/signoff.csv (b37, t26)
Project checks                  12 passed, 0 failed (flat timing, clock
                                latency, shift clocks, testbench, four-state
                                runs, scan shift at both levels, targets, IR
                                sum, bump sources, spare cells, hand-off
                                views)
Bank, release run               SIGNOFF FAIL, 29 passed, failed: goals
Top, release run                SIGNOFF FAIL, 30 passed, failed: levels
=============================== ============================================

The final DEF files of both levels are identical, byte for byte, to those
of b37 and t26. As in release 1.0, the bars that keep the release open are
one: the bank's die-area goal, 17,815 um2 against 14,900
(runs/bank_outline.rst). A release run takes no pending row, so the bank's
goal fails it, and the top's ``levels`` check needs the bank's run to pass.

Release 1.0 clean build
=======================

A fresh clone of commit 0d18261 (the commit that recorded t24), with an
empty build folder, ran in order:

1. ``make signoff TOP_CPUS=0-7``: both levels from RTL to GDS with their
   ECO stages, each level's hand-off views, the whole sign-off run of each
   level, then ``make project-checks``. It ended with exit 0 after 3,106 s
   (52 minutes) on this machine's 15 cores, with CI running beside it for
   part of that time.
2. ``make handoff``: exit 0; every view was already built by step 1.
3. ``signoff run signoff/acl_bank.toml --release`` and the same for
   ``bodrog_acl``, each with its own output folder (251 s and 1,442 s).

=============================== ============================================
Step                            Outcome
=============================== ============================================
Bank, whole run                 SIGNOFF OPEN, 29 passed, open: goals
Top, whole run                  SIGNOFF OPEN, 30 passed, open: levels
Record checks                   both pass: every figure within its bound of
                                runs/signoff.csv (b36, t24)
Project checks                  10 passed, 0 failed (flat timing, clock
                                latency, testbench, four-state runs, scan
                                shift at both levels, targets, IR sum, bump
                                sources, hand-off views)
Bank, release run               SIGNOFF FAIL, 29 passed, failed: goals
Top, release run                SIGNOFF FAIL, 30 passed, failed: levels
=============================== ============================================

The top's final DEF of the clean build is identical to t24's, byte for
byte; the bank's GDS differs from b36's only in its header's time stamp.

The bars that keep the release open are one: the bank's die-area goal,
17,815 um2 against 14,900 (runs/bank_outline.rst). A release run takes no
pending row, so the bank's goal fails it, and the top's ``levels`` check
needs the bank's run to pass. Every other check of both levels passes in
both kinds of run.
