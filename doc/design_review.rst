Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix now in the specification and the test or run that
covers it. A second reading of the plan gave the cases S1 to S5. B4 and B5 came from
the first layouts and were reviewed the same way.

Release 1.3 was reviewed the same way: its interface revision, the RTL patch
against the 1.2 RTL, and the two netlist patches with the reasoning in their
headers. R1 to R6 are its findings, and R7 to R12 are cases that we worked
through and that hold. The bank's counting and reset cases were also run in a
scratch simulation of the patched bank RTL alone, which the project does not
keep. The top's cases were worked by reading. The released DEF files, the ECO
stage's outputs and the revised bench and model were not read, so the
netlist patches were checked as Boolean reasoning and not against the layout.
No finding of release 1.3 is serious.

Bench runs are named by their plusargs: ``make tb-multipass`` runs
``+test=multipass`` (see tb/tb.mk), and ``make tb-four-state-resets`` runs the
resets run in four states from an unknown start.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 576-bit key reuses bank 0 in pass 2, so key (S0=0xFF, S8=0x00) hits a rule that needs S0=0x00 and S8=0xFF
     - serious
     - Per-profile rule window (full, low, high) applied at E7; two-pass rules keep pass 1 in bits 59:0 and pass 2 in bits 119:60
     - bench ``multipass``
   * - O2
     - A raw read of a row with a flipped bit, re-encoded on write, stores the wrong bit under good check bits
     - serious
     - Row read returns corrected data and the word's status; raw read and raw write are diagnostic
     - bench ``ecc``
   * - O3
     - Counters starve behind idle-slot reads, and read-then-clear loses counts
     - serious
     - Counters in the bank with their own port; ``cnt_take`` snapshots and clears in one cycle, keeping that cycle's increment
     - bench ``apb``, ``workload``
   * - O4
     - A profile update over two APB writes is seen half-written by live beats
     - serious
     - Staged maps and a commit that copies all maps at one ``clk`` edge
     - bench ``apb``
   * - O5
     - A bank 7% over estimate makes 7 banks the nearest count
     - minor
     - None: the requirements accept 6 to 8 banks; the per-pass width is stated for the chosen count
     - runs/ (bank count), SRAM count in the synthesized netlist
   * - L1
     - Carry open and err bits behind closed clock gates never reset, so a continuation after reset gives X or a false hit
     - serious
     - Open and err bits are ungated flops with synchronous reset; only vector bits are gated
     - bench ``resets`` (four-state in the simulator too)
   * - L2
     - The west port accepts beats while a bank is still in reset
     - serious
     - Core reset reaches every flop of both levels through the same number of stages; first accepted beat at R+6
     - bench ``resets``
   * - L3
     - An unprogrammed profile after reset hits rule 0 or gives X
     - serious
     - Maps reset to no bank enabled; a no-bank beat is a protocol error
     - bench ``resets``
   * - L4
     - A core-only reset during an APB access repeats or misreports it
     - serious
     - The ``clk``-side endpoint is reset by ``presetn``; in core reset it refuses with ``apb_pslverr`` and executes nothing
     - bench ``resets_apb``
   * - B1
     - The bank outline was too small for the scan netlist at 53%
     - serious
     - Outline derived from the scan netlist's cell area and the real keep-outs
     - floorplan check in CI
   * - B2
     - Logic columns of 5.8 um cannot route the pair's 408 wires
     - serious
     - Columns of 15 um (11 um still overflowed at global route), each pair's logic fenced into its column behind one 120-bit result bus; taller middle row at the top
     - bank global route, floorplan check in CI
   * - B3
     - The IR split gave the top too little
     - serious
     - Bank 0.5%, top 2.5%; bumps as pads on M9
     - sign-off IR at each level and our own sum per rail
   * - B4
     - The bank netlist is 8,600 cells, not 19,000, so 53% starting utilization needs columns narrower than they route
     - moderate
     - No fix: the outline is set by the SRAM row and 15 um columns, which global routing needs; utilization is 17.4%
     - floorplan check (listed miss), runs/bank_columns.rst
   * - B5
     - With 45% bank port budgets the top's wires from the centre miss by 234 ps on the broadcast table fields
     - serious
     - Budgets of 65% for the top and 35% for the bank; table fields timed over two cycles, backed by an assertion in ``acl_regs``
     - top placement and flat timing, runs/bank_budgets.rst
   * - S1
     - An asynchronously asserted reset feeds the synchronous-reset logic of ordinary flops, so ``presetn`` can tear a commit
     - serious
     - Each reset synchronizer is followed by two plain flops, so both edges are synchronous before any use
     - structure of the reset path; bench (``presetn`` during a commit, ``resets_apb``)
   * - S2
     - Profiles sharing a bank match each other's rules: a prefix lookup returns ACL rule 119
     - serious
     - Per-profile rule range (``rule_lo``, ``rule_hi``) masked at E7 before the window
     - bench ``rules``
   * - S3
     - A no-bank first beat followed by a valid last beat reports a hit without error
     - serious
     - A no-bank first beat opens the entry with err set; a no-bank continuation sets err
     - bench ``rules``
   * - S4
     - The top's IR check has no power for the banks
     - serious
     - Sign-off takes a hardened block's own run's power by default; our IR script fails unless the top's analysed power includes every bank's
     - sign-off IR at the top; our own IR sum script
   * - S5
     - Port registers balanced to the bank leaves lose the east output time and fail west input hold
     - moderate
     - Port budgets count from the mean clock arrival at the port registers, which are balanced among themselves; not yet built
     - sign-off clocks and slack at the top; flat timing
   * - R1
     - ``presetn`` falls one ``clk`` cycle after the endpoint raised ``reg_req`` for a ``CNT_0`` read. ``cnt_take`` still reaches bank 0, which hands over and clears its counts, but the endpoint is in reset before ``reg_done`` and drops the response. A DED count left by a scrub is lost, although the APB reset section says that counters are not disturbed
     - moderate
     - The APB reset section now says that a ``CNT_b`` read cut by ``presetn`` may clear the counts without returning them. This holds since 1.0 and now also loses row-read counts
     - The specification text. No bench case of a cut counter read was added in 1.3 (``resets_apb`` with ``presetn`` in each ``clk`` cycle of a ``CNT_b`` read would cover it)
   * - R2
     - A lookup in bank 2 finds a double error and the packet leaves with ``east_err``. A periodic ``CNT_2`` read returns DED 1 and clears it. Software later finds ``err_seen`` set and every DED count at 0, and by the Error result flag section blames a protocol error
     - moderate
     - The Error result flag section now has software keep its own totals of every ``CNT_b`` read since the core reset and judge those
     - The specification text alone, since this is a rule for software
   * - R3
     - ``presetn`` rises and the master raises ``apb_psel`` for a ``STATUS`` read at the next ``pclk`` edge, while the slave is still leaving reset. P is that edge by its definition in the Error result flag section, but the slave takes the access about four ``pclk`` edges (about 21 ``clk`` cycles) later. A result with ``east_err`` at E10 = P + 10 then reads 1 where the table gives 0
     - moderate
     - P is now also not before the slave has left the APB reset, and the APB reset section gives that edge (R+4, R the first ``pclk`` edge with ``presetn`` sampled high)
     - The specification text. No bench case of a ``STATUS`` read started as ``presetn`` is released was added in 1.3
   * - R4
     - A 1.3 driver runs on a 1.2 engine. A scrub by row reads leaves ``CNT_b`` at 0 for a double-error word, error results leave ``err_seen`` at 0, and ``ID`` reads 0xAC1B0108 on both, so the driver reports clean tables and no refused results
     - moderate
     - ``ID`` stays as released, since raising a revision field needs a metal change on more ``reg_rdata`` bits. The Revisions section gives a probe that tells the two apart: plant a double error in an unused row with operation 3, read it with operation 0 and read ``CNT_b``, which counts 1 in 1.3 and 0 in 1.2
     - bench ``ecc``: a row read of a word with two errors counts one in ``CNT_b``
   * - R5
     - In shift, ``east_err`` and the bank's ``read_select_e3`` follow their chains, so the new flops (one in each bank, one at the top) take values that no pattern sets. With SE and SI tied low they are neither loaded nor unloaded, and capture sees them as unknown. The integration notes still say that the block has full scan
     - minor
     - No design change: both flops take the core reset through D, so the reset after test clears them, and no chain changes length. The integration notes' Test section now lists the nine unscanned flops
     - ``make scan-shift`` and a four-state ``resets`` run on the ECO netlists (the latter not run in the trial)
   * - R6
     - The top patch's header names ``_06123_``, ``_13727_`` and ``_13859_`` (input B of ``_24054_``, "the one with more slack"), none of which the patch connects, and its generator refers to a release 1.3 run record that runs/ does not hold
     - minor
     - Unused nets dropped from the generated header; the record of the patches tried is runs/release_1_3.rst
     - ``make eco-patch-check``
   * - R7
     - Lookup DED at bank edge t and row-read DED at t+1 with ``ded_count`` at 0xFFFE, then a row-read DED counted at the edge of a ``cnt_take``, again from 0xFFFE
     - none
     - Holds: the count stops at 0xFFFF and the take returns 0xFFFF. With the take, the snapshot is 0xFFFF and the next row read counts 1. A lookup and a table operation never share a bank cycle. Raw reads and row-read single errors stayed uncounted
     - scratch simulation of the patched bank, and bench ``ecc``: row read of a DED word with the counter at 0xFFFE, and with a ``CNT_b`` read in its count cycle
   * - R8
     - Bank reset at each of the five edges from a row read's capture to its count, and a core reset of the top during a result with ``east_err``
     - none
     - Holds: the reset clears ``read_select_e3``, ``row_read_e4`` or the counter by edge t+3, nothing counts after the release, and the first row read after it counts 1. By the RTL the bank's own register and S2 put both levels into reset on the same edge. A result at the edge before the reset sets ``err_seen`` on the reset edge, where the reset wins, and ``east_err`` is cleared on that edge
     - scratch simulation of the patched bank, and bench ``resets``
   * - R9
     - Row reads in one bank cycle of every four among streaming lookups of clean rows
     - none
     - Holds: the engine issues in a bank cycle without a lookup, and pair ``ded`` is gated by the pair's own ``read_select_e4``, so only the word read counts (10 of 10, no SEC count)
     - scratch simulation of the patched bank, and bench ``workload`` with row reads of a DED word
   * - R10
     - ``STATUS`` read with P at E10-3, E10-2 and before E10-3, and reads in flight at a core reset or at ``presetn``
     - none
     - Holds: the request reaches ``clk`` at C1 (first edge after P, or the next), ``reg_req`` is high from C1+2, ``reg_rdata`` takes the flag at C1+3, and the flag is set at E10+1. A read in flight at a core reset is refused, and ``presetn`` reaches neither the flag nor ``acl_regs``. After this review the flag was moved to ``east_err``'s next value, which sets it at E10, so that the top's patch leaves the port net alone (runs/release_1_3.rst); the case was worked again with the flag at E10, and the window of the Error result flag section moved one ``clk`` edge earlier
     - bench ``apb`` and ``resets_apb``, accepting either value in the window
   * - R11
     - ``east_err`` from a protocol error and from a table's double error, ``east_err`` while ``east_valid`` is 0, and the reset cycle
     - none
     - Holds: both errors reach ``east_err`` through ``final_err_e8``, and the E10 register clears ``east_err`` whenever ``east_valid`` is 0 and on the reset edge. Scan shift can set the flag (R5)
     - bench ``rules`` and ``ecc``, each with a ``STATUS`` check after the error result
   * - R12
     - Each step of both patch headers against the RTL patch and the 1.2 RTL
     - none
     - Holds as algebra: the NAND2 of the inverted flags is ``lookup_e4 | row_read_e4`` at the only pin where ``lookup_e4`` enters the DED cone, the pairs being kept as hierarchy, and the OAI21 and inverter give ``x & !T`` at ``_24053_``. It also needs ``_24053_`` to drive only ``_24054_`` and the tapped OA211 to feed only the DED registers, which neither generator checks and only the stage's equivalence check covers
     - ECO stage equivalence at both levels

