Testbench for release 1.4
=========================

Release 1.3's bench left four gaps. Its double-error sweep read a quarter
of the even syndromes in banks 1 to 7, the single-error sweep's raw reads
ran in one bank for each SRAM index, a ``bank_rst_n`` stuck-at in the reset
of the E4 flags was argued and not caught, and review findings R1 and R3 of
the design review had no run. Release 1.4 closes them with a testbench of
the bank partition alone and two new runs of the top bench. Both benches
were run on revision 1.3 as shipped (the checksummed reference tree) and
on ``rtl/``, which holds the same text.

Bank testbench
--------------

``acl_bank_tb`` (tb/acl_bank_tb.sv) drives the ports of one ``acl_bank``
from a queue of cycles, one request or idle cycle at each falling edge.
Inputs that a cycle does not use carry random values. A model of the bank,
written from the interface specification's sections Bank partition ports,
Tables and the error-correcting code, Bank result, Maintenance and Error
counters, keeps its own copy of the eight tables and steps at every rising
edge. It uses the reference model's code functions (column, check bits,
encode, decode). Every output, ``ret_*`` and ``cnt_*``, is compared at
every falling edge from the fourth edge on, and must be 0 wherever no
return is due. The model's rules are these:

* A request captured at edge t returns just after edge t+3. A lookup or
  row read captured at t is counted at edge t+3.
* ``rst_n`` sampled low at edge t puts the bank in reset from edge t+1 to
  edge R, the first edge that samples it high again. A request captured in
  the reset is dropped, and so are lookups and reads captured at t-1 and t.
  Writes captured up to t are done.
* ``ret_chk`` just after t+2 may be 0 or the check bits of a read captured
  at t-1. Every other output is exact.
* Counters and snapshots are 0 just after t+1. A count whose edge falls in
  the reset is lost, a dropped request counts nothing, and a ``cnt_take``
  captured at t or in the reset is dropped. Counts stop at 0xFFFF.

The specification gives no return for a write. The bench expects the
return outputs at 0 after a write, as after an idle cycle, and the RTL
agrees. It also gives no minimum length for the bank's ``rst_n``, so the
reset run uses one to four edges and one of 40. With a one-edge reset, a
lookup captured at t-1 has its count edge t+2 outside the reset. The bench
takes "dropped" to cover the count too, and the RTL agrees.

The bench has six runs, together about 1.3 s:

============== ======== ================================================================
Run            Edges    Checks
============== ======== ================================================================
lookups        5,928    Random words in all 256 rows of all SRAMs, 3,000 lookups back to
                        back and with gaps, some meeting a planted single or double
                        error, and 64 rows each written in the cycle before two lookups
                        of it
mixed          6,260    6,000 cycles of lookups, row reads, raw reads, writes (clean,
                        single and double errors) and idle cycles in random order over
                        eight rows, with ``cnt_take`` in 6% of cycles; then a row
                        written, read, written again, looked up and raw read in
                        consecutive cycles
counters       197,141  A take at every offset from -5 to +5 edges of a lookup, a row
                        read and a raw read; takes in ten consecutive cycles under
                        lookups; both counters past 0xFFFF; DED from 0xFFFE and both
                        counters from 0xFFFD with lookups and row reads in adjacent
                        cycles, the first with the take meeting the row read's count
double_errors  4,232    Every one of the 127 even, non-zero syndromes in every SRAM,
                        one row each, as two flipped bits that move over data and check
                        bits: row reads (stored data and check bits, ``ret_ded`` 1,
                        ``ret_sec`` 0, ``ret_rdb`` 1, one DED count each), raw reads
                        (not counted), a lookup of each word alone (vector 0, one DED
                        count) and lookups meeting one in every SRAM (counted once)
single_errors  4,265    Every one of the 128 bit positions in every SRAM, one row each:
                        row reads (corrected data, stored check bits, ``ret_sec`` 1,
                        not counted), raw reads (the stored 128 bits with their
                        status), a lookup of each word alone against rows that accept
                        every rule (the corrected word seen whole, one SEC count) and
                        lookups meeting one in every SRAM (counted once)
resets         2,844    A repeating stream of eight requests (lookups with single and
                        double errors, row and raw reads, writes of fresh words, takes)
                        with ``rst_n`` low for one to four edges at each of eight
                        offsets, a 40-edge reset and two resets five edges apart; every
                        row a trial wrote is read back after it
============== ======== ================================================================

Counts are checked through ``cnt_take`` in every run, since the model
predicts ``cnt_sec`` and ``cnt_ded`` in every cycle. In the reset run 70
requests were dropped, 31 writes fell in a reset and were not done, and
in 13 cases ``ret_chk`` held the check bits of the read captured at t-1.
The bench builds with ``make tb-bank-build`` and runs with ``make tb-bank``
or ``make tb-bank-NAME``. ``BANK_TB_RTL_DIR`` names the RTL folder, and it
follows ``TB_RTL_DIR``, whose default is ``rtl``.

Top runs
--------

