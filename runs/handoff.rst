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

Not checked
-----------

- The top's abstract is the router's own, and every one of its 711 signal
  pins lies under an obstruction of its own layer, so a chip router may not
  reach them. The bank's abstract, as its abstract stage corrects it, has
  none of its 383 pins covered. Nothing in the check looks at pin access.
- The arcs of the APB, test and reset ports are not compared with flat
  timing, and neither are the bank's.
- The committed constraints name the reference register of each port budget
  as the router chose it on the flow's extraction. Sign-off chooses on its
  own extraction and may name another register of the same clock arrival.
