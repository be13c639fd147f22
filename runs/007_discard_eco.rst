=======================================
Discard ECO on the routed top
=======================================

The ECO revision is made by ``eco/discard.tcl`` on the routed base top of
the same commit, not by a new synthesis (``eco/README.rst``). This record
covers the runs that decided how the edit is placed, routed and timed. All
slacks are at SS in functional mode, from the layout tool's extraction of
the edited database.

Routing
-------

The first edits routed the changed nets with the plain detailed router after
destroying their old wires. Every try left violations in the decision logic,
where the base's global route already had its few overflowing edges:

================================================================  =====================
Try                                                               Violations left
================================================================  =====================
changed nets, old wires destroyed                                 77, then 74
the same, with the spare area's gates spread                      262
violations' nets ripped up and routed again, five rounds          262 to 100,657
incremental global route taken out                                71
every signal net routed again in detail                           157,998
the layout tool following the edits (``tools/eco_route.tcl``)     0
================================================================  =====================

The layout tool's own ECO routing keeps what it can of the old wires and
routes only what changed; it closed with no violation in under a minute.

Placement and logic
-------------------

The first netlist edit put the flag tests and port decode in the spare area
with the decision gates. The lane 3 record registers and the queue's output
stage then drove wires of 45 to 60 um, and the loop missed:

.. code-block:: text

   u_read_engine.g_lane[3].u_prefetch.first[112]$_DFFE_PP_/QN  13.2 fF  210.9 ps slew  173.8 ps
   eco_first_flagged_3/Y (NAND2x1) ... eco_discard/Y (OR2x4) ... eco_hold/Y (OR2x4)
   Loop worst setup slack -118.4 ps, level -155.0 ps

=================================================================  ==========  ==========
ECO edit                                                           Loop (ps)   Level (ps)
=================================================================  ==========  ==========
tests and decode in the spare area, NAND, AO22, NOR, OR chain      -118.4      -155.0
AO21 and AND4 tests, spare area 25 um further south                -19.0       -113.7
decode beside the queue's output stage, flag tests beside their    +44.4       -38.1
registers, NAND and AOI22 gates in the spare area
the same, with repair on the routed wires                          +18.7       +11.4
the same, with the scan chains fed past removed buffers            +22.9       +11.0
=================================================================  ==========  ==========

With the spare area further south the queue's output stage, loaded by long
branches, slowed the order queue's own read-row paths to -113 ps, so the
spare area went back just south of the queue region, and every register
that the edit reads now sees only a short new load: its decode or flag test
stands beside it, in the place of fill cells. The repair on the routed wires
sized 22 cells, moved 3 and added 12 buffers.

The first scan-shift run of the ECO top found one chain open: the
scan input after ``discard_set`` was fed through a repair buffer that also
drove logic, so the chain ran through the new NAND. The edit now feeds the
scan input of each flop that follows a changed one, by the chain list,
straight from the right net, and removes the buffers left without load.
Scan shift then passed on all 29 chains.

Not judged here: the ECO revision's sign-off, which is in run record 008.
