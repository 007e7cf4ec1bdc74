Spare-cell check
================

``make spare-check`` runs scripts/check_spares.py on each level's final DEF
against the ``spare_*`` lines of the level's settings. It reads the cell LEFs
for sizes and pin directions, and the SRAM LEF (bank) or the bank's abstract
(top) for the macro footprints. Both levels are checked on every call, and
the target fails if either does. It is part of ``make project-checks``.

The check prints one table per level:

==========================  ==================================================
Row                         Passes when
==========================  ==================================================
groups                      the group numbers are exactly 00 to
                            ``spare_groups`` - 1
group contents              every group holds exactly the ``spare_mix``
                            masters and one ``spare_tie``, named
                            ``spare_g<NN>_<kind>_<k>``, and placed
placed on row sites         every spare sits on a site of a ROW
share of placed cells       spare gates over the other placed cells lie
                            between 1.0% and 2.5%
largest distance            no row point is farther than ``spare_reach``
                            from a spare gate
inputs tied                 every gate input is on its group's tie net,
                            driven by that group's tie cell alone
outputs unloaded            no gate output shares a net with another pin
tie nets                    the tie nets reach spare pins only
==========================  ==================================================

The share leaves TAPCELL*, FILLER* and DECAP* masters, the macros and the
spares out of the denominator. The distance goes to the rectangles of the 12
gates of each group (the tie cell is left out). The rows lose the footprints
of the macros and of the hard placement blockages. Rows under a soft or
partial blockage still hold cells after legalization (about 1,300 logic
cells in the top's two channel blockages), so they count like any other row.
The first version printed their distance apart as an info row that could not
fail (32.2 um on t25); bede13a made them count.

The distance is exact along the bottom, centre and top line of every row.
Along one line, the squared distance to a rectangle is a parabola beyond each
edge and a constant between them. The lower envelope of these over all gates
is built per line, and its maximum is found between breakpoints. The result
is therefore within a quarter row height (0.07 um) of the largest distance
over the row area. We compared it against a brute-force search, with points
0.054 um apart on 150 random rows of two bank layouts, and the two agreed to
the nanometre (21.130 um and 91.396 um).

Any unparsed line in ROW, COMPONENTS, NETS or BLOCKAGES fails the check, as
does a missing file, section, setting, LEF master or a declared count that
does not match.

Test layouts
------------

The check was developed before the spare-enabled layouts existed. A scratch
script (kept out of the repository, in the helper's cache folder) adds
groups to copies of the release-1.0 final DEFs. It spreads the groups by
farthest-point sampling of the free rows, places each group's 13 cells
side by side on adjacent rows, and adds one tie net per group. Fillers under
the new cells were left in place, since the check does not look at overlaps.
Each bad case changes one thing against the good copy::

  python3 make_spares.py --def acl_bank.def --out bank_CASE.def --groups 13 --case CASE \
    --lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef
  python3 scripts/check_spares.py --def bank_CASE.def --settings bank_settings.tcl \
    --lef asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef fakeram_256x128.lef

The settings copy holds the bank's ``spare_*`` lines (13 groups, 25.0 um).
The top copy has 60 groups at 40.0 um, because our sampler needs more groups
than the flow's sites do to stay within reach there.

Results
-------

The good copies pass at both levels::

  share of placed cells  1.47% (156 gates of 10611 cells)        1.0% to 2.5%  pass
  largest distance       21.35 um at (118.530, 97.740) in ROW_360_6, nearest spare_g07_dff_0  25.0 um  pass
  SPARES PASS

Every bad case fails with one message that names the fault:

==============================  ===========================================================================
Case                            Failing line
==============================  ===========================================================================
cell missing                    ``group 03: spare_g03_nand2_1 (NAND2x1_ASAP7_75t_R) missing``
wrong master                    ``group 05: spare_g05_nor2_0 is NAND2x1_ASAP7_75t_R, the mix wants
                                NOR2x1_ASAP7_75t_R``
input untied                    ``spare_g02_aoi21_0 B is on no net (untied)``
input on another group's tie    ``spare_g08_inv_1 A is on spare_g09_tie from spare_g09_tielo_0, not its
                                group's spare_g08_tie from spare_g08_tielo_0``
output loaded                   ``spare_g04_inv_0 Y shares _0001_ with 3 pins (_2961_ A,
                                ret_chk\[0\]$_DFF_P_ QN, req_key_e2\[33\]$_DFF_P_ SI)``
tie net feeds logic             ``tie net spare_g06_tie of spare_g06_tielo_0 feeds 1 pin of no spare
                                (_2961_ A)``
group 07 moved onto group 00    ``row point (111.213, 97.740) in ROW_360_6 is 47.31 um from the nearest
                                spare gate (spare_g03_dff_0), over 25.0 um``
top: group 07 moved             ``row point (188.784, 31.725) in ROW_117_2 is 49.17 um from the nearest
                                spare gate (spare_g53_dff_0), over 40.0 um``
spare_groups 14                 ``group 13 has no cells``
spare_reach removed             ``cannot run: bank_noreach.tcl: no setting spare_reach``
unknown component option        ``cannot run: line 36389: unparsed line in COMPONENTS: - spare_g01_buf_0
                                ... + PROPERTY foo 1 ;``
DEF missing                     ``cannot run: missing input: bank_none.def``
==============================  ===========================================================================

Each of these exits with status 1 and ends with ``SPARES FAIL``.

The bank takes about 2 s and the top about 12 s to 18 s on one core (the top's
DEF is 76 MB with 1.4 million lines).

First spare-enabled bank
------------------------

The first bank layout with spares fails two checks. The mix, the share
(1.43%, 156 gates of 10,933 cells) and the outputs pass::

  largest distance  93.14 um at (154.008, 97.740) in ROW_360_8, nearest spare_g01_ao22_0  25.0 um  FAIL
  inputs tied       364 of 377 gate inputs                                                        FAIL
    spare_g00_dff_0 CLK is on no net (untied)

Three groups sit in the west column and the other ten in the strip, so the
tops of the other three columns are far from every group. Also, the flop's
CLK pin is not tied in any group. Its LEF pin is of use CLOCK, and the
insertion connects signal pins only.

Not checked
-----------

- Overlaps between spares and other cells, and legality beyond the row site
  grid (the router and the sign-off see those).
- dont_touch on the spares, since it is not written in the DEF.
- Scan chains as such. A spare on a chain fails as a loaded output or as an
  input off its tie net, but the message does not name the chain.
- The group's extent is printed (largest group box) but has no limit.