Release 2.0 plan: the bank turned a quarter
-------------------------------------------

The plan for release 2.0 turns the bank's SRAMs a quarter, their pin edges
along the rows, in four rows of two facing across two logic channels
(doc/plan.rst, Bank). Its review, held before the work, had six findings, T1
to T6, four of them serious, and the table gives each in short. The plan was
then tried on a small layout of two facing pairs of turned SRAMs through
detailed routing (runs/sram_trial.rst, runs tr8, tr2, tr1, trv, trs and trl).
It stopped there, because no way into a turned SRAM pin is clean within the
kit's rules. No floorplan of the whole bank or
of the top was drawn, so the review of both new floorplans, the supply plan
and the RTL changes that release 2.0 asked for before the bank's first
detailed route was not held, and no RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ID
     - Finding of the plan's review
     - What was run, and its outcome
   * - T1
     - Crossings of each channel's middle undercounted
     - Not reached as such. The trial's channel, at the plan's height with its own logic and no crossing traffic, already overflowed at global route by 126 tracks in tr8 (134 to 242 in the other runs whose global route took every net)
   * - T2
     - Straps over the turned supply stripes
     - Trial tr8, tr2, tr1: the grid check passes at every stride, but a strap over nearly every stripe is needed to join the macro's supply metal (87% of the worst SRAM's unjoined at every eighth, 1.8% of its VSS still at every stripe), and the straps' ends meet the ways into the pins (292 to 2,376 markers). The trial's drop figures hardly moved with the straps, their cause was not found, and they are not used
   * - T3
     - The bank's IR with its logic in fewer rows
     - Not reached
   * - T4
     - The top's IR on a smaller die
     - Not reached
   * - T5
     - Pin access of a turned SRAM
     - Trial tr8, trv, trs, trl: disproved. None of 1,068 pins is reached without a marker by the router's own access, the library's V4 on each pin, an M4 stub across the pin edge or a V4 of the design's own with its landing across the edge; the sign-off's routing check marks the first three at every pin and its DRC deck the last, which wants M4 running north to south 44 nm wide where a turned pin is 24 nm. M4 is right-way-on-grid-only, and the library via's 46 nm M4 landing enters the macro's obstruction
   * - T6
     - Outline height from the row stack
     - Not reached

