Spare cells at both levels
==========================

Release 1.1 adds groups of spare cells to both levels for metal-only
ECOs. The mix, the count and the reach are set in doc/plan.rst
("Spare cells"), and the flow places them in flow/cts.tcl with sites from
flow/spare_sites.py. This note covers the runs that placed them, what
went wrong on the way and what moved in the sign-off figures.

Runs
----

===== ============ =============================================== ==========================================
Run   Level        Change                                          Outcome
===== ============ =============================================== ==========================================
b37   acl_bank     16 groups, sited after the tree and repairs,    SIGNOFF OPEN on the die-area goal alone,
                   clock ECO target 50 ps                          29 passed (28 with ``--record``)
t25   bodrog_acl   60 groups, as b37                               slack +10.8 ps at SS; not run whole
t26   bodrog_acl   hold ECO on both corners, missing ends only     whole run, see below
===== ============ =============================================== ==========================================

Faults found on the way
-----------------------

- The first build connected only the pins whose LEF use is SIGNAL, so
  every spare flop's CLK pin was left on no net. Sign-off's ``structure``
  check failed on 13 undriven pins. The insertion now ties CLOCK pins too.
- With the spare flops tied, the mean register arrival in the tree stage
  counted their tied clock pins as minus infinity, and the SRAM clock
  branches were hung on a data net. The equivalence check of the placed
  netlist then failed on all eight SRAM clock pins. The spares are now
  created after that step.
- Sited over the rows before timing repair, two groups in each 86 um
  column moved the repairs of the bank's second column: 527 nets crossed
  its edge after the tree against 454 without spares, and global routing
  stopped there (474 nets on 460 tracks). Added after the tree and the
  repairs, into the gaps that legalization finds, they left the count as
  it was and the bank routed with no violation.
- The first sites took only the first row segment at each height, so
  columns 1 to 3 of the bank had no group and the farthest row point was
  93 um from one. ``make spare-check`` found it; the site script now
  samples every segment.

What moved at the bank (b36 to b37)
-----------------------------------

================================ =========== ===========
Figure                           b36         b37
================================ =========== ===========
Setup at SS                      +28.6 ps    +43.0 ps
Hold at FF                       +9.5 ps     +12.0 ps
Clock-pin slew at TT             55.9 ps     58.0 ps
IR drop, VDD and VSS             0.44, 0.37% 0.47, 0.38%
Power at the workload            70.19 mW    70.24 mW
Cell area                        1,613.7 um2 1,639.3 um2
================================ =========== ===========

The spares add 208 cells (192 gates and 16 tie cells), about 26 um2, and
their leakage is the 0.05 mW of power. Setup moved with a different
routing of the same netlist, since the legalization around the groups
shifted a few cells of the SRAM read paths. The first b37 build failed
the clock slew limit at TT by 1.0 ps (61.0 ps on a leaf of four sinks,
where our own extraction read 54.9 ps); the clock ECO now aims at 50 ps
in the bank, and the worst pin reads 58.0 ps at sign-off.

What moved at the top (t24 to t26)
----------------------------------

t25 met every timing bar, but its setup margin fell from +54.0 to
+10.8 ps. The worst paths were the register file's read paths
(``u_regs.reg_rdata[*]``), each with three hold buffers (115 ps at SS)
that the hold ECO stage had put before registers with +34 ps of hold in
hand. The stage loaded the fast corner alone, so it saw no setup cost,
and it padded every end near the target, not only the missing ones. It
now loads both corners with their extraction and pads only the ends that
miss. It added 141 buffers against 817, and the read paths came back to
+105 ps. The worst setup path is now the west input ``west_profile`` into
``u_ingress`` at +38.2 ps (+58.6 ps on t24), whose port budget counts from
the registers' mean arrival.

================================ =========== ===========
Figure                           t24         t26
================================ =========== ===========
Setup at SS                      +54.0 ps    +38.2 ps
Hold at FF                       +14.8 ps    +12.9 ps
Clock-pin slew at TT             33.7 ps     44.0 ps
IR drop, VDD and VSS             2.40, 1.87% 2.45, 1.72%
Power at the workload            583.1 mW    583.2 mW
Cell area                        4,802.1 um2 5,186.7 um2
Clock buffers                    550         372
Hold buffers                     3,094       7,165
Clock latency of the top's       425.9 ps    486.2 ps
registers, flat, SS
================================ =========== ===========

The top was laid out again on b37's views, whose abstract moved the pins
and so the placement, and the tree came out different: 372 buffers
against 550, with the top's registers 57 ps later than the banks'
registers (486.2 against 429.5 ps at SS, flat), where t24 had them 5 ps
earlier. The bank's view gives its tree 212.6 ps of latency at SS, 12.6 ps
more than b36's. We did not isolate the cause further. The hold repairs
after the tree took up the skew between the levels, with 7,165 buffers
(612.6 um2) against 3,094, which is most of the added cell area; the 780
spare cells take 92.7 um2. Power did not move, since the hold buffers
barely switch on the workload. The worst IR drop is still at a clock
buffer at the foot of the west strip. The flat table stays non-negative at
all eight placements (+129.6 ps setup and +22.1 ps hold at the worst
boundary, doc/integration.rst), and flat timing over both levels is
+41.8 ps setup and +12.0 ps hold.

The first whole run of t26 failed one sign-off item, the port skew of
``clk`` at SS: the west input registers, clocked 30 ps ahead on purpose,
lay 49.7 ps before the mean of the port registers against 47.05 ps. A
lead of 20 ps (t27) made the tree spread those registers over 56 ps
instead of 10 and missed by 23 ps, so the lead stays at 30 ps and the
sign-off's configuration lists the west input registers as clocked apart
(``[[timing.offset]]``, with the reason). The second whole run of t26
ended SIGNOFF OPEN on ``levels`` alone, with 29 checks passed.

At the bank, the SLVT share rose from 0.4% to 3.0% (325 cells), from the
repairs on the new routing; the limit is 35%.

Checks
------

``make spare-check`` passed on both final layouts (runs/spare_check.rst
has the check and the faults it was seen to fail on):

=========== ======= =========== ====================== ================
Level       Groups  Spare gates Share of placed cells  Largest distance
=========== ======= =========== ====================== ================
acl_bank    16      192         1.80% of 10,650        22.1 um
bodrog_acl  60      720         1.96% of 36,670        37.1 um
=========== ======= =========== ====================== ================

Flat timing and the clock latency sessions count the 188 spare flops of
the flat design apart, since their clock is tied low. A copy of the top's
netlist with one spare flop clocked from a data net gave
``unclocked_registers 1 spare_g00_dff_0/CLK`` in the flat session, which
fails ``make flat-timing``.

Not checked: whether a spare cell is ever needed where it stands; the
reach counts distance, not the slack of the paths nearby.
