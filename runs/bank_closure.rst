Bank closure
============

The bank now goes from the scan netlist to a routed, filled and streamed layout with its hand-off
views, and through sign-off. This record follows the runs after b05 (see the logic columns
record), which left the global route 3,486 tracks over.

Fences lost at the scan swap (b06)
----------------------------------

The congestion map of b05 put 2,950 of the 3,486 tracks on vertical edges at the column feet
(y 14 to 20 um), not in the strip. Tracing one return bit back showed the pair's E4 registers in
the strip, below their columns::

  g_pair\[1\].u_pair/data_a_e4\[119\]$_DFF_P_ SDFHx1_ASAP7_75t_R (67.8,9.2)

The scan swap rebuilds every flop as a new instance, and a new instance belongs to no group:
1,020 pair flops had left their fences, so each of the 240 decoded bits of a pair went down to
the strip and came back up to the pair's AND. The swap now puts each twin into its flop's group,
and repair buffers that stand inside a fence join it. The floorplan check holds every pair cell
to its column, and failed on a copy of the placement with one flop moved into the strip.
Overflow fell to 1,077 tracks.

North sliver and M5 reserve (b07 to b09)
----------------------------------------

Of the 1,077 tracks, 518 lay on the 0.37 um between the SRAMs' top edge and the die edge: the
router sent the top write-data bits (wd_in 108 to 127, whose pins stand 8 um below the top) over
the SRAMs from column to column. That sliver is now closed to M2 and M4, and the bits go down to
the strip (202 tracks left). Timing-driven placement with routability spreading was tried and
made it worse (1,435), since it spread the decoders up into the wires that run up the columns.
The rest was vertical, in the decoder rows of the columns, where the read data, the write data
and the pair bus all cross. M5 carries no pin in the bank, only wires up the columns and the
straps, so its global-routing reserve went from 0.25 to 0.10: 6 tracks left.

The strip itself stays within its tracks, with 300 horizontal wires across a cut under the outer
columns and 520 in the middle, where the four pair buses meet the AND (about 630 tracks after the
reserve). The chain of the AND between neighbouring columns was not needed to route; it would
bring the middle to about 300 and is a change of the RTL.

The setup misses of b07 and b09 (up to -164 ps) were one register, raw_e3, which drives the
correct input of all eight decoders through a poor buffer tree before timing repair. Repair after
the clock tree cures it.

Clock tree and the SRAM clock (b10, b11)
----------------------------------------

The tree is built on the registers alone, with M5 clock wires, buffers from BUFx4 to BUFx16f, a
50 ps slew aim and a 25 ps skew limit: 122 buffers, depth 4, 181 to 201 ps. The SRAM clock pins
stand at the far end of each column, 84 um above the strip. Hung on the nearest leaf, they came
120 ps after the registers, and hold repair needed 2,214 buffers at the SRAM inputs. Each pair's
two pins now get a buffer beside them and a second at the column foot, tapped from the tree net
that brings them nearest the registers' mean; the only such net is the root's. They arrive within
2 to 10 ps of the mean, and hold repair added 629 buffers.

Routing (b12 to b14)
--------------------

After the tree and its repairs the global route showed 225 tracks over in the decoder rows. The
detailed router still closed the columns without a violation, so the M3 reserve went from 0.25 to
0.10; what remained (53 violations) stood at the south edge::

  violation type: Short  srcs: net:ret_vec[102] net:VSS  on Layer M5

The pins had been placed before the straps, some on top of them. They are now placed after the
grid, clear of the M5 straps by 0.25 um, and the route closes with no violation in 72 s.

The first sign-off (b13) then failed on 38 slew pins behind one repair buffer that had been
pulled into the wrong column, since it joined a group by its name, and on four ports with no
buffer. Cells now join the fence that they stand in, and every port gets a buffer.

The last run (b14) went through sign-off with its figures recorded. Slack is sign-off's, on its
own extraction, in the functional mode:

=============================== ============ ============
Figure                          b05          b14
=============================== ============ ============
Global route overflow (tracks)  3,486        15
Router violations               not routed   0
Setup slack, SS (ps)            -218.8 (GR)  +105.1
Hold slack, FF (ps)             not built    +12.7
Clock skew, latency (ps)        not built    14.7, 195
Cells placed, area (um2)        8,572, 1,367 10,834, 1,579
=============================== ============ ============

Sign-off excerpt::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/V1.S.3: 36 of 'Min. corner-to-corner spacing between two V1 instances'
          at (20.10, 47.27) in acl_bank, (20.29, 50.24) in acl_bank, (26.15, 54.29) ...
  ERROR bench        0 of 1 items passed
          error run: make exited with 2: Vbench___024root__0.cpp:1451:79: error:
          '__Vfork_2__sync' was not declared in this scope
  SIGNOFF FAIL acl_bank (not signed off): 20 passed; failed: bench, coverage, mutants,
  gatesim, power, ir, drc

Left open
---------

* The global route still reports 15 tracks over after the repairs at global route, in the decoder
  rows of columns 1 and 2; the detailed router closes them.
* The KLayout deck finds 36 markers of V1.S.3 (corner-to-corner spacing of V1 cuts) in 44 of
  the die's 220 windows, in the same decoder rows, a rule that the router does not know.
* The testbench does not compile in the sign-off's simulator, so bench, coverage, mutants, gate
  simulation, power and IR drop did not run. Power and IR drop are not measured.
* The bank is at 17.5% of its rows against the specification's 53%: the outline is set by the
  SRAM row and the routing room of columns and strip, not by cell area.