``apb_cut_counts`` covers R1. Each of the eight banks gets a word with a
single error in SRAM 0, one with a double error in SRAM 1, and a profile of
its own.
For each offset from 0 to the length of a ``CNT_b`` read plus four
``clk`` cycles (37 offsets), lookups leave known counts in bank b, and
``presetn`` falls that many ``clk`` cycles after ``apb_psel`` rises for a
``CNT_b`` read and stays low for four ``pclk`` cycles. Two more lookups
follow the read at once, so that after a cut read they are counted while
``presetn`` is still low. An ``ID`` read follows the release, and the next
``CNT_b`` read is judged exactly:

* a completed read returns the counts, and the next read only the later
  lookups;
* after a cut read the next read returns the later lookups with or without
  the counts, and nothing else.

Of the 37 reads, 9 completed, 24 were cut with the counts cleared and 4
were cut with the counts kept.

``apb_release_status`` covers R3. After a core reset, ``presetn`` is held
low for four ``pclk`` cycles and released 0.3 of a cycle after a ``pclk``
edge. A ``STATUS`` read's ``apb_psel`` is first sampled at edge R+k, for k
from 0 to 5, so the slave must take it at P, the later of R+k and R+4. A
beat on a profile with no bank gives the first error result after the core
reset at an edge E10 placed twice for each k: with P at E10-3, where
``err_seen`` must read 1 and an access taken one ``pclk`` edge early reads
0, and with P before E10-4, where it must read 0 and an access taken one
edge late reads 1. The run also checks that the read completes after R+4
and that the bench judged the flag as planned::

  STATUS read with apb_psel from R+0: completed at R+8, err_seen 1, error result at E10-3
  STATUS read with apb_psel from R+0: completed at R+8, err_seen 0, error result after the window
  STATUS read with apb_psel from R+5: completed at R+9, err_seen 1, error result at E10-3

Reads from R+0 to R+4 all completed at R+8, so each was held until the
slave was ready and executed once.

The bench's model of P, which every ``STATUS`` read is judged against, now
includes the APB reset section's rule that no access is taken before R+4.
The old allowance, under which a read taken in the first eight ``pclk``
edges after a release was never required to show the flag clear, is gone.
All ten earlier runs pass with it.

Run times
---------

Each bench was built as tb/tb.mk builds it (Verilator, three threads) and
run on cores 4 to 6 of the shared machine, at a load average of 2.7 to 3.4
on 15 cores, while a layout run used about three other cores.

==================== ============== ============== ==========
Run                  Reference (s)  ``rtl/`` (s)   Edges
==================== ============== ============== ==========
smoke                0.84           0.75           23,534
banks                0.95           0.95           27,626
multipass            0.92           0.81           24,605
ecc                  18.01          16.56          448,934
maint                1.09           0.99           30,479
apb                  2.62           2.54           78,593
rules                1.12           1.07           32,225
resets               2.17           2.09           61,966
resets_apb           0.76           0.92           23,134
apb_cut_counts       0.47           0.49           13,567
apb_release_status   0.07           0.05           1,132
workload             1.40           1.34           37,605
Sum of the top runs  30.42          28.56          803,400
lookups              0.04           0.04           5,928
mixed                0.05           0.04           6,260
counters             1.10           1.13           197,141
double_errors        0.05           0.04           4,232
single_errors        0.03           0.03           4,265
resets               0.03           0.02           2,844
Sum of the bank runs 1.29           1.31           220,670
==================== ============== ============== ==========

The two new top runs add about 0.5 s, and the top's twelve runs stay
under the 40 s budget by about 10 s. Earlier measurements on the same
machine varied by about a third with its load, and the ``ecc`` run alone
takes 16.5 to 18 s. The bank bench costs about 6 us an edge, against
about 35 us at the top.

Checks seen failing
-------------------

Each fault is a patch in tests/faults/ that applies with ``patch -p1`` to
the repository root, against ``rtl/``. Every patch applies with ``--dry-run``
to a copy of the repository whose ``rtl/`` is the revision 1.3 reference.
Each was applied to such a copy outside the repository and the bench
built there as tb/tb.mk builds it. The simulator stops at the first
failure, so each line below is the first.

=========================== ================== ========================================================
Fault (patch)               Run                First failure
=========================== ================== ========================================================
decoder_syndrome_4e         double_errors      return vec ...10e32b chk e2 sec 0 ded 1 rdb 1, expected
                                               vec ...10e323 ... for operation 0 on row 5.27 captured
                                               at edge 1716
e4_flags_reset              resets (bank)      return vec 0 chk da sec 0 ded 0 rdb 1, expected ... rdb
                                               0 (ret_chk 0 or da) for operation 0 on row 3.20
                                               captured at edge 690, dropped by the reset
single_error_bit_77         single_errors      return vec ...9a45925c..., expected vec ...9a65925c...
                                               for operation 0 on row 2.ad captured at edge 1352
raw_read_corrected          single_errors      return vec 7d7991559f..., expected vec 7d7990559f...
                                               for operation 1 on row 6.80 captured at edge 2844