Review of release 1.4
---------------------

Release 1.4 writes revision 1.3 into the sources, lays both levels out
again from synthesis on release 1.3's footprint, and closes the bench gaps
that release 1.3 left. We read its changes by reading, hunting faults at
limits, errors and mode changes: the bank testbench and the two new top
runs with their planted faults, the fold of the sources with its reference
and proofs, the scan chains at both levels, the bank's earliest-arrival
credit, the aim of the top's clock tree, the pin plans, the spare-group
cover and the IR estimate. We ran nothing that builds or signs off. We
only validated both sign-off configurations, built a five-line module under
the simulator to see the form of its failure line, compared the reference
with rtl/ and with the sources that the rebuild of release 1.3 writes, and
compared the final layouts' pins and chain ends with the plans and settings.

We found no serious fault. V1 to V4 are moderate and V5 and V6 minor. V7 to
V10 are cases that we worked through and that hold. Bench runs are named by
their plusargs as above, and bank runs with the prefix ``tb-bank-``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Settled by
   * - V1
     - ``make clock-latency`` prints the balance of the two levels and the skew over every ``clk`` pin, but fails on neither, although the plan (section Skew plan) names it as the check of both. On t33 the skew at SS is 81.4 ps against 83.3 ps, and the top less the banks is +1.1 ps at SS and -7.4 ps at FF. The tree stage (flow/cts.tcl) also only prints a bank clock pin left off its aim. On t33 it left banks 6 and 7 at 8.4 and 9.0 ps early, because one more delay buffer overshot and was taken out again, and it can delay a pin but never advance one, so a bank with b37's 193 ps would stay about 15 ps late. A skew over 83.3 ps or a bank pin 15 ps late passes the check
     - moderate
     - scripts/clock_table.py fails when the two means at SS differ by more than 10 ps or the skew at SS exceeds 83.3 ps, with both limits given once. The tree stage fails when a bank pin ends further from its aim than the balance allows. The plan's Skew plan section gives 177.4 ps on b41, not 193 ps on b37
     - ``make clock-latency`` on b41 and t33, seen failing once with the skew limit set below 81.4 ps
   * - V2
     - constraints/acl_bank_common.sdc credits every bank input with 47 ps of earliest arrival in both modes, because a top register launches it. In shift, ``scan_in[4b+3:4b]`` of bank b comes straight from the top's ports through port buffers, which the top times from its own registers' mean with no earliest arrival. At FF on t33 the bank registers' mean is 9.5 ps after the top registers' mean, so the credit holds only if the port buffers and wire add about 57 ps, which we did not measure. The budget in signoff/acl_bank.toml is a share of the period, so in shift (10 ns) it promises no arrival before 500 ps. Nothing fails on t33, since the flow's own constraints time the test ports from 0 and the top's timing sees the bank view's hold arc at ``scan_in``. The bank's shift sign-off and the hand-off shift constraints still rest on a premise that the top does not meet, and the functional credit now holds for a top whose launching registers are not early, not for every placement
     - moderate
     - Credit only ``rst_n``, ``req_*``, ``mnt_*`` and ``cnt_take``, and time ``scan_in``, ``scan_en`` and ``test_mode`` from 0 in both modes. Give the earliest arrival of the budget in ns, or add a named port entry for the test ports, so that shift does not read 500 ps. The integration notes state the condition under which the top meets the credit
     - The bank's sign-off timing in shift, and flat timing in shift at FF with the ``scan_in`` paths of each bank listed
   * - V3
     - The IR estimate before routing (flow/report_ir.tcl) is to rank placements so that density and clock leaves can be moved before the grid is routed. On the one pair of banks with sign-off figures it ranks them the wrong way. It reads 0.361% (VDD) and 0.431% (VSS) on b41 against 0.340% and 0.330% on b37, where the sign-off's IR check reads 0.417% on b41 against 0.47% on b37. At the top it reads 4.97% on t29, where sign-off gave 2.33%
     - moderate
     - Feed the estimate as the sign-off feeds its IR check (the same pads and feed points and the same block power), and set the estimate beside sign-off for b37, b41, t29 and t33 in one table. Use it to choose a remedy only if it ranks all four as sign-off does, and say so in the run record until then
     - Sign-off IR on t33 and the IR sum (``make ir-check``), with each placement's estimate beside it
   * - V4
     - Revision 1.4 puts the nine flops that release 1.3 added on the chains (the row-read flag in each bank, ``err_seen`` at the top), so bank chain 4b+3 holds 360 flops, and every chain's order is new. The interface specification (section Revisions) says that 1.4 changes no interface, and the integration notes (section Test) and the README still give 359 flops for every bank chain, the lengths of t29 and b37, and the nine flops as unscanned spares. Patterns made for release 1.3 no longer fit, and ``make scan-shift`` was last run on the 1.3 netlists
     - moderate
     - The Revisions row states that the scan chains changed and that test patterns must be made again. The integration notes take the chain table from the 1.4 netlists and drop the paragraph on the unscanned spares, and the README likewise
     - ``make scan-shift`` on the final netlists of b41 and t33, and the bank's chain check in CI
   * - V5
     - The run record of the release 1.4 testbench (section Not checked) says that the bank bench is not in the sign-off configuration and that the design files list ten runs, while signoff/acl_bank.toml has the bank bench and both design files list twelve runs. The sign-off's own fault check has not been run at either level. The bank bench's ``resets`` run prints how many requests and writes the resets dropped and how often ``ret_chk`` held a dropped read's check bits, but requires none of them to be above 0, so a change of the stream that never lands a reset on a read would pass with no reset case reached
     - minor
     - The record is brought up to date. The ``resets`` run fails when no request is dropped, no write falls in a reset or ``ret_chk`` is never held, as the ``counters`` run does for its saturated snapshots
     - ``tb-bank-resets`` seen failing with the reset cycles taken out of the stream, and the sign-off's fault check at both levels
   * - V6
     - The two proofs of the synthesized netlists in flow/fold.mk compare against a reference whose RTL equals rtl/ byte for byte, so they repeat the flow's own check of the netlist against the RTL. The weight of the fold rests on the two final netlists against release 1.3's shipped ones, of which the bank's passes and the top's has not been run. The rebuild of release 1.3 writes its patched sources, but nothing compares them with the reference, whose link to release 1.3 rests on sums written once. We compared them by hand, and they are equal
     - minor
     - The synthesized-netlist proofs are named as repeats in fold.mk, or dropped. The rebuild of release 1.3 compares its patched rtl/, bench and model with the reference and stops on a difference
     - ``make fold-equivalence`` with all four proofs, and ``make release-1.3`` seen failing on a changed reference file
   * - V7
     - Every register on a chain at both levels, against the synthesized counts
     - none
     - Holds. The bank has 1,437 registers after synthesis and 359, 359, 359 and 360 on its chains, before and after the tree reorders them. The top has 6,229, of which 6,141 are on the eleven ``clk`` chains, 82 on the ``pclk`` chain and 6 in the reset synchronizers, left out by name. The flat clock table counts the same 6,145 ``clk`` and 84 ``pclk`` register pins at the top. No top chain ends on a synchronizer's first stage in the final netlist
     - Stitch and tree logs of b41 and t33, and the flat clock table of t33
   * - V8
     - Signal pins of both levels placed from the plans of release 1.3
     - none
     - Holds. The final DEF files hold every signal pin where its plan puts it (383 at the bank, 711 at the top), and the stage stops on a port that the plan lacks or names wrongly
     - Final DEF files of b41 and t33 against flow/acl_bank/pin_plan.txt and flow/top/pin_plan.txt
   * - V9
     - The bank bench's model of the bank's reset, counters and snapshot, against the interface specification (sections Bank partition ports and Error counters)
     - none
     - Holds. Lookups and reads captured at t-1 and t are dropped, writes up to t are done, counters and snapshots are 0 from t+1, takes from t to R are dropped, the first request served is captured at R+1, and ``ret_chk`` may hold either value just after t+2. The count of a lookup at t-1 after a one-edge reset is the bench's reading, which its record states. The expected text of each bank fault matches the form of the simulator's failure line, and each top fault's text is one of the bench's own messages
     - ``tb-bank-resets``, and the eight faults each seen failing in the run record
   * - V10
     - The spare-group cover over two candidate grids and more radii (flow/spare_sites.py)
     - none
     - Holds. The cover and refinement read the candidate grid and its density flags of the pitch being tried, so each grid is tried as stated. The bank's farthest row point is 22.8 um from a group against 23.5 um, and the top's 36.9 um against 39 um
     - Tree logs of b41 and t33, and ``make spare-check``

