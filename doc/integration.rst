Integration notes
=================

Bodrog-ACL is handed to chip integration as one hard block, ``bodrog_acl``,
for each forwarding pipeline, so the chip carries four. The block contains
eight copies of the hardened bank partition ``acl_bank``, whose views are
handed off too. The ports and their behaviour are in the interface document.

Release 1.6
-----------

Release 1.6 closes the 1.2 GHz grade with the SRAM timed at its slow and
fast corners, as estimated from the kit's standard cells, and signs both
grades off that way. The RTL is revision 1.4, so function, ports,
addresses, cycle counts and the interface budgets are those of release 1.5.
For the chip:

- The outline, the pins, the supply grid and the bump plan are unchanged.
  The pin tables of both levels and the top's abstract equal release 1.5's;
  the bank's abstract keeps its pins and outline, with new obstructions
  from its new routing.
- The bank's netlist, parasitics and timing views are new, and so are the
  top's, since the top is laid out again on the new bank's views with its
  tree aimed as before (the bank's latency from its clock pin to its
  registers' mean is 182.1 ps at SS, against 181.0 ps on release 1.5).
- The bank's constraints give the SRAM one derate pair at every corner:
  its delay arcs late 1.5587 (1.10 x 1.417, the kit's largest slow-to-typical
  cell ratio) and early 0.6705 (0.90 x 0.745, the smallest fast-to-typical
  ratio), its setup checks 1.5587 and its hold checks 1.10. The written
  bank constraints in ``handoff/`` and ``handoff/1200/`` carry these four
  lines; a chip that times the bank flat must apply them too. The views
  already include them. The pair stands for the SRAM at the kit's corners
  and is an estimate, since the ratios are the cells' and not the SRAM's.
- Every register but the reset synchronizers' six flops is on a scan chain,
  and every chain's order in the bank and the top is new, so test patterns
  must be written again.

Release 1.5
-----------

Release 1.5 is the block's 1.2 GHz speed grade. Both levels are laid out
again from synthesis, closed at 833 ps at SS, and signed off on the same
layouts at 833 ps and at the mission's 941 ps (1.0625 GHz). The RTL is
revision 1.4, so function, ports, addresses, cycle counts and the interface
timing budgets in ps are unchanged, and software sees no change. For the
chip:

- The outline, the pins, the supply grid and the bump plan are unchanged.
  The pin tables of both levels and the top's abstract equal release
  1.4's; the bank's abstract keeps its pins and outline, with new
  obstructions from its new routing.
- The block has timing views and mode constraints at each clock. The
  views in ``build/handoff`` and the constraints in ``handoff/`` are the
  mission clock's; those in ``build/handoff_1200`` and ``handoff/1200/``
  are the 1.2 GHz grade's, on the same netlists and extraction. The
  ``clk`` period in the functional constraints is 941 ps or 833 ps; the
  west inputs' 380 ps, the east outputs' 470 ps, APB at 200 MHz and shift
  at 100 MHz are the same at both.
- The netlists, the parasitics and every table of the timing views are new.
  ``make handoff-check`` compares every arc of both levels' views with flat
  timing, at each grade.
- Every register but the reset synchronizers' six flops is on a scan chain,
  and every chain's order is new, so test patterns must be written again.
- The power at each grade is given over the sustained lookups, one read a
  cycle, which draws more than the whole workload (README). Each bank's
  SRAMs count at 5 mW at 941 ps and 5.65 mW at 833 ps.
- The kit's SRAM has a typical view alone. At 833 ps the read into the
  bank's E4 registers holds only on that view: with its arcs scaled by the
  kit's own slow-to-typical ratio of its standard cells it would miss by
  70.2 ps (at 941 ps it holds, +37.8 ps). The grade's SRAM paths rest on
  the typical view.

Release 1.4
-----------

Release 1.4 is the base-layer revision that follows release 1.3's metal
change: revision 1.3 is written into the RTL, and both levels are laid out
again from synthesis on release 1.3's footprint. The function, the ports,
the addresses and the interface timing budgets are those of release 1.3
(interface document, Revisions), so software sees no change. For the chip:

- The outline, the pins, the supply grid and the bump plan are unchanged.
  The pin tables of both levels and the top's abstract equal release
  1.3's, and the bank's abstract keeps its pins and outline, with new
  obstructions from its new routing. Nothing in the chip's floorplan,
  power plan or bump map needs to change.
- Every view is new. The netlists, parasitics and timing views come from
  the new layouts, and each table of the timing views moves; the largest
  moves are at outputs of the top's ``pclk`` domain (``apb_prdata[24]``
  clock to output 351.6 to 667.3 ps at SS, against its 2.2 ns budget) and
  the scan outputs. The west and east arcs are checked against flat timing
  by ``make handoff-check``. The mode constraints count the top's port
  budgets from ``u_fold.ret_vec_e6[735]`` (``clk``) and
  ``u_apb_bridge.held_wdata[0]`` (``pclk``), the registers nearest the new
  mean arrivals.
