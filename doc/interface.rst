Bodrog-ACL interface
====================

Bodrog-ACL takes one key beat per ``clk`` cycle from the parser on its west
edge, looks the beat up in up to ``NUM_BANKS`` table banks, folds the bank
results into a per-context carry entry and, after the last beat of a packet,
sends the winning rule east. Tables, profile maps and error counters are
reached over APB. This document gives everything that is seen at the ports,
and is the reference for the testbench and the reference model.

Unless stated otherwise, ``NUM_BANKS`` is 8. Numbers given for 8 banks scale
with ``NUM_BANKS`` where the text says so.

Top ports
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

=========== ===== ==========================================================
Port        Dir   Description
=========== ===== ==========================================================
``clk``     in    Core clock, 1.0625 GHz (941 ps)
``rst_n``   in    Core reset, active low, asynchronous
``pclk``    in    APB clock, 200 MHz (5 ns), asynchronous to ``clk``
``presetn`` in    APB reset, active low, asynchronous
=========== ===== ==========================================================

West (key beats, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ================================================
Port                   Dir   Description
====================== ===== ================================================
``west_valid``         in    A beat is presented
``west_first``         in    First beat of a packet
``west_last``          in    Last beat of a packet
``west_ctx[3:0]``      in    Context (packet slot), 0 to 15
``west_profile[2:0]``  in    Profile, 0 to 7
``west_key[511:0]``    in    Eight 64-bit key lanes, lane n in bits 64n+63:64n
====================== ===== ================================================

A beat is captured at every rising edge of ``clk`` at which ``west_valid`` is
1. There is no back-pressure. The other west inputs are ignored when
``west_valid`` is 0.

East (results, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== =================================================
Port                  Dir   Description
===================== ===== =================================================
``east_valid``        out   A result is presented, for one cycle
``east_hit``          out   The packet matched a rule
``east_err``          out   The packet had a protocol or uncorrectable error
``east_rule[6:0]``    out   Index of the winning rule, valid with ``east_hit``
``east_ctx[3:0]``     out   Context of the packet
===================== ===== =================================================

All east outputs are driven from registers. While ``east_valid`` is 0,
``east_hit``, ``east_err``, ``east_rule`` and ``east_ctx`` are 0. When
``east_err`` is 1, ``east_hit`` and ``east_rule`` are 0. When ``east_hit`` is 0,
``east_rule`` is 0.

APB (``pclk``)
~~~~~~~~~~~~~~

======================== ===== ==============================================
Port                     Dir   Description
======================== ===== ==============================================
``apb_psel``             in    Select
``apb_penable``          in    Access phase
``apb_pwrite``           in    Write
``apb_paddr[11:0]``      in    Byte address; bits 1:0 are ignored
``apb_pwdata[31:0]``     in    Write data
``apb_prdata[31:0]``     out   Read data, valid with ``apb_pready``
``apb_pready``           out   Access complete
``apb_pslverr``          out   Access refused, valid with ``apb_pready``
======================== ===== ==============================================

The slave follows the APB protocol with wait states (AMBA APB, version 2.0
onwards). Every access crosses into ``clk`` and back. Let P be the ``pclk``
edge at which the slave takes the access (see `Error result flag`_). For an
access that does not wait for the one before it, P ends the setup phase.
At the rated clocks the slave raises ``apb_pready`` at edge P+3 or P+4, so
the access completes at edge P+4 or P+5, after three or four wait states.
A ``CNT_b`` read that is not refused waits three ``clk`` cycles more for
the bank's counts and completes at edge P+5. With a faster ``clk`` or a
slower ``pclk`` every access still completes at edge P+4 or P+5.
``apb_pstrb`` and ``apb_pprot`` are not present: every write writes the
whole register.

Test
~~~~

================================ ===== ==========================================
Port                             Dir   Description
================================ ===== ==========================================
``scan_en``                      in    Scan shift enable, 0 in functional mode
``test_mode``                    in    Test mode, 0 in functional mode
``scan_in[NUM_BANKS*4+11:0]``    in    Scan chain inputs
``scan_out[NUM_BANKS*4+11:0]``   out   Scan chain outputs
================================ ===== ==========================================

Chains 4b to 4b+3 run through bank b. Chains ``NUM_BANKS*4`` to
``NUM_BANKS*4+10`` run through the top's ``clk`` registers and chain
``NUM_BANKS*4+11`` through its ``pclk`` registers. In functional mode
``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` carries no meaning.
In the RTL the chains are not stitched yet and ``scan_out`` is 0.

Lookup
------

Profile maps
~~~~~~~~~~~~

Each of the eight profiles has a live map. A beat uses the live map of its
``west_profile`` as it stands at the edge that captures the beat. The map
holds, for every bank b:

* ``enable[b]``: bank b takes part in the lookup.
* ``lane[b]``: which key lane (0 to 7) bank b looks up.

and, for the profile as a whole:

* ``window``: ``full``, ``low`` or ``high`` (see below).
* ``order``: 0 for ACL (lowest rule index wins), 1 for prefix (highest rule
  index wins).
* ``rule_lo`` and ``rule_hi``: the profile's own rules are the vector bits i
  with ``rule_lo`` <= i <= ``rule_hi``. All other bits are cleared before the
  window is applied.

Several banks may look up the same lane. Maps are written into staging
registers over APB and copied whole into the live maps by a commit (see
`Registers`_). After a core reset every map has no bank enabled.

Tables and the error-correcting code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank b holds eight tables, one per SRAM s (0 to 7), of 256 words of 128
bits. For a lookup, SRAM s of bank b is addressed by byte s of the bank's
lane, that is key bits 64L+8s+7:64L+8s for lane L. A word holds 120 rule
bits in bits 119:0 and 8 check bits in bits 127:120. Rule bit i of the word
at row a of SRAM s is 1 when rule i accepts byte value a at that key byte.

The check bits form a (128,120) Hsiao code. Data bit i has the 8-bit column
h(i), taken in this order: the 56 values with three bits set in rising
numeric order (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...), then the 56 values with
five bits set in rising order, then the 8 values with seven bits set in
rising order (0x7F, 0xBF, ..., 0xFE). Check bit j is the XOR of the data bits
i whose column has bit j set. Check bit j itself has the column with only
bit j set.

On a read the syndrome is the stored check bits XOR the check bits computed
from the stored data.

================================ ==========================================
Syndrome                         Meaning
================================ ==========================================
zero                             No error
odd weight, equal to h(i)        Single error in data bit i, corrected
odd weight, one bit set          Single error in a check bit; data is right
even weight, not zero            Double error, not correctable
================================ ==========================================

Every odd-weight syndrome is one of these columns, so every single error is
corrected and every double error is detected.

Bank result
~~~~~~~~~~~

For a lookup, bank b reads one word from each of its eight SRAMs and
corrects each. The bank vector is the AND of the eight corrected data
fields. If any of the eight words has a double error, the bank vector is all
zeros and the bank reports a double error for the beat.

Beat vector, rule range and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat vector V is the AND of the bank vectors of the enabled banks.
Banks that are not enabled count as all ones. The beat has an error (e) when
an enabled bank reports a double error, or when the map enables no bank.

V is then masked by the rule range (bits outside ``rule_lo`` to ``rule_hi``
are cleared) and the window is applied:

========== =================================================================
Window     Result
========== =================================================================
``full``   V unchanged
``low``    bits 59:0 of V, bits 119:60 cleared
``high``   bits 119:60 of V moved to 59:0, bits 119:60 cleared
========== =================================================================

Keys longer than one pass use two passes on the same context: the first
beat under a ``low`` profile and the second under a ``high`` profile. A
table word then holds the first pass's acceptance in bits 59:0 and the
second pass's in bits 119:60, so such a profile pair classifies up to 60
rules, and a single-pass profile up to 120. Keys of up to two passes are
supported, 1024 bits with 8 banks (8 x 64 bits a pass). With ``NUM_BANKS``
banks a pass covers ``NUM_BANKS`` x 64 bits.

Carry entries and results
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 contexts has a carry entry with an ``open`` bit, an ``err``
bit and a 120-bit vector. After a core reset every entry is closed. A beat
to context c, with windowed vector W and error e, acts on entry c as
follows.

================================= =========================================
Beat                              Effect
================================= =========================================
``first``                         vector := W, err := e, entry opened
not ``first``, entry open         vector := vector AND W, err := err OR e
not ``first``, entry closed       protocol error: the packet's result, when
                                  its ``last`` beat comes, is an error; the
                                  entry stays closed
================================= =========================================

A beat with ``last`` sends a result and closes the entry. A beat with both
``first`` and ``last`` is a single-beat packet. The result of a packet is:

* ``east_err`` = 1 when the entry's err bit (after this beat) is set, or
  when the ``last`` beat is a continuation of a closed entry. Then
  ``east_hit`` = 0.
* Otherwise ``east_hit`` = 1 when the final vector has any bit set, and
  ``east_rule`` is the index of its lowest set bit (order 0) or its highest
  set bit (order 1), by the order of the profile of the ``last`` beat.

A beat whose map enables no bank is a protocol error: with ``first`` it
opens the entry with err set, as a continuation it sets the open entry's
err bit, and the packet's result is an error.

Each beat acts on the entry as left by the beat before it on the same
context, also when the two beats are captured at consecutive edges. Results
leave in the order of the ``last`` beats.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A beat can be captured at every edge, so the classifier does one lookup per
cycle for keys of up to ``NUM_BANKS`` x 64 bits. The result of a packet whose
``last`` beat is captured at edge E0 is presented on the east outputs at edge
E10 (the east outputs change just after E10) for every profile map. The
latency does not depend on which banks or lanes a profile uses.

Maintenance
-----------

Table operations are executed by the maintenance engine, one at a time.
Software writes the bank, SRAM and row into ``MNT_ADDR``, the data into
``MNT_WDATA0`` to ``MNT_WDATA3`` for a write, and the operation into
``MNT_CMD``. The command sets ``STATUS.busy``.

===== ============== =========================================================
Code  Operation      Effect
===== ============== =========================================================
0     row read       Reads the word, corrects it. ``MNT_RDATA`` bits 119:0
                     hold the corrected data (the stored data when the word
                     has a double error) and bits 127:120 the stored check
                     bits. ``STATUS.rdb_sec`` and ``STATUS.rdb_ded`` give the
                     word's status. A double error is counted (see
                     `Error counters`_).
1     raw read       ``MNT_RDATA`` holds the stored 128 bits, not corrected.
                     ``STATUS.rdb_sec`` and ``STATUS.rdb_ded`` give the
                     word's status.
2     row write      Writes ``MNT_WDATA`` bits 119:0 with check bits computed
                     by the code above. Bits 127:120 of ``MNT_WDATA`` are
                     ignored.
3     raw write      Writes the 128 bits of ``MNT_WDATA`` as given. This is a
                     diagnostic operation for planting errors.
===== ============== =========================================================

A bank executes a table operation only in a cycle in which it gets no
lookup. Let A be the ``clk`` edge that accepts the command and sets
``STATUS.busy``. The engine issues the operation to bank b at edge I, the
first edge after A such that the beat captured at the west port at edge I-1
does not enable bank b, or no beat was captured at I-1; with no such beats,
I is A+1.

* A write clears ``STATUS.busy`` at edge I. The bank writes the word at edge
  I+2. A beat captured at edge I or later sees the new word, and a beat
  captured at edge I-2 or earlier sees the old one (the beat captured at
  I-1 does not read bank b).
* A read puts its data in ``MNT_RDATA``, sets ``STATUS.rdb_valid`` and clears
  ``STATUS.busy`` at edge I+6.

A new command clears ``STATUS.rdb_valid``. ``STATUS.rdb_sec``,
``STATUS.rdb_ded`` and ``MNT_RDATA`` keep the last read's values until the
next read's data arrive. They are meaningful only while
``STATUS.rdb_valid`` is 1.

The parser must leave idle cycles for table updates. Under a profile that
enables every bank on every cycle, a table operation waits and ``busy`` stays
set.

To change a rule bit in a row, software reads the row with operation 0,
changes the bit in the corrected data and writes it back with operation 2.
A single error in the row is then removed by the rewrite, and never stored
under fresh check bits.

Error counters
--------------

Each bank has two saturating 16-bit counters. For every lookup that the bank
serves, the SEC counter counts one if at least one of the eight words had a
corrected single error, and the DED counter counts one if at least one had a
double error. A row read (operation 0) that finds a double error also counts
one in the DED counter. The counters stop at 0xFFFF, whatever the source of
the counts.

Raw reads are not counted, because they are the diagnostic path used to
plant and inspect errors. A single error found by a row read is not counted
either, because the read-modify-write procedure of `Maintenance`_ removes it.
A row read is counted before ``STATUS.busy`` clears for it.

A scrub that reads every row with operation 0 therefore leaves a DED count
for each word with a double error, after ``STATUS.rdb_ded`` has been
overwritten by the next read. Each read of such a word counts again until
the word is rewritten. Software must allow for its own row reads when it
judges a DED count, and must rewrite a word with a double error from its own
copy of the table with operation 2, since the word cannot be corrected.

Reading ``CNT_b`` returns bank b's two counts and clears them in one step.
A lookup or row read counted in the same cycle as the clear is returned by
this read, not the next, so no count is lost or counted twice. Counter reads
need no idle cycle.

A lookup whose beat is captured at edge E0 is counted at edge E5, and a row
read issued at edge I (see `Maintenance`_) at edge I+4. For a count made at
``clk`` edge K and a ``CNT_b`` read of that bank taken at ``pclk`` edge P (see
`Error result flag`_):

=============================================== =============================
P                                               The count is returned by
=============================================== =============================
at or after ``clk`` edge K-6                    this read, unless an earlier
                                                read returned it
at or after ``clk`` edge K-7, before K-6        this read or the next
before ``clk`` edge K-7                         a later read
=============================================== =============================

As for ``STATUS``, the window is one ``clk`` cycle wide because the request
enters ``clk`` through a two-flop synchronizer.

Registers
---------

Addresses are byte addresses, one 32-bit register every 4 bytes.

=============== ======================= ======= ============= ===============
Address         Register                Access  Reset         Notes
=============== ======================= ======= ============= ===============
0x000           ``ID``                  RO      0xAC1B0108    bits 7:0 are
                                                              ``NUM_BANKS``
0x004           ``STATUS``              RO      0x00000000
0x008           ``COMMIT``              WO                    
0x010           ``MNT_ADDR``            RW      0x00000000
0x014           ``MNT_CMD``             WO
0x020 + 4w      ``MNT_WDATA0..3``       RW      0x00000000    w = 0 to 3
0x030 + 4w      ``MNT_RDATA0..3``       RO      0x00000000    w = 0 to 3
0x080 + 4b      ``CNT_b``               RC      0x00000000    b < NUM_BANKS
0x100 + 16p     ``PMAP_LANE_p``         RW      0x00000000    staged, p = 0 to 7
0x104 + 16p     ``PMAP_CTRL_p``         RW      0x00770000    staged
0x200 + 16p     ``LIVE_LANE_p``         RO      0x00000000    live
0x204 + 16p     ``LIVE_CTRL_p``         RO      0x00770000    live
=============== ======================= ======= ============= ===============

Access: RW read and write, RO read-only, WO write-only, RC read-only, and
a read returns the counts and clears them.

Every other address is unmapped. An access to an unmapped address is
refused with ``apb_pslverr`` and has no effect (a read returns 0). Writes to
read-only registers (RO and RC) are ignored and complete without error.
Reads of write-only registers return 0.

Fields
~~~~~~

=================== ========= ================================================
Register            Bits      Field
=================== ========= ================================================
``STATUS``          0         ``busy``: a table operation is pending
``STATUS``          1         ``rdb_valid``: ``MNT_RDATA`` holds read data
``STATUS``          2         ``rdb_sec``: the word read had a single error
``STATUS``          3         ``rdb_ded``: the word read had a double error
``STATUS``          4         ``err_seen``: a result has left with ``east_err``
                              since the core reset
``COMMIT``          0         Write 1: copy all staged maps to the live maps
``MNT_ADDR``        2:0       Bank
``MNT_ADDR``        6:4       SRAM
``MNT_ADDR``        15:8      Row
``MNT_CMD``         1:0       Operation (see `Maintenance`_)
``MNT_WDATAw``      31:0      Data bits 32w+31:32w
``MNT_RDATAw``      31:0      Read data bits 32w+31:32w
``CNT_b``           15:0      SEC count of bank b
``CNT_b``           31:16     DED count of bank b
``PMAP_LANE_p``     4b+2:4b   ``lane[b]`` for bank b
``PMAP_LANE_p``     4b+3      ``enable[b]`` for bank b
``PMAP_CTRL_p``     1:0       ``window``: 0 ``full``, 1 ``low``, 2 ``high``, 3
                              acts as ``full``
``PMAP_CTRL_p``     4         ``order``
``PMAP_CTRL_p``     14:8      ``rule_lo``
``PMAP_CTRL_p``     22:16     ``rule_hi``
=================== ========= ================================================

Unlisted bits read 0 and are ignored on write. Fields of banks at or above
``NUM_BANKS`` read 0. ``MNT_ADDR`` keeps a bank value at or above
``NUM_BANKS`` as written, and a command with it is refused. ``LIVE_LANE_p`` and ``LIVE_CTRL_p`` have the layout of
the staged registers.

A write to ``MNT_CMD`` while ``STATUS.busy`` is 1 is refused with
``apb_pslverr`` and has no effect. A command whose bank is at or above
``NUM_BANKS`` is refused the same way. The command takes its address and
data from ``MNT_ADDR`` and ``MNT_WDATA`` when it is accepted, so writes to
those registers while ``busy`` is set are accepted and do not change the
pending operation. ``PMAP_CTRL_p`` keeps a window value of 3 as written and
reads it back as 3, and a beat under it uses the ``full`` window.

Commit
~~~~~~

The commit copies all eight staged maps into the live maps at one ``clk``
edge C. A beat captured at C or earlier uses the old maps, and a beat
captured after C uses the new maps. Edge C lies within the APB access that
writes ``COMMIT``: beats captured before the access starts use the old maps
and beats captured after ``apb_pready`` use the new ones. A beat never sees a
mix of old and new fields.

Error result flag
~~~~~~~~~~~~~~~~~

``STATUS.err_seen`` is set by every result that leaves with ``east_err``,
whether the cause is a protocol error or a double error in a table, at the
edge that presents the result (E10). It then holds until the core reset,
which is its only clear. The APB reset, a write
and a read of ``STATUS`` leave it as it is.

Software that finds the flag set reads ``CNT_b`` of every bank to tell the
causes apart. Each read clears the counts it returns, so software keeps its
own totals of every ``CNT_b`` read since the core reset and judges those. A
DED total beyond the double errors that its own row reads found points to a
table word with a double error, which a scrub by row reads can locate.
Error results with no such count come from protocol errors at the west port. Only the core reset clears the flag, so once it is set it
says nothing about later error results. Software that must notice those
uses the DED counts, or the east port for protocol errors.

A ``STATUS`` read takes the flag in ``clk``, after the access has crossed into
that domain. Let P be the rising ``pclk`` edge at which the slave takes the
access: the first edge at which ``apb_psel`` is sampled high, but not before
the second ``pclk`` edge after the edge at which the previous access
completed (``apb_pready`` sampled high), nor before the slave has left the
APB reset (see `APB reset`_). For a result presented at edge E10
(see `Latency and throughput`_), the read shows:

=============================================== =============================
P                                               ``err_seen`` read
=============================================== =============================
at or after ``clk`` edge E10-3                  1
at or after ``clk`` edge E10-4, before E10-3    0 or 1
before ``clk`` edge E10-4                       0, unless an earlier error
                                                result set it
=============================================== =============================

The uncertain window is one ``clk`` cycle wide because the request enters
``clk`` through a two-flop synchronizer, which takes it at the first ``clk``
edge after P or, when it changes within the synchronizer's setup window, at
the next. A testbench must accept either value in that window.

Resets
------

Each reset is synchronized into every clock domain that it clears. Their
minimum lengths:

=========== ====================== ==========================================
Reset       Minimum low time       Clears
=========== ====================== ==========================================
``rst_n``   4 ``clk`` cycles       The classifier: pipeline, carry entries,
                                   live and staged maps, maintenance
                                   registers and engine, error counters,
                                   ``STATUS.err_seen``
``presetn`` 4 ``pclk`` cycles      The APB slave and its ``clk``-side
                                   endpoint
=========== ====================== ==========================================

The clocks must run during a reset. The table contents are not cleared by
either reset.

Core reset
~~~~~~~~~~

The core enters reset at the fifth rising ``clk`` edge after ``rst_n``
falls. Until that edge the classifier works on, and every result due
before it leaves. From that edge on, while the core is in reset, no
beat is accepted, no result is sent (``east_valid`` is 0), and beats still in
flight are dropped without a result.
Let R be the first rising ``clk`` edge at which ``rst_n`` is sampled high
(when ``rst_n`` rises within a setup or hold window of an edge, R is that
edge or the next). The first beat that is accepted is the one captured at
edge R+6. Beats presented before R+6 are ignored. After the reset every
carry entry is closed and every map enables no bank, so a beat in the first
accepted cycle is a protocol error unless software has written and
committed a map.

A table operation that the engine has not issued (see `Maintenance`_) by
the second edge before the core enters reset is dropped, and
``STATUS.busy`` reads 0 after the reset. A write issued by then is done,
whole. A read's data and status, like the counters, are cleared by the
reset. Software repeats an operation whose end it did not see before the
reset.

APB accesses executed while the core is in reset (from the same fifth
edge) are refused: they complete with
``apb_pslverr`` = 1 and have no effect, and a refused read returns 0. An access completes with OKAY only if
it took effect exactly once. ``rst_n`` alone does not disturb the APB slave,
so an access that spans the core reset completes, either refused or done.

APB reset
~~~~~~~~~

``presetn`` alone resets the APB slave and its endpoint and leaves the
classifier running. The reset passes a synchronizer and two plain flops, so
the slave enters reset at the third rising ``pclk`` edge after ``presetn``
falls (the endpoint at the third ``clk`` edge). Until then an access in
flight may still complete, with ``apb_pready`` high for one cycle. Lookups,
maps, counters, ``STATUS.err_seen`` and a pending table operation are not
disturbed, but a table operation issued by an access that was cut by
the reset takes effect at most once, and a ``CNT_b`` read that the reset
cuts may clear the bank's counts with its response lost. Any other access
that the reset cuts (a ``COMMIT`` or a register write) takes effect at most
once, and no later than the ``clk`` edge at which the endpoint enters
reset. The slave leaves
reset through the same stages: with R the first rising ``pclk`` edge at
which ``presetn`` is sampled high, it takes no access before edge R+4. While the slave is in reset
``apb_pready`` and ``apb_pslverr`` are 0 and ``apb_prdata`` is 0. An access
that starts while the slave is still leaving reset is held with
``apb_pready`` low until the slave is ready, and is then executed. The APB
master is reset by ``presetn`` too and abandons an access that the reset
cuts; a master that held such an access through the reset would have it
executed again after the release.

The slave starts an access in its setup phase, so ``apb_penable`` and
``apb_paddr[1:0]`` are not used.

Ordering of requests on one resource
------------------------------------

=================================== ==========================================
Requests                            Outcome
=================================== ==========================================
Beats on one context at consecutive Each beat sees the entry as written by the
edges                               one before it
A lookup and a table write on the   A lookup whose west capture is before the
same row                            ``MNT_CMD`` access starts sees the old
                                    word, one captured at or after the edge
                                    at which ``busy`` clears (see
                                    `Maintenance`_) sees the new word. One
                                    captured in between
                                    sees either, never a mix of the two in one
                                    word
Commit and a beat on that profile   See `Commit`_: wholly old or wholly new map
A table read and lookups            Different bank cycles: they never meet,
                                    and the lookup result is not affected
Counter clear and a count in the    The count goes to the value read, for a
same cycle                          lookup and for a row read alike
A result with ``east_err`` and a    See `Error result flag`_
``STATUS`` read
APB access during a core reset      Refused with ``apb_pslverr``, no effect
Two APB accesses                    Executed in order, one at a time
=================================== ==========================================

Bank partition ports
--------------------

The bank partition ``acl_bank`` has one clock, ``clk``, and a synchronous
active-low ``rst_n`` that the top drives from its reset pipeline. All inputs
are sampled and all outputs are driven by registers at the bank's edge.

===================== ===== ====================================================
Port                  Dir   Description
===================== ===== ====================================================
``clk``               in    Core clock
``rst_n``             in    Synchronous reset, active low
``req_valid``         in    Lookup request
``req_key[63:0]``     in    Key lane for the lookup
``mnt_valid``         in    Table operation; never with ``req_valid``
``mnt_op[1:0]``       in    0 row read, 1 raw read, 2 and 3 write
``mnt_sram[2:0]``     in    SRAM
``mnt_row[7:0]``      in    Row
``mnt_wdata[127:0]``  in    Word to write, check bits included
``ret_vec[119:0]``    out   Bank vector, or read data bits 119:0
``ret_chk[7:0]``      out   Read data bits 127:120, 0 for a lookup
``ret_sec``           out   Single error (any word of a lookup, or the word read)
``ret_ded``           out   Double error (any word of a lookup, or the word read)
``ret_rdb``           out   The return is read data
``cnt_take``          in    Snapshot and clear the counters
``cnt_sec[15:0]``     out   SEC count snapshot
``cnt_ded[15:0]``     out   DED count snapshot
``scan_en``           in    Scan shift enable
``test_mode``         in    Test mode
``scan_in[3:0]``      in    Scan chain inputs
``scan_out[3:0]``     out   Scan chain outputs
===================== ===== ====================================================

A request (lookup or table operation) captured at bank edge t returns on
``ret_*`` just after edge t+3. A write returns nothing, and in a cycle with
no request the return outputs are 0. A lookup or row read captured at edge t is counted at edge t+3.
``cnt_take`` captured at edge t makes ``cnt_sec`` and ``cnt_ded`` hold
the counts just after edge t+1, including any lookup or row read counted at
edge t+1, and clears the counters. The snapshot holds until the next
``cnt_take``.

``rst_n`` acts one edge after it is sampled. With ``rst_n`` sampled low at
edge t, the bank is in reset from edge t+1 until the edge after the first
edge R at which ``rst_n`` is sampled high again:

* A lookup or read captured at edge t-2 or earlier returns as above.
  Lookups and reads captured at edges t-1 and t are dropped, and so is every
  request captured while the bank is in reset: just after edge t+2 and each
  later edge that presents no return, ``ret_vec``, ``ret_sec``, ``ret_ded``
  and ``ret_rdb`` are 0. A write captured at edge t or earlier is done. ``ret_chk`` just after edge t+2 may hold the check bits of a read
  captured at edge t-1; from edge t+3 on it is 0 as well.
* The counters and both snapshots are 0 just after edge t+1, and a lookup or
  row read whose counting edge falls while the bank is in reset is not
  counted. A ``cnt_take`` captured at edge t or later in the reset is
  dropped.
* The first request that the bank serves after the reset is the one
  captured at edge R+1.

The table contents are not changed by the reset otherwise.

Revisions
---------

=========== ==================================================================
Revision    Changes
=========== ==================================================================
1.0         First release. Releases 1.1 and 1.2 keep this interface.
1.3         A row read that finds a double error counts in the bank's DED
            counter (`Error counters`_).
1.3         ``STATUS`` bit 4, ``err_seen``, records that a result left with
            ``east_err`` (`Error result flag`_).
1.4         No change of port, address or function. The bank partition's
            reset and a write's empty return are stated (`Bank partition
            ports`_). The scan chains are rebuilt with the layout and hold
            every register but the six flops of the reset synchronizers,
            which test mode bypasses, so test patterns written for 1.3 do
            not apply.
=========== ==================================================================

Revision 1.3 changes no port and no address, and ``ID`` reads the same as
in 1.2. Software that must tell the two apart plants a double error with
operation 3 in a row that it does not use, reads the row with operation 0,
reads ``CNT_b`` and writes the row back: revision 1.3 returns a DED count
of 1 for that read, revision 1.2 a count of 0.
