Integration notes
=================

Bodrog-ACL is handed to chip integration as one hard block per forwarding
pipeline. These notes give what the chip needs to place, connect, time and
test it. The ports and their behaviour are in the interface document.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts
into ``build/handoff/acl_bank/`` and ``build/handoff/bodrog_acl/``. Each
level has the same set, named by the level (``bodrog_acl`` below):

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
corner's cell libraries alone and, at the top, the bank's view of the same
corner. The constraints are the functional mode's without the driving cells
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

The constraints of each mode are the mode's SDC read on the final layout
and written out again, so that each port budget names its reference
register and the file reads without the project's helpers. The pin tables
list every signal pin with its direction, edge, layer, offset along the edge
from the die's lower left corner, and its bus and bit. Supply pins are the
straps in the abstract.

The abstracts, the constraints and the pin tables are also committed under
``handoff/``. ``make handoff-commit`` copies them there from a build, and
sign-off holds the committed files equal to a fresh build.

``make handoff-check`` checks every level's views:

- the pins of the abstract, of each timing view and of the netlist have the
  names, directions and bus widths of the RTL's top module;
- the abstract's size equals the die area of the final DEF;
- at the top, each west input's setup and hold arc and each east output's
  late and early clock-to-output arc agree with flat timing of both final
  netlists and their SPEF, at each corner, within 2 ps.

The flat session times the same layout as the views, with zero transition
at the ports, no load on the outputs and no uncertainty, which are the
points at which the views' tables are read. Its outputs are timed with the
derate taken off, as the views' delay arcs are. We measured at most 0.8 ps
between the two on the routed design, from the rounding of the tables and
the bank's pin loads in its view. A tolerance of 2 ps stays a quarter of the
8 ps hold uncertainty, and is far below the faults that the check is there
to find: a driving cell counted into the arcs (about 25 ps), a view of the
wrong corner (46 ps and more between the slow and fast views) or the derate counted twice on a delay arc (5% of
about 700 ps). An arc that is missing, or a port without a timed path in
the flat session, fails the check.

Placement and pins
------------------

The block is a rectangle of about 1.6:1, long side west to east. Key beats
enter on the west edge, results leave on the east edge, and APB, clocks,
resets and test come in on the south edge. The parser should sit west of the
block and the action stage east of it, a channel away.

Clocks
------

``clk`` and ``pclk`` enter on the south edge. The west input registers and
the east output registers are balanced among themselves, and the port
budgets count from their mean clock arrival. The chip tree must deliver
``clk`` to the parser's output registers and to the action stage's input
registers at a latency close to that mean; the views state it.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low, and are
synchronized inside the block. ``rst_n`` must be low for at least 4 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both clocks
running. After ``rst_n`` rises the first beat is accepted 6 edges after the
edge that first samples it high. Software must write and commit the profile
maps before sending beats.

Power
-----

VDD and VSS are on M8 and M9 straps at a 50 um pitch, for flip-chip bumps
on the same pitch. Each bump stands where its rail's M8 and M9 finger
groups cross, measured from the die's lower left corner:

===== ==================== ==================== =====
Rail  x (um)               y (um)               Bumps
===== ==================== ==================== =====
VDD   37.5 + 50i, i = 0-11 37.5 + 50j, j = 0-6  84
VSS   12.5 + 50i, i = 0-12 12.5 + 50j, j = 0-7  104
===== ==================== ==================== =====

The IR-drop budget is 3% a rail, 0.5% in the banks and 2.5% in the top
grid. Each SRAM is counted at 5 mW at one read per cycle.

Test
----

Full scan with ``NUM_BANKS`` x 4 + 12 chains. Chains 4b to 4b+3 run through
bank b, the next eleven through the top's ``clk`` registers and the last
through its ``pclk`` registers. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The scan chain order files are written with the views.