We did not read the following, so nothing above covers it:

* The trial of the ECO stage on the 1.4 layouts (its patches, generator,
  make section and timing script), which landed while we read.
* The top bench beyond its two new runs and the changed model of P, and
  the reference model beyond its two new functions.
* The run records and sign-off reports of b38 to b41 and t30 to t33, other
  than the flat clock table of t33, the IR run of b41 and the function runs.
  The flat timing tables in the build folder predate release 1.4, so we
  read no flat timing of 1.4 beyond the hold margins in the clock table.
* The top's clock report script, the flat timing and IR sum scripts, the
  supply grid scripts beyond the pin plan, the routing and hold repair
  scripts, and the hand-off views.

Answers to the reading, and the plan's findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The moderate and minor findings were answered before the whole sign-off
runs of b41 and t33, where a change was made:

* V1: ``make clock-latency`` fails beyond 10 ps of balance or 83.3 ps of
  skew at SS, seen failing on t33 with the limits set to 1 ps and 80 ps.
  The tree stage still only reports a bank pin left off its aim (banks 6
  and 7 at 8.4 and 9.0 ps early on t33); the flat balance, which passes at
  +1.1 ps, is what counts. The plan gives 177.4 ps for b41.
* V2: only ``rst_n``, ``req_*``, ``mnt_*`` and ``cnt_take`` are credited
  with the 47 ps, given in ns in shift; the test ports have no credit. The
  bank's layout did not change.
