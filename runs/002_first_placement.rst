===============
First placement
===============

Both levels were taken through floorplan, scan flop swap and placement at
1.0 GHz from commit ea5ee5f. Timing is at the slow corner with placement
parasitics, before any timing repair.

=============  ==========================  ============  ==========  ===========  ========
Level          Outline (um)                Cells placed  Taps        Utilization  WNS (ps)
=============  ==========================  ============  ==========  ===========  ========
``cib_lane``   92.88 x 92.88 (core 90.72)  10,493        2,663       56.8%        +88.6
``cib``        178.20 x 398.52             42,167        10,128      27.1%        +44.1
=============  ==========================  ============  ==========  ===========  ========

The lane's core was fixed at 90.72 um, the nearest row and site step under 53%
for the synthesized cells and macros (52.4%). Scan flops, taps and buffers
bring it to 56.8% placed. The top's height follows from four lanes and five
gaps of 5.4 um.

The worst lane paths run from the decoder's beat register into the framer's
length counter (+88.6 ps). At the top, the 32-bit event counters of the
register block (+44.1 ps) and the order queue's refill into its output stage
(+50.5 ps) have the least slack.

Before the top RTL was committed, the order queue's rows spread over about
160 um of the top region and its refill path missed by 114 ps (TNS
-2,205 ps). An inclusive region at mid-height for ``u_order_queue``, beside
the read engine where the plan puts it, brought it to -31 ps, and the RTL
changes of the first synthesis record brought it to +50.5 ps.

Not run at this stage: clock tree, hold, routing, IR drop. A scratch global
route, outside the flow, averaged 23% usage in the lane with one overflowed
edge, and 16% at the top with 24 edges slightly over near the south end of
lane 2.