raw_read_bit_lost           single_errors      return vec ce832717c4..., expected vec ce833717c4...
                                               for operation 1 on row 7.81 captured at edge 2973
apb_cut_repeated            apb_cut_counts     CNT_0 reads 0x00010000 after a read cut by presetn 0
                                               clk cycles into it; expected 0x00030002 or 0x00020001
apb_request_kept            apb_cut_counts     read of 0x000 returns 0x00030002, expected 0xac1b0108
apb_slave_early             apb_release_status STATUS.err_seen clear, access taken at 86713 after the
                                               error result at edge 95
=========================== ================== ========================================================

The faults are these:

* ``decoder_syndrome_4e``: in the decoder of SRAM 5 alone, the compare of
  data bit 3 (column 0x0E) ignores syndrome bit 6, the class of release
  1.2's survivor in bank 6. Row 0x27 holds syndrome 0x4E, and bit 3 comes
  back flipped.
* ``e4_flags_reset``: ``bank_rst_n`` stuck at 1 in the reset of
  ``lookup_e4``, ``read_e4`` and ``row_read_e4``. It shows wherever a read
  was captured at t-1, as ``ret_rdb`` just after t+2, in all four reset
  lengths (13 failures with the simulator's error limit raised). A lookup
  at t-1 stays hidden, because the pairs' own flags are reset and the
  vector is 0.
* ``single_error_bit_77``: the decoder of SRAM 2 never corrects data bit 77.
* ``raw_read_corrected``: raw reads of SRAM 6 are corrected.
* ``raw_read_bit_lost``: on the raw path of SRAM 7's decoder, data bit 100
  reads 0.
* ``apb_cut_repeated``: the endpoint's reset does not hold ``reg_req``
  low, so a cut ``CNT_b`` read is passed to the registers in every cycle
  of the endpoint's reset and clears the counts again and again. The
  lookups counted while ``presetn`` is low are lost.
* ``apb_request_kept``: the slave's request flag survives its reset, and
  the endpoint executes the cut ``CNT_b`` read again after the release.
  The ``ID`` read right after the release receives its counts.
* ``apb_slave_early``: the slave's copy of the APB reset passes one flop
  instead of the two-flop synchronizer, so the slave leaves the reset one
  ``pclk`` edge early and takes the read at R+3.

Against the older runs of the top bench, ``apb_cut_repeated`` passes
``resets_apb`` and ``apb`` and fails ``resets``, ``apb_request_kept``
fails ``resets_apb`` (an ``ID`` read after a release returns 0) and
passes ``apb`` and ``resets``, and ``apb_slave_early`` passes all three.

Not checked
-----------

* The eight banks are copies of one module with no parameter, so the bank
  bench's sweeps of its eight SRAMs cover the SRAMs of every bank only as
  far as the module's text goes. A fault in one instance of the top, the
  form that the top's mutant check draws, is still seen only by the top
  bench. Its per-instance coverage is unchanged: all 127 even syndromes in
  bank 0 and a quarter of them in each SRAM of banks 1 to 7 (such a fault
  there is caught with a chance of about one in four), single errors by
  lookup at every bit position of every SRAM of every bank, raw reads of
  them in one bank for each SRAM index and position, and no check of the
  E4 flags' reset.
* No four-state run was made of the new runs.
* The bank bench drives ``scan_en``, ``test_mode`` and ``scan_in`` at 0
  and does not judge ``scan_out``.
* A dropped request counting nothing after a one-edge reset is the bench's
  reading of the specification, which does not state it. Revision 1.4 of
  the specification now says that a write returns nothing.
* ``apb_release_status`` releases ``presetn`` at one phase of the ``pclk``
  cycle. The simulator has no metastability, so R is always the first edge
  after the release, and the case where R is the next edge is not reached.
* Run times were measured on a shared machine under load.

Sign-off
--------

The bank bench is an extra bench of the bank's sign-off configuration, the
design files list the twelve top runs, and the planted faults stand as the
sign-off's faults of both levels. The function checks (lock, design, bench,
coverage and mutants, ``make signoff-function-bank`` and
``make signoff-function-top`` at 3a56cd5's sources) passed at both levels:

============ ============ ============ ================ ================ =========
Level        Lines        Branches     Mutants, all     Mutants, control RTL runs
============ ============ ============ ================ ================ =========
acl_bank     100%         100%         30 of 30         20 of 20         33.9 s
bodrog_acl   100%         99.3%        30 of 30         20 of 20         31.8 s
============ ============ ============ ================ ================ =========

The RTL runs are the sign-off's own sum of every run, the bank's with its
extra bench. The top's one branch not taken is the test-mode arm of the
reset synchronizer, as in release 1.3.

After a reading of the bench (doc/design_review.rst, Review of release 1.4,
V5), the ``resets`` run fails when it dropped no request, held no check bits
or dropped no write, and ``double_errors`` fails when it counted no row
read. The guard was seen failing on a copy of the bench with its threshold
raised (``the reset run dropped no request, held no check bits or dropped no
write``); the real runs reach 70 dropped requests, 31 dropped writes and 150
counted row reads.