* V3: open. The estimate before routing is kept as a report, and the run
  record says that it does not rank placements as sign-off does. No remedy
  was chosen from it, and the IR of both levels is judged by sign-off.
* V4: the specification's revision row, the integration notes (Test) and
  the README give the new chains.
* V5: the bench record is brought up to date, and the bank bench's
  ``resets`` and ``double_errors`` runs fail when they reach none of their
  cases (seen failing with the threshold raised). The sign-off's fault
  check passed at the bank (5 of 5) in b41's whole run.
* V6: the synthesized-netlist proofs are named as repeats in flow/fold.mk,
  and the rebuild of release 1.3 compares the sources it patches with the
  reference (seen failing on a changed file).

The findings of the release 1.4 plan's review, and what settles each:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Fix as made
     - Settled by
   * - U1
     - The 1.3 sources and bench are kept as a checksummed reference from commit 587dc0e; the ECO build of 1.3 left CI and ``make signoff`` in the commit that folded the bench patch (da1ca29), and release 1.3 is built from its own commit by ``make release-1.3``
     - ``make fold-equivalence`` (four proofs, exit 0 on b41 and t33, the final ones against the shipped b37e and t29e netlists), ``make release-1.3`` (final files equal to release 1.3's sums), CI on da1ca29 (passed); CI on 9505f36, which folds the RTL patch, failed on the bank's spare cover, fixed two commits later (runs/release.rst)
   * - U2
     - The sweeps run in the bank testbench: all 127 even, non-zero syndromes and all 128 bit positions in each of the bank's eight SRAMs, and the E4 reset at the bank's ports
     - ``tb-bank-double_errors`` with the decoder fault of one syndrome in one SRAM, seen failing and kept as a sign-off fault; the bench's times in runs/bench_1_4.rst
   * - U3
     - The bank's latency after its pin was read flat on b41 with a first top (177.4 ps) and set before the top's final tree
     - ``make clock-latency`` on b41 and t33: +1.1 ps and 81.4 ps at SS, the banks again 177.4 ps after their pins
   * - U4
     - IR was estimated on the placed tree at both levels; the estimate does not rank placements (V3), so no remedy was taken from it
     - The sign-off's IR on b41 (0.417%) and t33, and ``make ir-check``
   * - U5
     - A trial patch that changes no function, written by query from the 1.4 DEF files
     - ``make eco-trial`` (the stage's three checks at both levels) and ``make eco-timing`` (runs/eco_trial_1_4.rst)

Review of release 1.5
---------------------

Release 1.5 closes both levels at 833 ps and signs the same layouts off at
833 ps and 941 ps. We read its changes before the whole sign-off runs,
hunting faults at limits, errors and mode changes: the constraints of each
grade, the sign-off configurations split into a common part and one file a
grade, the design files, the make targets and project checks that take a
grade, the hand-off views of each grade, the bank's clock buffer padding
and clock ECO target, the top's clock aim and lead, and the strap drop in
the IR sum. The RTL did not change. We ran no layout or sign-off and read
the make files' expansions with ``make -n``.

One finding is serious, five are moderate and four are minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Settled by
   * - Y1
     - Both top configurations count each bank below its own run's power in the sign-off's window: the grade top at 79.00 mW, where the grade bank draws 82.67 mW over the sustained lookups (79.00 is a whole-run figure), and the mission top at release 1.4's 70.05 mW, where b41 drew 72.92 mW in that window. Each top would be judged 23 to 29 mW light, on the tightest IR share
     - serious
     - Each top counts its banks at its grade's bank run over the same window, rounded up, set in the commit of that run
     - ``macro_mw.acl_bank`` 82.68 and 73.34 mW from the whole runs of b47 (e3321e7); ``make ir-check`` at both grades, whose power line fails when the top counts a bank below its own run
   * - Y2
     - The clock ECO's target of 55 ps leaves the bank's clock slew at 59.85 ps of 60 ps, under the 6.1 ps by which the flow's extraction and the sign-off's differed on release 1.4. The ECO still makes twins above its target, and ends with a line alone when pins stay over it
     - moderate
     - None in this release. The layout passes as built, and the flow rebuilds it byte for byte; the margin is listed as a weakness
     - The bank's ``clocks`` check in both whole runs (59.85 ps)
   * - Y3
     - ``scripts/mode_inputs.py`` does not expand the configurations' ``[vars]``, so the shift clock check looks for ``$bank/final/...`` and stops at both grades
     - moderate
     - Paths are expanded with ``[vars]``, and a variable left over stops the script
     - ``make shift-clock-check`` at both grades
   * - Y4
     - The grade's committed top constraints did not exist yet, ``make handoff-commit`` wrote one grade a call, and the grade runs compared the abstract and pin table of the mission's views folder, which their targets do not build
     - moderate
     - ``make handoff-commit`` writes both grades; each grade's run compares the abstract, pin table and constraints of its own folder; handoff/1200/ holds the grade's four constraint files
     - The ``rebuilt`` check of the four whole runs
   * - Y5
     - The skew bar of ``make clock-latency`` stays 83.3 ps at 833 ps, where the plan asks for it to be derived again, no looser
     - moderate
     - The bar is the boundary budgets' share of the period: 83.3 ps of 941 ps, 73.7 ps of 833 ps
     - ``make clock-latency GRADE=1200``
   * - Y6
     - At the commit read, the grade's configurations had no pending rows of their own, so their whole runs would fail rather than end open; CI's early checks run on the mission's configurations alone
     - moderate
     - The grade's rows are in ``signoff/pending``. The early checks judge constraints and taps, which do not change with the grade; CI runs the grade's bench and design checks
     - The whole runs of ``acl_bank_1200`` and ``bodrog_acl_1200``
   * - Y7
     - A comment of the bank's constraints said that flat timing holds the top to the 47 ps credit, which no check measures as such
     - minor
     - The comment says that flat timing of both levels times the real hold
     - Flat timing at FF at both grades
   * - Y8
     - The record of the power windows that the configurations cite did not exist, and the whole-run window was not measured on the final layouts
     - minor
     - runs/release_1_5.rst gives both windows on release 1.4 and the whole run on the final layouts
     - Partial power and IR runs over the whole workload on b47 and t38 (runs/release_1_5.rst, IR drop)
   * - Y9
     - The bank's common constraints, which hold budgets that only sign-off reads, are in the bank flow's content sums, so a comment there rebuilds the bank
     - minor
     - None; the rebuild gives the same layout
     - The final DEF files of a rebuild equal b47's and t38's
   * - Y10
     - The flat hand-off reports of both grades went to one folder
     - minor
     - A folder a grade
     - ``make flat-reports GRADE=1200``

The plan's findings, and what settles each:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Fix as made
     - Settled by
   * - W1
     - Power is measured over the whole workload and over the sustained lookups; the lookups window drew more at both levels on release 1.4 and is the sign-off's window in every configuration
     - The four baseline runs on b41 and t33, and the whole-workload runs on b47 and t38 (runs/release_1_5.rst); the top's VDD drop is the higher over the whole workload (2.42% against 2.20% at the grade), listed in the README
   * - W3
     - Each top counts its banks at its grade's bank run, set in the commit of that run (Y1)
     - The top's power at each grade at least eight times its bank's, and ``make ir-check`` at both grades
   * - W4
     - The bank's clock was frozen with b47 and its latency after its pin read flat with a first top (182.0 ps, span 157.3 to 199.3 ps) before the top's final tree
     - ``make clock-latency`` at both grades on b47 and t38
   * - W5
     - The hand-off check's cause, both power windows, the timing of b41 and t33 at 833 ps and the bank's SLVT share were measured on release 1.4 before any change
     - The baseline section of runs/release_1_5.rst
   * - X1
     - The west registers' lead is aimed at 10 ps (it came out 11 ps behind the mean), where 30 ps left the live map's read 5.5 ps short; no RTL change
     - The top's setup at SS at 833 ps (+6.8 ps on t38's own timing) and flat timing at both grades; hold at FF with 2,721 hold buffers at the top
   * - X2
     - The SRAM read into E4 timed with the SRAM's arcs scaled by the kit's slow-to-typical ratio (1.417): +37.8 ps at 941 ps, -70.2 ps at 833 ps on b47, so the grade's SRAM paths rest on the typical view, which the README and integration notes say
     - The scaled timing on b47 (runs/release_1_5.rst)
   * - X3
     - Each configuration sets its own period for its functional, shift and view constraints and its own design file; the bank's credit is 47 ps at both grades
     - The four whole runs, each at its own period, on the same layouts
   * - X4
     - A top configuration a grade names that grade's bank run and views and counts each bank at its power; the project checks run on each grade's folders
     - The grade top's power and IR, and ``make project-checks GRADE=1200``
   * - X5
     - The strap drop between the top's M6 crossings is counted in the IR sum; the bank's clock buffers are spread where the lookups drew 0.55%. The bank's straps and the top's M6 and M7 grid were not changed, and the bumps were not
     - Sign-off IR at both levels and grades, and ``make ir-check`` at both grades

Review of release 1.6
---------------------

Release 1.6 times the SRAM with one derate pair taken from the kit's
cells, in every session that times the bank, and closes the grade on it.
The plan's reading found three serious faults (Z1 to Z3), each fixed before
the first landing. Two readings of the changes were made from a fresh
context before the whole runs: the first of the constraints and of a clock
ECO that moved leaves up the columns (V1 to V5), the second of the column
band buffers that replaced it (U1 to U6). Both ran timing sessions of their
own on the sign-off's exports and no layout or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Settled by
   * - Z1
     - Derates set by corner put an early derate above 1 or a late one below 1 on the SRAM, which the sign-off's ``sdc`` items fail on a typical-only instance
     - serious
     - One pair that only adds pessimism: delay arcs late 1.5587 and early 0.6705, setup checks 1.5587, hold checks 1.10, in ``constraints/acl_bank_sram.sdc``
     - ``sdc`` items of b47 at both grades (``--only timing``) and of the whole runs of b68 at both grades
   * - Z2
     - The flow's repair sessions load both corners under one set of constraints, so a pair chosen by corner gives the repair false slack at the other
     - serious
     - The single pair of Z1, with no corner variable, read by the flow's constraints
     - The global-route stage's SRAM read at SS (+20.4 ps on b50, +21.8 ps on b67) against the sign-off's (+12.3, +23.8 ps); the class sessions equal the sign-off on b47 (-70.2 ps)
   * - Z3
     - Flat timing and the hand-off sessions set their own 0.90 and 1.10 after the top's constraints, which would pass the read that the bank's sign-off fails
     - serious
     - Both source the bank's derate file; the written bank constraints carry its four lines
     - Flat timing of b47 in t38: SRAM read -70.2 ps, as the bank's sign-off; ``make handoff-check`` at both grades
   * - V1
     - Leaves moved after the tree (b60) made 170 registers 22.7 ps late; flat with t38 the registers' skew was 84.4 ps against 73.7 ps
     - serious
     - The leaf move was dropped; the column's registers get band buffers ahead of the tree (b65 to b68)
     - ``make clock-latency`` at both grades on b68 and the new top
   * - V2
     - Each moved leaf's input sat behind a long wire at 190 ps of slew, which neither the clock ECO nor the sign-off reads
     - serious
     - As V1; the tree pins of b68 were read at three corners (worst 60.7 ps at TT at a band buffer's input)
     - The per-pin slew session on b68, listed in the README
   * - V3
     - The SRAM lead, set at the tree stage, left its window after later stages moved the registers' mean (20.6 to 33.1 ps flat)
     - serious
     - Taps and tap and head sizes chosen against the mean with each choice in place, twice
     - ``make clock-latency`` at both grades: the SRAM line
   * - V4
     - The lead is read against all the bank's registers, not the E4 registers of each SRAM's read
     - moderate
     - The table prints each SRAM against its own E4 registers as well; the aim stays on the registers' mean, where the flow sets it
     - ``make clock-latency``
   * - V5
     - The committed hand-off constraints and the integration notes kept release 1.5's derates
     - minor
     - Hand-off committed from the new layouts at both grades; integration notes, Release 1.6
     - The ``rebuilt`` items of the whole runs
   * - U1
     - On b65 two SRAMs led the registers' mean by 1.7 ps, flat
     - serious
     - As V3
     - As V3
   * - U2
     - Band buffers of up to 81 registers got subtrees with leaves back at the column's foot (58.1 ps at SS on a register), and the band buffers' inputs are fed from the foot (64.5 ps at TT)
     - serious
     - Bands split so that none drives more than 24 registers; the tree stage counts registers up a column clocked from outside its fence (none on b68). The band buffers' inputs stay fed from the foot
     - b68: register clock slew 38.6 ps at TT; tree pins listed in the README
   * - U3
     - The bank's hold buffers rose from 52 to 227 with no cause given
     - moderate
     - Counted by the endpoint they pad; on b68 206 of 298 pad the E2 registers' inputs, a cause not traced further and listed
     - runs/release_1_6.rst, Bank clock
   * - U4
     - Each SRAM's own-read lead was taken from one register
     - minor
     - Every E4 register of the read is counted
     - ``make clock-latency``
   * - U5
     - The final stage printed -11.8 ps of hold at FF where the hold ECO and the sign-off read +16.5 ps
     - minor
     - The final stage reads its extraction into both corners
     - b68: +16.3 ps against the sign-off's +16.1 ps
   * - U6
     - The commit cited a record of the failed trials that did not exist
     - minor
     - runs/release_1_6.rst
     - The record