- Every register is on a scan chain but the reset synchronizers' six flops
  (see Test), and every chain's order is new, so test patterns must be
  written again from the 1.4 netlists.
- The metal-only ECO stage is tried on the 1.4 layouts with a patch that
  changes no function (runs/eco_trial_1_4.rst), and the spare groups are
  full again.

Release 1.3
-----------

Release 1.3 changes two functions of the block (interface document,
Revisions), both made in metal alone on release 1.2's layouts:

- A row read (operation 0) that finds a double error now counts in its
  bank's DED counter, so a scrub by row reads leaves a count in ``CNT_b``.
- ``STATUS`` bit 4, ``err_seen``, is set by a result that leaves with
  ``east_err`` and cleared only by the core reset. Its reset value is 0, so
  ``STATUS`` still reads 0x00000000 after reset.

No address, port, pin, outline or supply changes. The views of release 1.3
against those of release 1.2 (``scripts/compare_views.py`` on the two
releases' ``build/handoff`` folders, release 1.2 from its clean build):

========================= =========================================================
View                      Change from release 1.2
========================= =========================================================
Pin tables, both levels   equal
Top abstract              equal
Bank abstract             pins and outline equal; obstructions follow the patch's
                          new wires inside the bank
Top timing views          pins and arcs equal; largest change of any table value
                          0.31 ps at SS, 0.20 ps at TT, 0.14 ps at FF (``east_err``
                          clock to output)
Bank timing views         pins and arcs equal; largest change 3.83 ps at SS, 3.23 ps
                          at TT, 2.49 ps at FF (setup and hold of ``mnt_row[7]``)
Mode constraints (top)    the port budgets count from ``beat_meta_e3[28]/CLK``, the
                          register nearest the new mean clock arrival, where release
                          1.2 named ``beat_meta_e5[15]/CLK``
========================= =========================================================

Software that must tell the two revisions apart uses the probe of the
interface document's Revisions section, since ``ID`` reads the same.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts
into ``build/handoff/acl_bank/`` and ``build/handoff/bodrog_acl/`` for the
mission clock, and into ``build/handoff_1200/`` for the 1.2 GHz grade, whose
timing views and functional constraints are those of 833 ps. Each level has
the same set, named by the level (``bodrog_acl`` below):

================================= =============================================
View                              Contents
================================= =============================================
``bodrog_acl.gds``                Layout stream, the top's with the banks merged
``bodrog_acl.lef``                Abstract: outline, pins, obstructions
``bodrog_acl_<corner>.lib``       Timing view at ``slow`` (SS), ``typical`` (TT)
                                  and ``fast`` (FF)
``bodrog_acl.v``                  Final netlist, the banks as instances
``bodrog_acl_<corner>.spef``      Parasitics of the final layout
``bodrog_acl_func.sdc``           Functional constraints
``bodrog_acl_shift.sdc``          Scan shift constraints
``bodrog_acl_pins.txt``           Pin table
================================= =============================================

Each timing view is written in a router session of its own, with that
corner's cell libraries alone. The top's view is timed on both netlists,
each bank copy with its own extraction, because the bank's view driving the
top's long wires had timed the chains' scan outputs up to 1.6 ps late. The
sessions time two inputs of one gate that carry the same signal one by one,
as the sign-off's timer does. The constraints are the functional mode's without the driving cells
at the ports (``constraints/*_views.sdc``), because the timing model would
count a driver's delay into every arc that starts at a port, the clock's
too. The clock-to-output arcs carry no on-chip variation derate, since the
chip derates them as it derates any cell's arcs. The setup and hold arcs
carry it, because check arcs are not derated.

The SPEF is the flow's own extraction of the final layout, not the
sign-off command's. The timing views are characterized on it, so the SPEF
and the Liberty describe the same wires, and make builds it, so the views
need no sign-off run and never pair a netlist with an extraction of an older
layout. The kit's extraction rules have one corner, so the same file is
handed off under each corner's name. Sign-off extracts the layout again
with its own settings, and its figures can differ slightly from those of
the views.

The top's abstract obstructs every layer from M1 to M8 over the whole die,
and leaves open:

- one channel for each signal pin on the pin's own layer (M4 and M6 on the
  west and east edges, M5 and M7 on the south edge), from outside the die
  edge over the pin, one layer spacing wider than the pin on either side
  and one end-of-line spacing deeper than the pin;
- the M9 supply straps, which are the top's supply pins, since M9 has
  nothing else.

A chip router must reach each signal pin along its channel on the pin's
layer, with no via inside the die. Within a channel the top has only the
pin's own net, and its other wires beside the channel stay covered. The
obstructions on M4 to M7 carry a design-rule width of the layer's minimum
width, because the kit spaces an obstruction by its drawn width, and a
wire in a channel could not keep the wide-metal spacing from its sides.
They reach 23 nm past the north and south edges, over the row rails that
straddle them. The ends of the rails and of the M6 and M8 straps at the
die edges are supply pins too, and stay covered.

The bank's abstract is opened by clearing its whole M5 pin row except over
the supply straps (see `Abstracts`_). Five of the bank's own nets have M5
wires inside that row, which the check below finds open, so it fails on
the bank until the row keeps them covered.

The constraints of each mode are the mode's SDC read on the final layout
and written out again, so that each port budget names its reference
register and the file reads without the project's helpers. The pin tables
list every signal pin with its direction, edge, layer, offset along the edge
from the die's lower left corner, and its bus and bit. Supply pins are the
straps in the abstract.

The abstracts, the constraints and the pin tables are also committed under
``handoff/``, with the 1.2 GHz grade's constraints under ``handoff/1200/``.
``make handoff-commit`` copies them there from a build, and sign-off holds
the committed files equal to a fresh build at each grade.

``make handoff-check`` checks every level's views:

- the pins of the abstract, of each timing view and of the netlist have the
  names, directions and bus widths of the RTL's top module;
- the abstract's size equals the die area of the final DEF;
- no obstruction on a signal pin's layer overlaps the pin or its channel
  from outside the nearest die edge, one spacing wider than the pin on
  either side;
- every part of the final DEF's wiring, vias and supply grid that no
  obstruction covers belongs to a pin's net and touches that pin;
- every arc of each level's functional timing view agrees with flat
  timing of that level with its extraction (the top on both netlists), at
  each corner, within 2 ps. The ports fall into groups, each reported apart
  (west, east, APB, test and reset ports at the top; request, maintenance,
  counter, return, test and reset ports at the bank), and a port in no
  group fails. The asynchronous resets are compared by their recovery and
  removal checks, without the max-delay bound that a view cannot hold.

The flat session times the same layout as the views, with zero transition
at the ports, no load on the outputs and no uncertainty, which are the
points at which the views' tables are read. Its outputs are timed with the
derate taken off, as the views' delay arcs are. An output's table is read
at the pin's own capacitance, where its load axis starts; a reading
outside a table's range fails the check. On release 1.4's views five early
clock-to-output arcs seemed 2.15 to 2.47 ps early because the check read
them at 0 fF, below the table (runs/release_1_5.rst). A tolerance of 2 ps stays a quarter of the
8 ps hold uncertainty, and is far below the faults that the check is there
to find: a driving cell counted into the arcs (about 25 ps), a view of the
wrong corner (46 ps and more between the slow and fast views) or the derate counted twice on a delay arc (5% of
about 700 ps). An arc that is missing, or a port without a timed path in
the flat session, fails the check.

Outline and placement
---------------------

=============== ================== ==========
Block           Outline (um)       Area (um2)
=============== ================== ==========
``bodrog_acl``  581.148 x 363.150  211,044
``acl_bank``    181.764 x 98.010   17,815
=============== ================== ==========

The top's outline follows from the bank's. The banks stand 3-2-3 with
channels of 11.934 um between columns and 11.880 um between rows, and
margins of 5.994 um (111 sites) to the west and east edges and 5.94 um
(22 rows) to the north and south edges:

- width: 2 x 5.994 + 3 x 181.764 + 2 x 11.934 = 581.148 um;
- height: the width over 1.6, rounded to whole rows of 0.27 um, which gives
  363.150 um (1.600:1);
- middle row: 363.150 - 2 x 5.94 - 2 x 98.010 - 2 x 11.880 = 131.49 um. The
  west bank sits at its top and the east bank at its foot, which leaves a
  33.48 um strip under the west bank for the west input registers and one
  over the east bank for the east output registers.

The parser is placed west of the block and the action stage east of it,
each a channel away. APB, the clocks, the resets and test come from the
south. The block is handed off for R0. MX would keep the west and east
edges but bring APB, clocks and test in from the north and move the bump
rows to other offsets from the origin. MY and R180 put the key inputs on
the east edge and must not be used.

Around the block the chip keeps:

- no cell or wire over the block, because the top uses all nine metal
  layers (signals on M1 to M7, supply on M1, M2 and M5 to M9);
- a placement halo of 1 um, as the top keeps around each bank, because the
  block's rows and implant layers run to its outline, where each row ends
  in a tap cell;
- a channel west of the block that brings the 522 key wires to about 41 um
  of edge on M4 and M6, about one track in three of each layer;
- the block's origin on the phase of the chip's 50 um bump grid, so that
  the bumps in `Power`_ fall on chip bumps.

Pins
----

The pin tables ``handoff/bodrog_acl_pins.txt`` and
``handoff/acl_bank_pins.txt`` are the full listing, one line a signal pin.
The groups below are from the top's final layout of run t33, equal to t29's (as in t26), with offsets
along the edge from the die's lower left corner.

============== ========================================== ====== ================== ==============
Group          Ports                                      Edge   Layers (pins)      Offset (um)
============== ========================================== ====== ================== ==============
Key beats      ``west_*`` (522 bits)                      west   M4 (304), M6 (218) 108.9 to 149.2
Results        ``east_*`` (14 bits)                       east   M4 (8), M6 (6)     213.8 to 214.5
APB            ``apb_*`` (81 bits)                        south  M5 (51), M7 (30)   201.0 to 300.6
Clocks, resets ``clk``, ``pclk``, ``rst_n``, ``presetn``  south  M5 (3), M7 (1)     284.3 to 288.6
Test           ``scan_en``, ``test_mode``,                south  M5 (49), M7 (41)   199.7 to 381.4
               ``scan_in[43:0]``, ``scan_out[43:0]``
Supply         ``VDD``, ``VSS``                           top    M9                 see `Power`_
============== ========================================== ====== ================== ==============

The west pins face the west strip (115.8 to 149.3 um) and the channel
under it, and the east pins stand at the foot of the east strip. The south
pins lie under the south middle bank. ``clk`` enters at 288.6 um, near the
middle of the edge (290.574 um), which is the point of the south edge nearest
the eight bank clock pins and the centre.

The bank's 383 signal pins are on M5 along its south edge (in R0), from
11.2 to 153.5 um. The top's wires reach them along M5 from the channel.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers on port
paths of its clock, at each corner (see `Clocks`_). No early arrival is
credited. The minimum delay is 0 on every port, so an input may change at
the reference edge and an output is held until it.

================== ======== ====== =========================================
Ports              Clock    Budget Meaning for the chip
================== ======== ====== =========================================
``west_*``         ``clk``  380 ps The parser's data reach the pins at most
                                   380 ps after the reference edge
``east_*``         ``clk``  470 ps The action stage has 470 ps from the pins
                                   to its registers, setup included
``apb_*`` inputs   ``pclk`` 2.2 ns The APB master's data reach the pins at
                                   most 2.2 ns after the reference edge
``apb_*`` outputs  ``pclk`` 2.2 ns The APB master has 2.2 ns from the pins
                                   to its registers, setup included
Every port, shift  both     3.0 ns Each way, of the 10 ns shift period
================== ======== ====== =========================================

``rst_n`` and ``presetn`` are asynchronous (see `Resets`_). ``scan_in`` and
``scan_out`` are false paths in the functional mode.

The bank's budgets split each crossing between the top and the bank. The
top keeps 65% of the period on each side, for wires of up to about 350 um
from the centre on M6 and M7. A request therefore reaches a bank pin at most
612 ps after the bank's reference edge, and a return must leave a bank pin
by 329 ps. Each bank port has a single register just inside the pin edge
(E2 on the way in, E5 and the counter snapshots on the way out), which
needs about 150 ps. The bank's reference is the mean arrival at its port
registers, 177.5 ps after its ``clk`` pin at SS in run b41. Inside the
block, and not at the chip's ports, the bank credits its functional inputs
with 47 ps of earliest arrival, since a top register on the same tree
launches each of them across the channel; flat timing holds the top to it,
with +23.3 ps of request hold at FF at the worst placement in t33.

The table operation fields (``mnt_op``, ``mnt_sram``, ``mnt_row`` and
``mnt_wdata``) are timed over two cycles from the top's maintenance
registers to the banks (multicycle setup 2, hold 1). The maintenance
engine in ``acl_regs`` loads them at least one edge before it raises
``mnt_valid`` and holds them while ``mnt_valid`` is high. The assertion
``issue_fields_settled`` in ``acl_regs`` checks this in the RTL
simulations. Sign-off does not prove these two exceptions and leaves them to
this assertion.
The bank itself times the fields as single-cycle inputs.

Each level is signed off alone against these budgets, the top with the
bank's timing views. ``make flat-timing`` then times both final netlists
together, with each bank copy's parasitics under its instance path and the
clock that reaches that copy. It reports the worst request path (top E1
register into the bank's E2 register) and the worst return path (the bank's
E5 and counter registers into the top) through the pins of each placement,
in both modes and at both corners, and fails on a negative or missing
entry. A table with no negative entry shows that the budgets hold at all eight
placements and orientations. The flat run on bank run b41 and top run t33
gave (slack in ps, the worst of each direction):

=================== ============== =========== ======= ======= ======= =======
Placement           Position       Orientation Request Return  Request Return
                                               setup   setup   hold    hold
                                               SS      SS      FF      FF
=================== ============== =========== ======= ======= ======= =======
``u_bank0``         north, west    R0          375.1   189.6   48.3    79.2
``u_bank1``         north, middle  R0          439.8   317.6   25.1    44.9
``u_bank2``         north, east    MY          218.7   169.7   100.2   66.8
``u_bank3``         middle, west   R0          322.1   214.3   42.0    62.1
``u_bank4``         middle, east   R180        259.5   161.1   86.4    56.2
``u_bank5``         south, west    MX          338.5   179.7   41.0    93.6
``g_bank6.u_bank6`` south, middle  MX          382.3   297.7   23.3    16.5
``g_bank7.u_bank7`` south, east    R180        199.5   152.1   68.0    66.9
=================== ============== =========== ======= ======= ======= =======

The shift mode has no less slack, and the other corners more. The run record Flat
timing of both levels has the whole table.

Clocks
------

``clk`` and ``pclk`` enter on the south edge. The reference of the port
budgets is the mean clock arrival at the top's registers of each clock,
taken midway between the early and the late arrival under the 5% derates,
at each corner; the constraints name the register nearest that mean as the
reference pin. The chip must clock the parser's output registers and the
action stage's input registers at about this latency after ``clk`` reaches
the block's pin, and the APB master likewise for ``pclk``. The sign-off of
t46 gives 438.2 ps for ``clk`` at SS and 110.6 ps for ``pclk``. Without
derates, ``make clock-latency`` reads on b68 and t46 (the same at both
grades):

=========================================== ============= =============
Flat, mean (earliest to latest), ps         SS            FF
=========================================== ============= =============
``clk``, the top's registers                447.5         284.9
                                            (412.4-490.4) (257.9-306.5)
``clk``, the west input registers           422.5         265.9
                                            (414.3-430.3) (259.9-270.4)
``clk``, the east output registers          423.2         272.7
                                            (422.3-423.5) (271.9-273.0)
``clk``, the banks' registers               455.7         301.3
                                            (416.3-491.4) (267.3-330.5)
``clk``, skew over every register pin       79.0          72.6
``pclk``, the top's registers               113.9         72.5
=========================================== ============= =============

The west input registers (``u_ingress``) and the east output registers are
balanced among themselves, within 8.2 ps of their mean at SS. The top's
flow aims the west input registers at the other registers' mean, but on
the extraction their branch is faster than its estimate, so the port
registers' mean lies 25.0 ps ahead of the top's at SS. The sign-off holds
every register on a port path within 5% of the period of the reference
mean, and reads the earliest, a west input register, 30.6 ps from it
(41.65 ps allowed at 833 ps, 47.05 ps at 941 ps).

For the chip the early port registers change no budget. The budgets count
from the reference mean, not from the port registers' own clock. The parser
keeps its 380 ps, and the block absorbs the early capture in its paths,
which sign-off and flat timing time with the real clock of each register.
Hold at the west pins gains the same. Every port path meets setup and hold
at both corners. The chip should balance the parser's registers to the
reference mean. The timing views carry the early clock in the setup and
hold arcs of the west pins.

Inside each bank copy the registers lie 180.2 to 180.9 ps (SS) after the
bank's clock pin (b68). The top sets each bank's clock pin so that the
bank's registers' mean meets the top's registers' mean: in t46 the top's
lie 8.2 ps ahead at SS and 16.4 ps at FF, within the plan's 10 ps at SS
(runs/clock_balance.rst).

The skew over every register pin, 79.0 ps at SS, holds the 83.3 ps bar of
941 ps but not the 73.7 ps bar of 833 ps. The miss is listed as pending,
with its figure and cause.

Resets
------

=========== ================= ===========================================
Reset       Minimum low time  Clears
=========== ================= ===========================================
``rst_n``   4 ``clk`` cycles  The classifier, its maps, the maintenance
            (3.8 ns)          engine and the error counters
``presetn`` 4 ``pclk`` cycles The APB slave and its ``clk``-side endpoint
            (20 ns)
=========== ================= ===========================================

Both resets are asynchronous and active low. Each is synchronized inside
the block into each clock that it clears. The chip therefore needs no
timing relation between a reset and either clock, and each reset pin is
bounded to one ``clk`` period (941 ps) on its way to its synchronizers. Both clocks
must run during a reset. One reset edge at every core flop clears the
pipeline and the synchronizer stretches a short pulse to two cycles, so
4 ``clk`` cycles leave margin for the asynchronous assert and the reset
stages. ``presetn`` needs 4 ``pclk`` cycles so that the request and
acknowledge synchronizers have seen the cleared handshake for more than two
cycles before either side leaves reset.

The core enters reset at the fifth rising ``clk`` edge after ``rst_n``
falls. The first beat is accepted at edge R+6, where R is the first edge
that samples ``rst_n`` high. After a core reset no profile map enables a
bank, and software must write and commit the maps before the parser sends
beats. ``presetn`` alone resets the APB slave and leaves the lookups
running. In test mode the synchronizers are bypassed, and the resets then
act straight from their pins.

Power
-----

VDD and VSS are handed off as the top's M9 straps, which are its supply
pins. M8 and M9 carry supply only, each rail as groups of four 2 um fingers
at 5 um pitch on a 50 um pitch, and each flip-chip bump stands where its
rail's M8 and M9 groups cross. Positions are measured from the block's lower
left corner:

===== ==================== ==================== =====
Rail  x (um)               y (um)               Bumps
===== ==================== ==================== =====
VDD   37.5 + 50i, i = 0-10 37.5 + 50j, j = 0-6  77
VSS   12.5 + 50i, i = 0-11 12.5 + 50j, j = 0-7  96
===== ==================== ==================== =====

The northern VSS row (y = 362.5 um) lies 0.65 um inside the north edge, so
its bumps reach over the block's north neighbour, and inside the block they
are fed only by the half of their finger group that lies within it. M6 and
M7 straps at 10.8 um pitch carry the supply down to the banks' M5 straps and
to the top's rows.

The static IR drop limit of 3% a rail is shared between the levels, because
their drops add. ``make ir-check`` adds each bank's worst drop to the top's
drop over that bank.

====================== ====== ==================== ===============
Grid                   Limit  Drop, VDD and VSS    Run
====================== ====== ==================== ===============
Bank                   0.5%   0.42%, 0.37%         b41
Top                    2.5%   2.05%, 1.58%         t33
Bank and the top above 3%     1.14%, 1.10%         b41 with t33
====================== ====== ==================== ===============

The top's worst drop is at a clock buffer at the foot of the west strip,
away from the banks. Power on the testbench's sustained workload (one lookup per
cycle, TT) is 580.3 mW in t33: 560.4 mW in the eight banks, each counted at
70.05 mW from the bank's run b41 with its eight SRAMs at 5 mW at one read per
cycle, and 19.9 mW in the top's logic. That is about 0.83 A a rail at
0.7 V, on average 10.8 mA a VDD bump and 8.7 mA a VSS bump, and about 2.3 W
for the chip's four engines. The SRAMs have an abstract and a typical view
only, and the power and IR figures are therefore estimates.

Test
----

The block has full scan, with 44 chains, each in one clock domain and one
level:

======== ============================ ======== =============
Chains   Registers                    Clock    Flops a chain
======== ============================ ======== =============
0 to 31  Banks, 4b to 4b+3 in bank b  ``clk``  359, 359, 359 and 360
32 to 42 Top                          ``clk``  558 or 559
43       Top, APB slave               ``pclk`` 82
======== ============================ ======== =============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are those
of the stitched layouts of b41 and t33, and a load takes 559 shift cycles.
Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1,
and ``scan_en`` also opens the clock gates through their test enable. In the
functional mode both must be 0. The reset synchronizers' six flops are left
out of the chains and bypassed in test mode, and no chain ends on a
synchronizer's first stage. ``make scan-shift`` shifts a pattern through
every chain of both final netlists in simulation. The registers that release
1.3 added in metal as spare flops (the row-read flag in each bank and
``err_seen`` at the top) are ordinary registers on the chains since release
1.4.

Abstracts
---------

The top's abstract (``bodrog_acl.lef``) is a block of 581.148 x 363.150 um.
The top routes signals on M1 to M7 and supply on M1, M2 and M5 to M9, with
M8 and M9 for the bump grid alone, so the chip routes nothing over it. Its
signal pins are reached from outside the edge on their layers (M4 and
M6 west and east, M5 and M7 south). What the abstract obstructs is given
under `Hand-off views`_.

The bank's abstract (``acl_bank.lef``) is the one that the top reads, as
the bank's view stage writes it. The bank uses M1 to M5, and the router's
own abstract is corrected in three ways:

- The router merges the M5 obstructions over the row of signal pins, so
  every wire that reaches a pin would touch another net. In the pin row
  the obstructions are cleared except over the supply straps that reach
  the edge, and the stub of each pin's own wire is freed. All M5 above the
  row stays obstructed.
- The pin row gets a V4 obstruction, because the bank's V4 cuts lie
  under its pins, where a router above does not see them. A V4 cut onto a
  pin stood 30 nm from the bank's cut, against a spacing of 33 nm.
- Each M5 supply strap is cut into pieces of the top's M6 strap pitch
  (10.8 um, nine pieces of 10.89 um over the bank), because IR analysis
  draws a macro's current at the middle of each supply pin shape. Whole
  straps took each bank's current into the grid above along one strap
  through its middle.

Where the bank is placed, the top keeps a 1 um halo around it and a V5
keep-out 0.5 um deep inside its pin edge, so that the router reaches each
pin along M5 from the channel rather than by a via from M6. The top crosses
the banks on M6 and M7 only, without repeaters.

Metal-only ECOs
---------------

Both levels carry groups of spare cells, so that a small change of the
RTL after release can be made in metal alone. Each group holds two
INVx2, one BUFx2, two NAND2x1, one each of NOR2x1, AOI21x1, OAI21x1,
AOI22x1, AO22x1 and XOR2x1, and one SDFHx1, all RVT, with a TIELOx1
that holds every spare input low on the group's net ``spare_gNN_tie``.
The spare outputs are open. The bank holds 16 groups and the top 60,
spread so that every point of the rows lies within 25 um of one in the
bank and within 40 um at the top (doc/plan.rst, "Spare cells"). Instances are named
``spare_gNN_KIND_K`` (``spare_g07_nand2_1``).

A change is written as a patch, a text file of one statement a line,
with ``#`` starting a comment:

=============================== ==============================================
Statement                       Meaning
=============================== ==============================================
``gate NAME FUNCTION``          new gate, mapped onto a spare of the function
``net NAME``                    new net
``connect INST PIN NET``        pin of a new gate or an existing instance to a
                                net of the layout or of the patch
``disconnect INST PIN``         pin of an existing instance off its net
=============================== ==============================================

=================== ============ ===============================
Function            Spare cell   Pins
=================== ============ ===============================
INV, BUF            INVx2, BUFx2 A, Y
NAND2, NOR2, XOR2   x1           A, B, Y
AOI21, OAI21        x1           A1, A2, B, Y
AOI22, AO22         x1           A1, A2, B1, B2, Y
DFF                 SDFHx1       CLK, D, QN
=================== ============ ===============================

AO22 serves as the two-input multiplexer, which the library lacks. The
flop has only an inverted output, and its scan pins SE and SI stay on
the tie net. Names are those of the final netlist, without the DEF's
escapes (``req_key_e2[3]$_DFF_P_``). A new flop's CLK joins the leaf
net of the tree that clocks a register beside it (the net on that
register's CLK pin in the final netlist). This example puts two
inversions between a register and its load and adds a flop that drives
nothing:

.. code-block:: text

   gate eco_inv INV
   gate eco_nand NAND2
   gate eco_flop DFF
   net eco_key_n
   net eco_key
   connect eco_inv A _0207_
   connect eco_inv Y eco_key_n
   connect eco_nand A eco_key_n
   connect eco_nand B eco_key_n
   connect eco_nand Y eco_key
   disconnect _3353_ A
   connect _3353_ A eco_key
   connect eco_flop D _0204_
   connect eco_flop CLK clknet_leaf_35_clk

Running the stage
~~~~~~~~~~~~~~~~~

The stage runs on a copy of the released routed layout, and needs the
level's final ``.odb`` and ``.def``, the patch and the changed RTL:

.. code-block:: text

   make bank-metal-eco ECO_PATCH=change.eco ECO_RTL="rtl/acl_pkg.sv ... rtl/acl_bank.sv"
   make top-metal-eco ECO_PATCH=change.eco ECO_RTL="..."

=============== ================================ =============================
Variable        Meaning                          Default
=============== ================================ =============================
``ECO_PATCH``   the patch                        none, required
``ECO_BASE``    released final database          ``build/LEVEL/final/DESIGN.odb``
``ECO_OUT``     output folder, emptied first     ``build/LEVEL/eco``
``ECO_RTL``     RTL for the equivalence check    the level's RTL list
``ECO_CPUS``    cores for the router             ``3-6``, with 4 threads
=============== ================================ =============================

The stage reads and checks the whole patch before it edits anything.
An unknown function, instance, pin or net, a pin that is connected
twice or is still on a net, an input of a new gate or of the layout
left open, a net with two drivers, a clock pin or clock net touched by
anything but a new flop's CLK, and a function with no free spare left
all stop it with a line that names the statement. Each gate goes to the
free spare of its function nearest to the centre of the pins across its
nets (the driver of each input net, the loads of the output net, and
the pins of the new gates beside it), in patch order. The used spare's
patched inputs leave the tie net, the wires of every net whose pins
changed are removed, and those nets are routed again by an incremental
global route and a detailed route, on M2 to M5 so that the top's buses on
M6 and M7 stay in place. No instance is added, removed, moved or resized,
and the fill stays. The stage then extracts the layout and times setup at
SS and hold at FF on that extraction, with the functional mode's
constraints.

================================ ===============================================
Output in ``ECO_OUT``            Contents
================================ ===============================================
``DESIGN.odb``, ``.def``, ``.v`` ECO layout and netlist
``DESIGN.gds``                   ECO layout streamed as the final layout is
``DESIGN_slow.spef``, ``_fast``  extraction (one rules corner, so equal files)
``DESIGN_timing.rpt``            worst slacks of the base and the ECO, each new
                                 gate's worst path at SS and FF, the worst paths
``DESIGN_map.txt``               each patch gate, its spare, tie net and the
                                 distance to its pins
``check_base.rpt``               check of the base layers
``check_nets.rpt``               changed nets against the patch
``equivalence/``                 equivalence job and its log
================================ ===============================================

Three checks follow the stage, and each stops the make on a fault:

- **Base layers**: every component of the released DEF has the same
  master, location and orientation in the ECO DEF, and none is added or
  removed.
- **Changed nets**: the nets whose pins or routing changed are counted
  and named. The pins of every net must be those of the base with the
  patch applied, and a net whose pins changed must have new routing.
  The router may move a neighbour's wire a little to make way, so a net
  that the patch does not name passes only with unchanged pins and with
  every changed piece of wire within 2 um of a changed piece of a named
  net or used tie net. It is listed as moved.
- **Equivalence**: the ECO netlist, without its scan outputs and with
  scan held off, is proved equivalent to the changed RTL by the
  equivalence checker. Unused spares do not count.

A run on the bank takes about 12 seconds and one on the top about 45,
including the equivalence check.

Limits
~~~~~~

- A change can use only the cells of the groups. Where it needs more
  cells of one kind than the nearby groups hold, the stage takes spares
  further away, with longer wires, and stops once none is free. The map
  gives each gate's distance from its pins, and the timing report what
  the wire costs.
- The clock tree cannot be changed. No pin may join or leave a clock
  net, except a new flop's CLK on a leaf net. A new clock gate, a
  changed clock buffer or a register on a new clock needs a new layout.
- No port can be added, since the abstracts and pin tables stay as
  released.
- A spare flop is not on a scan chain, so a register added by an ECO
  is not tested by scan, and its fault coverage is lost.
- Cells keep their size, so a new gate drives with an x1 or x2 strength.
  A long or heavily loaded new net may need a spare BUF.
- The stage writes no hand-off views. A bank ECO that the top is to use
  needs its views and abstract built again from the ECO layout.

A change must fit inside the slack of the paths where it lands. The
worst routed slacks of the released layouts bound what a change can use
anywhere:

======= ================== ==================
Level   Setup slack at SS  Hold slack at FF
======= ================== ==================
Bank    +91.4 ps (b41)     +15.0 ps (b41)
Top     +72.1 ps (t33)     +10.2 ps (t33)
======= ================== ==================

Most paths have far more slack than these, and the stage's timing
report gives the worst path through each new gate, which must stay
positive at both corners. For scale, the example above, an INV and a
NAND2 taken from a group 7 um away on an earlier bank, added 68 ps at SS
and 18 ps at FF to the path into ``_3353_``. A tap also loads the net it
takes. In the top's trial (runs/eco_trial.rst) a NAND2 32 um from the
AND4x1 that drives the ``STATUS`` decode took the top's worst setup slack
on the stage's timing from +42.8 to -12.5 ps, on the register file's
read paths. The same decode taken from its inverse on an INVx2, through a
spare inverter, left +30.2 ps. Taps go on nets with strong drivers.

Open items
----------

These are listed with their figures in the project's pending list:

- The bank's die area is 17,815 um2 against a goal of 14,900 um2, and its
  rows are 24.8% full against 53%. The outline is set by the routing room
  of its SRAM columns and strip, not by cell area.
- The top's sign-off stays open while the bank's run is open on its die
  area, although all other checks of the bank pass.

Also open or unchecked:

- ``make handoff-check`` fails on five early clock-to-output arcs of the
  top's slow view, 2.15 to 2.47 ps earlier than flat timing against its
  2 ps (see Hand-off views). The views are handed off as they are.

- The shift constraints hold the clock gates' test enables at 0, because
  with ``scan_en`` at 1 the timer passes only the falling edge of the
  gates' model as the kit ships it, and the 1,920 registers behind them
  would see no rising edge in a session of the chip's own. The sign-off
  times them either way (runs/shift_clock_gates.rst).
- The view check compares the west and east arcs with flat timing but not
  the arcs of the APB, test and reset ports, nor the bank's views.
