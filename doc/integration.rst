Integration notes
=================

Bodrog-ACL is handed to chip integration as one hard block per forwarding
pipeline. These notes give what the chip needs to place, connect, time and
test it. The ports and their behaviour are in the interface document.

Hand-off views
--------------

``make handoff`` builds every view from the committed sources into
``build/handoff/``:

============================== ================================================
View                           Contents
============================== ================================================
``bodrog_acl.gds``             Top GDS with the eight banks merged
``bodrog_acl.lef``             Abstract of the top: outline, pins, obstructions
``bodrog_acl_<corner>.lib``    Timing views at SS, TT and FF, one run each
``bodrog_acl.v``               Final netlist with the banks as instances
``bodrog_acl_<corner>.spef``   Parasitics of the top
``bodrog_acl_func.sdc``        Functional constraints
``bodrog_acl_shift.sdc``       Scan shift constraints
``acl_bank.*``                 The same views of the bank partition
============================== ================================================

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
