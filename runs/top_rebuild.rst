Top rebuilt around the new bank, and its clock
==============================================

Floorplan
---------

The top's floorplan script takes the bank's outline from its abstract, so
the new bank (181.764 x 98.010 um, runs/bank_outline.rst) gave a new die
with no change to the script: 3-2-3 with 11.988 um channels between columns
and 11.880 um between rows, 581.256 x 363.150 um, 1.601:1 (t20). The banks
snap to their pins' tracks when placed, which widened one channel to 12.012
um, over the 12 um limit (the target check of t23), so the channels are now
221 sites (11.934 um) and the die 581.148 x 363.150 um (t24). The die is 11%
smaller than t19's 616.896 x 385.560 um. Data still flows west to east,
and the ports keep their edges. The top reads the bank's hand-off abstract
as it is, and checks that the abstract's supply pieces match its M6 pitch.
The IR model's feed points were generated again for the new die
(scripts/bump_sources.py), and the bump source check holds them to it.

Clock latency and hold buffers
------------------------------

t19's top registers sat about 583 ps after the clock port at SS, the bank
clock pins at 361 to 376 ps and each bank's registers about 222 ps behind
its pin (runs/clock_latency.rst). The top's repair had added 7,292 hold
buffers. Three causes stood out in the layout and the hold paths:

* The bank's tree was over-built: 594 buffers for 1,436 sinks, 152 of them
  driving a single load, six levels of RVT buffers, 245 to 266 ps at
  placement. With LVT buffers, a slew aim of 60 ps at SS (the sign-off limit
  is 60 ps at typical) and clusters of up to 32 sinks over 40 um, it has 232
  buffers and 176 to 192 ps. The routed columns then left a few clock pins
  near 60 ps at typical, which the clock ECO stage, now run at both levels,
  mends in up to three rounds.
* The top's chains were stitched by location before the tree existed, so a
  chain stepped from one clock leaf to another every second or third flop:
  159 to 472 leaf changes a chain. Each such step is a hold path across two
  leaves. After the tree, each chain is now ordered by leaf, so that it
  changes leaf once a leaf. Of the 6,396 hold buffers at global route of
  t20, 1,641 chains of them ended at scan inputs in the fold; with the new
  order 4,496 buffers were left (trial TA).
* The west input registers sit furthest from the clock entry, and the tree
  clocked them 36 ps after the mean arrival at FF, which is where the input
  budgets count from. A west input with zero delay then needed about 52 ps of
  padding: four buffers on each of the 519 west input bits, about 2,900 in
  all. The tree builder now builds these registers 30 ps ahead of its latency
  (``clock_pin_offsets`` in flow/top/settings.tcl), which left 2,460 buffers
  at global route (trial TB).

The clock now enters at the middle of the south edge. The latency budget
from the floorplan is in doc/plan.rst (Clock latency budget).

Two further fixes came from reading the flow's own reports. The flow read
the bank's slow view at its fast corner too, so its hold repair saw the
bank's slow insertion delay at FF: the top's platform copy now carries the
fast view beside it. And the hand-off check found five bank nets in the pin
row that the abstract had opened, so the abstract now keeps the row
obstructed except a channel to each pin (t22).

===================================== ========= ========= ========= =========
Figure (placement or global route)    t19       t20       t21       t22
===================================== ========= ========= ========= =========
Register clock arrival, mean, SS      655.1 ps  479.4 ps  509.6 ps  495.9 ps
Bank clock pins, SS                   416-442   263-274   272-316   274-316  
Clock buffers (``clk``)               477       469       n/a       733   
Hold buffers after the tree           n/a       3,079     1,454     1,168
Hold buffers at global route          n/a       3,317     2,049     1,289
Setup at global route, SS             n/a       +39.9 ps  +27.4 ps  +39.2 ps
Hold at global route, FF              n/a       +10.7 ps  +11.2 ps  +10.5 ps
===================================== ========= ========= ========= =========

t20 has the new die, the LVT tree and the clock entry; t21 adds the chain
order by leaf, the west registers' lead, the bank's fast view and bank b36;
t22 the bank abstract with pin channels. The figures at placement come from
the tree stage's own estimate, so they differ from the flat figures of the
routed design below.

Measured on the final layouts
-----------------------------

Sign-off of t22 found hold at FF 1.4 ps short on four west inputs, where the
flow's own extraction read +5.4 ps. A hold ECO stage (flow/eco_hold.tcl)
now reads the fast corner alone on the routed layout's extraction, repairs
hold to 15 ps and routes only the new buffers' nets: 355 buffers on t23, 134
on t24. t23 then passed every check but ``levels`` (SIGNOFF OPEN), the whole
DRC deck included, and its target check found one channel 12.012 um wide,
because a placed bank snaps by up to 48 nm onto its pins' tracks. With
channels of 221 sites t24 has 11.964 and 11.904 um.

t24 (commit 0d18261, views from 5f51b8e): SIGNOFF OPEN, 29 checks passed,
``levels`` open while the bank's run is open on its die-area goal::

  SIGNOFF OPEN bodrog_acl (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

======================================== ============ ============
Figure (sign-off, whole run)             t19          t24
======================================== ============ ============
Die (um)                                 616.9x385.6  581.1x363.2
Setup, func, SS                          +62.4 ps     +54.0 ps
Setup, shift, SS                         +6.17 ns     +6.21 ns
Hold, FF                                 +7.5 ps      +14.8 ps
``clk`` arrival at the top's registers   n/a          417.4 ps
Clock skew of the top's registers        n/a          83.8 ps
Power at the workload                    572.3 mW     583.1 mW
IR drop, worst rail                      2.08%        2.40%
Cell area (top's own cells)              5,265.0      4,802.1
======================================== ============ ============

t19's run recorded no clock arrival figure. The flat figures of both levels
together, before and after, are in runs/clock_latency.rst (583.4 ps to 425.9
ps at the top's registers, at SS); the flat timing table of t24 is in
runs/flat_timing.rst. The top's IR drop is 2.40% of its 2.5% share on the
smaller die, with the bumps on the same 50 um grid; it is the closest bar of
the top.
