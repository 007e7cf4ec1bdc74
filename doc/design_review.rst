Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below has its failing case,
its severity, the fix now in the specification and the test or run that
covers it. A second reading of the plan gave the cases S1 to S5.

Bench runs are named by their plusargs (``make -C . sim TEST=multipass`` runs
``+test=multipass``; see tb/).

=== ============================================ ======== =========================================== ==============================
ID  Failing case                                 Severity Fix                                         Covered by
=== ============================================ ======== =========================================== ==============================
O1  A 576-bit key reuses bank 0 in pass 2, so     serious  Per-profile rule window (full, low, high)   bench ``multipass``
    key (S0=0xFF, S8=0x00) hits a rule that               applied at E7; two-pass rules keep pass 1
    needs S0=0x00 and S8=0xFF                             in bits 59:0 and pass 2 in bits 119:60
O2  A raw read of a row with a flipped bit,       serious  Row read returns corrected data and the     bench ``ecc``
    re-encoded on write, stores the wrong bit              word's status; raw read and raw write are
    under good check bits                                  diagnostic
O3  Counters starve behind idle-slot reads, and   serious  Counters in the bank with their own port;   bench ``apb``, ``workload``
    read-then-clear loses counts                           ``cnt_take`` snapshots and clears in one
                                                           cycle, keeping that cycle's increment
O4  A profile update over two APB writes is seen  serious  Staged maps and a commit that copies all    bench ``apb``
    half-written by live beats                             maps at one ``clk`` edge
O5  A bank 7% over estimate makes 7 banks the     minor    None: the requirements accept 6 to 8        runs/ (bank count), SRAM
    nearest count                                          banks; the per-pass width is stated for     count in the synthesized
                                                           the chosen count                            netlist
L1  Carry open and err bits behind closed clock   serious  Open and err bits are ungated flops with    bench ``resets`` (four-state
    gates never reset, so a continuation after             synchronous reset; only vector bits are     in the simulator too)
    reset gives X or a false hit                           gated
L2  The west port accepts beats while a bank is   serious  Core reset reaches every flop of both       bench ``resets``
    still in reset                                         levels through the same number of stages;
                                                           first accepted beat at R+6
L3  An unprogrammed profile after reset hits      serious  Maps reset to no bank enabled; a no-bank    bench ``resets``
    rule 0 or gives X                                      beat is a protocol error
L4  A core-only reset during an APB access        serious  The ``clk``-side endpoint is reset by       bench ``resets``
    repeats or misreports it                               ``presetn``; in core reset it refuses with
                                                           ``apb_pslverr`` and executes nothing
B1  The bank outline was too small for the scan   serious  Outline derived from the scan netlist's     floorplan check in CI
    netlist at 53%                                         cell area and the real keep-outs
B2  Logic columns of 5.8 um cannot route the      serious  Columns of about 11 um; the AND chained     bank global route, floorplan
    pair's 408 wires                                       along the strip; taller middle row at top   check in CI
B3  The IR split gave the top too little          serious  Bank 0.5%, top 2.5%; bumps as pads on M9    sign-off IR at each level and
                                                                                                       our own sum per rail
S1  An asynchronously asserted reset feeds the    serious  Each reset synchronizer is followed by two  structure of the reset path;
    synchronous-reset logic of ordinary flops,             plain flops, so both edges are synchronous  bench ``resets`` (``presetn``
    so ``presetn`` can tear a commit                       before any use                              during a commit)
S2  Profiles sharing a bank match each other's    serious  Per-profile rule range (``rule_lo``,        bench ``rules``
    rules: a prefix lookup returns ACL rule 119            ``rule_hi``) masked at E7 before the window
S3  A no-bank first beat followed by a valid      serious  A no-bank first beat opens the entry with   bench ``rules``
    last beat reports a hit without error                  err set; a no-bank continuation sets err
S4  The top's IR check has no power for the       serious  Sign-off takes a hardened block's own run's sign-off IR at the top; our
    banks                                                  power by default; our IR script fails       own IR sum script
                                                           unless the top's analysed power includes
                                                           every bank's
S5  Port registers balanced to the bank leaves    moderate Port budgets count from the mean clock      sign-off clocks and slack at
    lose the east output time and fail west                arrival at the port registers, which are    the top; flat timing
    input hold                                             balanced among themselves; not yet built
=== ============================================ ======== =========================================== ==============================
