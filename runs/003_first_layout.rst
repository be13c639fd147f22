=====================
First layout to GDS
=====================

Both levels were taken from placement through scan stitching, clock tree,
routing, fill and GDS at commit f3304b8. Figures are the flow's own reports
on extracted wires, at the slow (SS) and fast (FF) corners.

=============  ================  ================  ===========  ====  ========
Level          Setup SS / FF     Hold SS / FF      GR overflow  DRC   Cells
=============  ================  ================  ===========  ====  ========
``cib_lane``   +151.6 / +269.4   +24.3 / +9.0      12           0     11,152
``cib``        +15.0 / +304.5    +34.2 / +12.9     1,552        0     48,275
=============  ================  ================  ===========  ====  ========

The lane then passed the whole sign-off (see ``signoff/cib_lane.txt``):
setup +155.8 ps, hold +9.5 ps, clock skew 17.5 ps, port skew 10.6 ps and
clock slew 32.5 ps.

Decisions
=========

Macro clocks. The tree builder put the macro clock gates on a tree of their
own. They are now taken off before the tree is built and hung back on the
register tree after it, and upsized from ICGx1 to ICGx4 because the 25 fF
macro clock pin gave a 386 ps edge. The lane's worst hold before repair went
from -168 to -39 ps, and the macro clocks moved from 423 ps to about 240 ps
against registers at about 180 ps.

Hold buffers. A 20 ps hold margin gave 1,933 hold buffers in the lane by
overshooting; 10 ps with the HB delay cells freed gave 556.

Lane macro pins. The first routed lane had 1,036 router violations at the
macro pins. Each column's pins now sit midway between two M5 tracks, and
back-to-back columns are abutted, since a gap under the spacing rule between
their obstructions is itself a violation. Router DRC went to 0.

Top buffering. The router's crosstalk repair put 32,396 buffers on 28,386
nets over the lanes, and global routing overflowed. It is turned off, since
no limit asks for it, and the top now gets 570 repair buffers. Soft
placement blockages keep cells out of the 5.4 um gaps between lanes, where
the routing hotspot reached 142 to 173%.

Repair on routed wires. A repair pass after detailed routing, on extracted
wires with margins of 10 ps for setup and 8 ps for hold, took the top's slow
setup from +2.4 to +31.6 ps and fast hold from -1.5 to +10.7 ps.

scan_en. The enable is held by case analysis in the constraints, so the
flow's port buffering skips it. It now has its own tree (BUFx4 leaves of at
most 24 loads over 8 um tiles, BUFx12 and BUFx16f above), which cleared 1,069
scan-enable pins at 365 ps of slew at the top.

Open after this run
===================

- The top fails the sign-off clock check: 96 register clock pins of the
  order queue reach up to 112 ps of slew at the typical corner (limit 60).
  Each is on a leaf net whose registers sit on both sides of the west egress
  FIFO column, so the wire detours round the macro.
- The top's global route ends with overflow 1,552, about 1% of the die,
  around the west FIFO column. Detailed routing still finishes clean.
- lite_clk's tree overshoots the clk leaves by one buffer step (477.5 ps
  against 473.2 ps at SS).
