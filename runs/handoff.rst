Hand-off views and their check
==============================

We built the hand-off views of both levels with ``make handoff`` and checked
them with ``make handoff-check`` on two states of the build folder. In the
first, the bank had been rebuilt with its new outline (181.764 x 98.01 um)
and the top was still that of run t19, with the bank of the earlier outline
inside it. Both levels have the same ports, so the flat sessions linked, and
the compared arcs lie in the top alone. In the second, the top had been
rebuilt around the new bank on its new die (581.256 x 363.15 um).

Build
-----

``make handoff`` took 22 s on four cores from an empty folder, 20 s after
the top was rebuilt, and 2 s with nothing to redo. Two builds in a row gave
the same abstracts, constraints, pin tables and timing views, byte for
byte.

Check
-----

The pin lists of every view matched the RTL (21 ports and 383 bits for the
bank, 27 ports and 711 bits for the top), and both abstracts matched their
DIEAREA. The three flat sessions take about 2 min each (half a minute to
read the netlists, half a minute for the parasitics, the rest for timing),
and the whole check took 6 min 44 s on the first state and 4 min 50 s on
the second.

=========== ======== ======================== ========================
Corner      Figures  Largest difference (ps)  Largest difference (ps)
                     first state              second state
=========== ======== ======================== ========================
slow        2,144    0.82                     0.65
typical     2,144    0.77                     0.38
fast        2,144    0.41                     0.46
=========== ======== ======================== ========================

The first comparison read the views' clock-to-output arcs against derated
flat timing and missed by 33 to 37 ps, 5% of the arcs. The views' delay
arcs carry no on-chip variation derate, because the chip derates them as
any cell arc, while their setup and hold arcs carry it. The flat session
now times the outputs with the derate off, and the inputs with it.

One check ran while the top was being rewritten. It compared views built
from the earlier top with the new DEF and failed, as it should::

  FAIL LEF size: 1 differences: SIZE 616.896 BY 385.56, DIEAREA 581.256 by 363.15 um

Failure on bad views
--------------------

A copy of both view folders from the first state was edited in four places
and checked with ``make handoff-check HANDOFF_CHECKED=<copy>``:

- the bank abstract's SIZE set back to the earlier outline, 193.644 by 103.95;
- the top abstract's pin ``west_key[511]`` deleted;
- the setup group of ``west_valid`` deleted from the top's typical view;
- the top's slow view copied over its fast view.

Each edit failed, and the check exited 1::

  FAIL LEF size: 1 differences: SIZE 193.644 BY 103.95, DIEAREA 181.764 by 98.01 um
  FAIL LEF pins: 1 differences: west_key is input [510:0], the RTL has input [511:0]
  FAIL typical arcs: 2 differences: west_valid setup fall: no arc in the view; west_valid setup rise: no arc in the view
  FAIL fast arcs: 2144 differences: east_ctx[0] early fall: view 657.67 ps, flat 370.69 ps; ...

The slow view read at the fast corner was off by 46 to 116 ps on the setup
arcs and by 285 to 337 ps on the clock-to-output arcs.

Top abstract and pin access
---------------------------

The router's abstract of the top merged the shapes of its wires, pins
included, into obstructions: 6.8 MB of text, and every one of the 711
signal pins lay under an obstruction on its own layer. The top is now
written with every layer obstructed over the whole die, and a tclsh
post-process opens one channel a signal pin on the pin's layer, from
outside the die edge over the pin, a spacing wider than the pin on either
side and an end-of-line spacing deeper. M9 holds only the supply straps,
which are pins, and loses its obstruction.

The check gained two parts. Pin access fails a signal pin that an
obstruction of its layer overlaps, or whose channel from outside the
nearest edge it overlaps. The openings part reads the final DEF's wiring,
vias and supply grid and fails any uncovered part that does not belong to
a pin's net and touch that pin. On the layouts in the build folder now:

================================ =================== ===================
Top abstract                     Router's, merged    Opened
================================ =================== ===================
Size                             5.1 MB (6.8 MB on   0.40 MB
                                 the earlier top)
Obstruction rectangles           110,030             904
Signal pins covered              711                 0
Uncovered shapes of the DEF      0                   4,182 (pin nets)
Trial route, violations          16                  0
================================ =================== ===================

The check on the router's abstract, and on the opened one::

  FAIL LEF pin access: 711 pins without access: apb_paddr[0] is covered by a M5 obstruction; ...
  pass LEF pin access: each signal pin clear over its channel from the edge (8 M4 on the east edge,
    6 M6 on the east edge, 101 M5 on the south edge, 74 M7 on the south edge, 299 M4 on the west
    edge, 223 M6 on the west edge)
  pass LEF openings: 4182 of 2278766 routing shapes open, each joined to a pin of its own net

It failed as well on the bank's abstract as the router writes it (all 383
pins covered), and, once we added an M5 obstruction 0.1 um outside the
south edge of the opened top abstract, on the three pins behind it::

  FAIL LEF pin access: 3 pins without access: apb_paddr[0] has no clear M5 channel from the south edge; ...

The first opened abstract was routed in a trial outside the project: the
abstract placed 10 um inside a larger die, one wire a pin from a pin on
the die edge, on the pin's own layer. It left 236 spacing violations
between those wires and the channels' sides. The technology spaces an
obstruction by its drawn width (USEMINSPACING OBS OFF), and a wide shape
asks 72 nm on M4 to M7, where a channel leaves one spacing each side of
the pin (24 nm on M4 and M5, 32 nm on M6 and M7). The pin layers'
obstructions now carry DESIGNRULEWIDTH of the minimum width, and the trial routed all 711 nets with no violation. The
router's merged abstract left 16 there, spacing and end-of-line keep-out
at the pins, and the whole-layer abstract without channels 175 shorts on
M5 and M7.

The bank's abstract, as its abstract stage corrects it, passes pin access
and fails the openings check. Five of the bank's own nets have an M5 wire
and the M5 landing of a V4 cut inside its pin row, which the correction
clears::

  FAIL LEF openings: 10 open shapes away from a pin of their own net: _1482_ open on M5 at
    (118.368 0.048) (118.392 0.084); _1482_ open on M5 at (118.368 0.037) (118.392 0.083); ...

The others are ``_1492_`` at x = 78.588, ``net62`` at 126.924, ``net106``
at 132.204 and ``net138`` at 104.844 um. The top's router could run a wire
of another net through the row there. ``make handoff-check`` fails on the
bank until its abstract keeps these covered.

Not checked
-----------

- The openings part reads the DEF's wiring and grid, not the cells' own
  shapes. The banks stand 5.9 um and more from the top's edges, and the
  SRAMs 13.7 um from the bank's pin row, both far beyond any channel.
- The supply pins other than the M9 straps (the rails' and M6 and M8
  straps' ends at the die edges) stay under the obstructions, and the
  check does not look at supply pins.
- The arcs of the APB, test and reset ports are not compared with flat
  timing, and neither are the bank's.
- The committed constraints name the reference register of each port budget
  as the router chose it on the flow's extraction. Sign-off chooses on its
  own extraction and may name another register of the same clock arrival.
