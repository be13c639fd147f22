======================================
Decision loop margin and discard paths
======================================

The specification asks the decision loop to keep 100 ps of setup slack at
SS, so that the discard ECO fits on the frozen layout. No run had measured
it. ``flow/scripts/report_loop.tcl`` now reports the loop's registers as one
group on the routed top (the queue's output stage, the prefetched head
records, the read pointer, beat count, free pointers, credits, and the
discard and hold registers), with the worst paths of the level.

On the signed-off layout of c7a4fcb the loop read +114.2 ps with the
sign-off parasitics, and the level +66.1 ps (a register read-data path). The
discard and hold nets were then driven by tie cells, which static timing
takes as constants. ``flow/scripts/report_tie_launch.tcl`` replaced both
tie cells by flops on a scratch copy of the routed top, clocked from a loop
register's leaf, and timed the same parasitics:

.. code-block:: text

   Launch _14646_ from u_read_engine.u_discard_tie.u_tie_launch, 2 loads
   From u_read_engine.u_discard_tie.u_tie_launch: worst setup slack -260.4 ps, endpoints reached 1383
   From u_read_engine.u_hold_tie.u_tie_launch: worst setup slack -82.7 ps, endpoints reached 1224
   worst slack max -532.6

About 1,400 endpoints lay behind logic that no tool had timed or sized, and
paths from other registers through the same gates had been hidden by the
constants too.

Fixes
-----

The read engine now loads two registers from the tie cells (commit
9b345e1), so the paths behind ``discard`` and ``hold`` are timed in
synthesis, layout and sign-off; the registers hold 0 and the base still
delivers every packet. The first layout of that RTL read a loop slack of
62.8 ps. Its worst path ran from a prefetched record's end pointer through a
ripple of seven ``FAx1`` (the packet's word count, end minus start) into
``more``, launched from a gated branch of the tree 88 ps later than its
capture register.

The flow, not sign-off, then sets ``LOOP_RESERVE``: the loop registers get
100 ps more setup uncertainty, and the paths from the discard and hold
registers are closed 250 ps early, the delay that the ECO's port decode and
flag tests put in their place. A placement blockage of 8.0 x 5.4 um just
south of the queue region keeps a spare area for the ECO's gates.

Figures at SS from the layout tool's extraction (the last row's sign-off
slack is in ``signoff/cib.txt``):

=====================================================  ==========  ==========  ============
Top layout                                             Loop        Level       Discard,
                                                       (ps)        (ps)        hold (ps)
=====================================================  ==========  ==========  ============
c7a4fcb, tie cells (sign-off parasitics)               +114.2      +66.1       untimed
c7a4fcb, tie cells replaced by flops (scratch copy)    --          -532.6      -260.4, -82.7
9b345e1, registers, no reserve                         +62.8       +10.6       --
loop reserve 100 ps                                    +170.3      +11.0       --
reserve 100 ps, spare area, discard paths 250 ps       +186.6      +10.3       +300.1, +306.7
discard paths 350 ps (not kept)                        --          -45.5       --
=====================================================  ==========  ==========  ============

With the discard paths closed 350 ps early the flow's repair stalled at
-111 ps against the tightened paths and left the plain constraints at
-45.5 ps, so 250 ps stands. A first spare area 25 um further south, nearer
the lanes' head records, left the ECO's head port decode 45 um from the
queue's output stage; the ECO then missed by 113 ps, and the area went back
beside the queue region (run record 007).
