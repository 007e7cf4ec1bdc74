Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix now in the specification and the test or run that
covers it. A second reading of the plan gave the cases S1 to S5. B4 and B5 came from
the first layouts and were reviewed the same way.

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
