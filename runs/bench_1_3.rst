Testbench for interface revision 1.3
=====================================

Revision 1.3 of the interface specification changes two things that are
seen at the ports. A row read (operation 0) that finds a double error now
counts one in its bank's DED counter, and ``STATUS`` bit 4, ``err_seen``,
records that a result has left with ``east_err`` since the core reset. The
reference model and the testbench follow the revision's text in the
sections Error counters and Error result flag. The bench was written
against a first 1.3 RTL (work branch bba35c3), in which ``err_seen`` was
set from the ``east_err`` port register, one edge after the result. The
released RTL sets it from that register's next value, at the edge that
presents the result (runs/release_1_3.rst), and the bench in
``eco/bench.patch`` follows the specification's final window, one edge
earlier (see The interface's later text below).

All ten runs keep every check they made for release 1.2. With the 1.3 RTL
the release 1.2 bench failed in ``ecc``, ``apb``, ``resets`` and
``resets_apb``, as expected, for example in ``ecc``::

  %Error: acl_tb.sv:164: Assertion failed in acl_tb.fail: STATUS reads 0x00000016, unlisted bits set (edge 231314, time 2176664000)

Bit 4 is now a listed field, checked exactly against the model, and bits
31:5 of ``STATUS`` must still read 0.

What the bench checks
---------------------

* ``err_seen`` on every ``STATUS`` read, in every run that reads it. The
  read is judged against the first error result since the core reset, at
  edge E10: set when the slave took the read (``pclk`` edge P) at or after
  ``clk`` edge E10-3, clear when P was before E10-4, either value in
  between (E10-2 and E10-3 on the first RTL).
* The read timing (``resets``). Seven core resets; after each, one beat on
  a profile with no bank gives an error result at E10, placed from one
  edge before P to five edges after it.
* Set by a double error in a table (``ecc``, whose first error results are
  of that kind) and by a protocol error (``resets``, ``resets_apb``).
* Held across traffic (``ecc``), across two writes of ``STATUS`` and
  ``presetn`` in mid-traffic (``resets_apb``), and cleared by the core
  reset (``resets``: every read after a reset, and the reads of the timing
  sweep that come before their error result).
* Row reads counted (``ecc``). In every bank, row reads of a clean word, a
  single error and a double error and raw reads of a single and a double
  error must leave ``CNT_b`` at DED 1 and SEC 0. Then a row read and a raw
  read of a double error, each followed by ``CNT_b``.
* A clear that meets a row read's count (``ecc``). A row read held back by
  lookups of bank 5 is issued in one idle cycle, 0 to 15 edges after a
  ``CNT_5`` read starts, and the reads must add up to the row reads.
* Saturation (``ecc``), with DED counts brought exactly near 0xFFFF (see
  below).
* The double-error sweep (``ecc``): row reads at every even syndrome in
  bank 0, and at a quarter of them in every SRAM of banks 1 to 7.

The model adds a row read of a double-error word to the upper bound of
its bank's DED count when the command is accepted, and to the lower bound
when the read is done (``STATUS.busy`` read clear, or the bench's margin).
A read of a word the model does not know counts in the upper bound only.
The model's ``err_seen`` is set by each error result that the east port
shows after the core reset takes hold, and the bench keeps the edge of the
first one.

For the saturation cases a stream with a double error in every bank runs
during the double-error sweep and stops short of the targets. Lookups on
each bank's own profile then bring the counts exactly to them:

====== ========= ====================================================== =========
Bank   DED count Events                                                 Read
====== ========= ====================================================== =========
0      0xFFFE    row read, then a second row read at 0xFFFF              0xFFFF
1      0xFFFC    lookup, row read, lookup in three adjacent cycles       0xFFFF
2      0xFFFD    lookup, row read, lookup                                0xFFFF
3      0xFFFE    lookup, row read at 0xFFFF, lookup                      0xFFFF
4      0xFFFE    clean lookup, row read, lookup with a double error      0xFFFF
====== ========= ====================================================== =========

The row read is held back by a stream of lookups on its own bank and
issued in the stream's one idle cycle. The bench checks that the engine
took that cycle, from the idle cycle that it tracks.

APB inputs
~~~~~~~~~~

The exact read window first failed on the 1.3 RTL: a read taken 0.84 ns
before E10-3 showed ``err_seen`` set, and so did reads taken up to 3.67 ns
before it. The slave had taken the access one ``pclk`` edge after P. The bench set ``apb_psel`` from a class task, and
the simulator did not evaluate the slave's ``slave_start`` again until
the next ``pclk`` edge, so the slave saw ``apb_psel`` one edge late. A
process of the bench module now drives the APB inputs from values that
the class sets, as the west port was already driven. With that, all
reads of the sweep agree with the revision's window. In the simulator the
slave now takes each access one ``pclk`` edge earlier than before, and the
runs take slightly fewer edges.

Run times
---------

"Before" is the release 1.2 bench on the release 1.2 RTL, built as
tb/tb.mk builds it; "after" is ``make tb`` with the new bench on the 1.3
RTL. The two ran one after the other on cores 7 to 10 of the shared
machine at a load average of 4.8. Edges are the runs' own count and do
not depend on the load.

============ ============ ============ ============ ============
Run          Before (s)   After (s)    Edges before Edges after
============ ============ ============ ============ ============
smoke        0.83         0.91         23,539       23,534
banks        0.94         0.97         27,684       27,626
multipass    0.81         0.78         24,626       24,605
ecc          12.45        16.83        315,098      448,934
maint        1.04         0.99         30,744       30,479
apb          2.62         2.56         78,875       78,593
rules        1.08         1.08         32,231       32,225
resets       2.09         1.97         62,644       61,881
resets_apb   0.92         0.80         23,650       23,134
workload     1.27         1.24         37,664       37,605
Sum          24.05        28.13        656,755      788,616
============ ============ ============ ============ ============

The pair run just before gave 22.81 s and 30.12 s. At a load average near
10 an earlier build of the new bench took 39.7 s, so the margin to the
40 s budget is thin on a busy machine. The watchdog of the ``ecc`` run is
raised from 450,000 to 650,000 of its clk periods, since the run now takes
449,000 edges.

An edge costs about 35 us, two thirds to four fifths of it in the eight
banks' own evaluation, so the runs are bound by edges. A row read of the
sweep costs about 71 edges: the raw write, the read command, the
``STATUS`` read, the ``MNT_WDATA3`` write for the next word and 2.8
``MNT_RDATA`` reads, each APB access about 10 edges at the ``ecc`` run's
clock. Bank 0's full sweep
takes 72,000 edges (2.6 s), and each quarter sweep of banks 1 to 7 about
18,600.

Checks seen failing
-------------------

Each new check failed on a bad input. The release 1.2 RTL was taken with
``git show main:rtl/...`` into a scratch folder, and the other inputs are
scratch copies of the 1.3 RTL with one change each, built with Verilator
as tb/tb.mk builds the bench, each with its own object folder. The
simulator stops at the first failure, so each line below is the first.

============================== ========== ===============================================
Bad input                      Run        First failure
============================== ========== ===============================================
Release 1.2 RTL                ecc        STATUS.err_seen clear, access taken at 134466713
                                          after the error result at edge 13246
Release 1.2 RTL                resets_apb STATUS.err_seen clear, access taken at 9301713
                                          after the error result at edge 9878
1.3 top with the 1.2 bank      ecc        CNT_0 reads SEC 0 DED 0; counts since the last
                                          read are SEC 0..0 DED 8..8
``err_seen`` set one edge      resets     STATUS.err_seen clear, access taken at 57956713
late                                      after the error result at edge 61593
``err_seen`` not cleared by    resets     STATUS.err_seen set, access taken at 17956713
``rst_n``                                 before any error result since the core reset
``err_seen`` cleared by the    resets_apb STATUS.err_seen clear, access taken at 9496713
APB endpoint's reset                      after the error result at edge 9878
Raw reads counted              ecc        CNT_0 reads SEC 0 DED 2; counts since the last
                                          read are SEC 0..0 DED 1..1
Row reads' single errors       ecc        CNT_0 reads SEC 8 DED 8; counts since the last
counted in SEC                            read are SEC 0..0 DED 0..0
Row read's count wraps at      ecc        CNT_0 reads SEC 64518 DED 0; counts since the
0xFFFF                                    last read are SEC 0..0 DED 65536..65536
Row read lost when a lookup    ecc        CNT_0 reads SEC 64518 DED 64828; counts since
follows                                   the last read are SEC 0..0 DED 65536..65536
Row read lost when it meets    ecc        CNT_5 reads SEC 0 DED 1; counts since the last
the clear                                 read are SEC 0..0 DED 2..2
============================== ========== ===============================================

A failure message prints the range after the read has moved the model's
base, so the half of a ``CNT_b`` read that passed shows an empty range
(the SEC 8 line above failed on SEC; DED 8 was right). The first version
of the clear test, sixteen counter reads each right behind a row read,
passed on the last bad input; the row read is now issued in an idle cycle
swept across the counter read, and fails it. The row read lost beside a
lookup fails first in bank 0, whose sweep reads run between the stream's
lookups.

Survivors of release 1.2
------------------------

Decoder faults in banks 1 to 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of the top's mutant check with the first 1.3 bench (the release
1.2 sweep and ``err_seen`` added) drew one such survivor::

  survivor 2 (all): rtl/acl_ecc_dec.sv:25: g_bank6.u_bank6.g_pair[0].u_pair.u_dec_a.syndrome[6]
  stuck at 0 in 'syndrome == HSIAO_COLUMNS[bit_index]', in the logic of
  g_bank6.u_bank6.g_pair[0].u_pair.u_dec_a.flip (Yosys's $eq, pin A, bit 6 of 8)

The compare is the one of data bit 3 (column 0x0E). With bit 6 of its
input stuck at 0 it also matches the even syndrome 0x4E, so a row read of
a double error with that syndrome in SRAM 0 of bank 6 returns bit 3
flipped. A lookup never shows it, because the double error clears the bank
vector. Release 1.2's notes name only the class of its two decoder
survivors, so the second is not known by name.

The sweep now runs in every bank. Bank 0 keeps every even syndrome. In
banks 1 to 7 each SRAM takes the syndromes whose index, plus the SRAM and
three times the bank, is 0 modulo 4: 32 of the 127, a different quarter in
each SRAM of a bank. A fault of this class in banks 1 to 7 is therefore
caught with a chance of about one in four. Syndrome 0x4E is in the quarter
of SRAM 0 of bank 6. Every syndrome in every SRAM would cost about 13 s
more, which with the rest passes the 40 s budget. A read of one SRAM
checks only that SRAM's decoder, so planting in every bank at once saves
no reads.

The same fault by hand, as a parameter of ``acl_ecc_dec`` set only for
``u_dec_a`` of pair 0 of bank 6, in scratch copies of both RTL releases:

.. code-block:: text

   release 1.2 bench, release 1.2 RTL with the fault:  ecc  13.03 s  BENCH PASS
   new bench, 1.3 RTL with the fault:                   ecc  17.94 s
     %Error: acl_tb.sv:211: Assertion failed in acl_tb.fail: read of 0x030 returns 0x0150b958,
     expected 0x0150b950 (edge 403098, time 3793144000)

E4 flags without their reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_rst_n`` stuck at 1 in the reset of ``lookup_e4``, ``read_e4`` and,
in 1.3, ``row_read_e4`` changes the flags in one cycle only: the first
edge of the bank's reset, where they take the E3 flags from before the
reset instead of 0. From the second edge the E3 flags are reset, so the
flags are 0 with or without the fault, and they stay 0 at the release.

* The counters are held in reset in that cycle, so ``row_read_e4`` and
  ``lookup_e4`` count nothing.
* The only outputs that carry the flags are the E5 return registers
  (``ret_rdb``, and ``ret_vec`` through ``lookup_e4``). They change at the
  second edge of the reset, and the top's return registers take them at
  the third. The top's registers and the bank's are both two stages behind
  ``core_rst_n_pipe``, so they enter reset on the same edge, and a core
  reset of the specification's minimum length holds them for at least
  four edges. At the third edge ``ret_rdb_e6`` is held at 0 by the reset,
  and the returned vector is used only with the beat pipeline's valid
  flags, which are held too. The stray return is gone by the release.

No input sequence that keeps ``rst_n`` low for its minimum time makes a
port of the top differ. A row read cut by the reset at each stage
(already in the ``resets`` run) passes. A
scratch copy of the 1.3 RTL with the reset condition of that block tied
off passed all ten runs:

.. code-block:: text

   smoke 1.02 s, banks 1.07 s, multipass 0.98 s, ecc 22.08 s, maint 1.51 s, apb 3.49 s,
   rules 1.49 s, resets 3.20 s, resets_apb 0.83 s, workload 1.49 s: BENCH PASS in each

Only a bench at the bank's own ports, or a pulse of two edges at the
reset pipeline (a ``rst_n`` glitch far shorter than the specification's
minimum), could show it. The 1.3 draw of the bank's
mutant check does not include this fault.

Sign-off
--------

We ran the sign-off's bench, coverage and mutant checks on the final bench
(88b14ae) and the 1.3 RTL, one level at a time, each with three cores and
its own output folder::

  taskset -c 7-10 signoff run signoff/acl_bank.toml --only bench,coverage,mutants -j 3 --out build/signoff/bank_function_final
  taskset -c 7-10 signoff run signoff/bodrog_acl.toml --only bench,coverage,mutants -j 3 --out build/signoff/top_function

The figures are those of each folder's report.json:

============ ======= ============= ================ ================ ================
Level        Bench   Lines         Branches         Mutants, all     Mutants, control
============ ======= ============= ================ ================ ================
acl_bank     pass    100%,         100%,            30 of 30         20 of 20
                     83 of 83      19 of 19
bodrog_acl   pass    100%,         99.3%,           30 of 30         20 of 20
                     477 of 477    137 of 138
============ ======= ============= ================ ================ ================

The bars are 90% of lines and branches, 85% of the 30 mutants drawn over
all modules and 70% of the 20 in control logic. The top's one branch not
taken is the test-mode arm of the reset synchronizer
(``assign rst_n = test_mode ? arst_n : second_stage``), which no
functional run reaches. One mutant of the top's draw was proved
equivalent and replaced (``|syndrome`` with bit 4 stuck at 0 in a
decoder's ``ded``: a syndrome with only bit 4 set has odd weight). The
decoder fault of bank 6 above is mutant 2 of that draw, now caught in
``ecc``; the probe with the first 1.3 bench had caught 29 of 30. No new
survivor is left at either level. The checks took 142 s (bench), 132 s
(coverage) and 317 s (mutants) at the top, and 128 s, 129 s and 202 s at
the bank. A first run at the bank, on the bench before its last change
(f3ee8cd), gave the same figures.

The interface's later text
--------------------------

A later commit of the interface on ``main`` moves the window one edge
earlier (set from E10-3, clear before E10-4) for an RTL patch that sets
``err_seen`` from ``east_err``'s next value in the combiner. The work
branch's RTL sets it from the port register. We ran ``resets`` with both
windows against both RTL versions (the patch applied to a scratch copy of
the release 1.2 RTL):

================================== ============================ ==========
Bench window                       RTL                          resets
================================== ============================ ==========
Revision 1.3 on its branch         work branch 1.3 RTL          BENCH PASS
Revision 1.3 on its branch         release 1.3 patch            BENCH PASS
Later text, E10-3 and E10-4        release 1.3 patch            BENCH PASS
Later text, E10-3 and E10-4        work branch 1.3 RTL          fails
================================== ============================ ==========

The failure is ``STATUS.err_seen clear, access taken at 58036713 after the
error result at edge 61679``. The window is held in ``FLAG_SET`` and
``FLAG_CLEAR`` in tb/acl_tb.sv. The released bench (``eco/bench.patch``)
sets them to 3 and 4, as the specification's final text gives them, and
the last row above is its check failing on a flag set one edge late.

With the release sources (``make tb``, both patches applied, on the shared
machine while a sign-off run used 9 cores) every run passed: smoke 0.80 s,
banks 0.94 s, multipass 0.95 s, ecc 18.84 s, maint 1.06 s, apb 2.68 s,
rules 1.18 s, resets 2.17 s, resets_apb 0.83 s, workload 1.33 s, 30.8 s in
all. The mutant and coverage figures of the release come from the whole
sign-off runs on these sources (runs/release_1_3.rst); those above are of
the bench at 88b14ae on the first RTL.

Not checked
-----------

* The double-error sweep covers a quarter of the syndromes in banks 1 to
  7, as above.
* The raw-read path (``correct`` held low) is read back for each bit
  position and SRAM index in one bank only, as in release 1.2.
* The E4 flag fault is argued, not caught.
* The simulators have no metastability, so a read in the one-cycle window
  of the ``err_seen`` table always takes the request at the first edge.
* Run times were measured on a shared machine under load, and vary by
  about a third between quiet and busy periods.
* ``cnt_ded`` at the bank's ports is seen only through ``CNT_b``; no bench
  drives the bank alone.
* The four-state runs (``resets``, ``resets_apb``, ``smoke``) pass with the
  new bench. Of the sign-off only bench, coverage and mutants were run, so
  the gate-level runs were not.
