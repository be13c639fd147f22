========================================
Top clock slew, overflow and equivalence
========================================

The top's first whole sign-off, on the layout of commit f3304b8, failed four
checks. Two came from the clock tree of the order queue, one from the macro
clock gates, and one from listings that the top had not yet made.

Clock slew and overflow
=======================

The clocks check failed on 96 register clock pins of ``u_order_queue`` at up
to 112 ps of slew at the typical corner, against 60 ps. The order queue's
inclusive region kept every cell outside its group out of its box, so the
tree builder put 301 of the queue's leaf buffers in the FIFO channel, and
1,469 of the queue's own gates, which synthesis names by number, landed there
too. Every failing leaf net ran from the channel round the west FIFO column
to registers west of it, and about 1,000 nets crossed the column, where only
M6 is free. That was also the global-route overflow (1,097 of the 1,552 were
on M6).

The region now holds the queue's gates as well as its registers (a gate
joins when all its inputs or all its loads are queue cells) and is released
before the tree is built, and no leaf cluster is wider than 8 um, narrower
than a FIFO column.

==========================================  ==================  ==============
Figure                                      Before              After
==========================================  ==================  ==============
register clock slew at TT, worst            112.0 ps, 96 over   25.1 ps, none
global-route overflow                       1,552               6
setup at SS                                 +17.8 ps            +66.5 ps
hold at SS, TT, FF                          +33.7, +21.9,       +35.3, +21.6,
                                            +12.5 ps            +9.9 ps
clock skew, port skew                       75.1, 49.7 ps       40.8, 15.5 ps
leaf buffers                                1,217               1,868
==========================================  ==================  ==============

Macro clock gates
=================

Equivalence with the synthesized netlist and with the RTL failed on 20 of
the egress FIFO's macro clock gates, and the final netlist failed its gate
simulation in nine of twelve runs with corrupted beats. The post-tree script
had hung each macro clock gate on the nearest branch above the leaves, and
for those 20 that branch was the output of an inferred register clock gate
(``clockgate$_166`` and others), so each macro clock was gated twice by an
unrelated enable. A branch now qualifies only when it is reached from the
clock port through buffers and inverters alone.

Listings
========

The structure check found 32 constant outputs (the record stream's bits 127
to 100, which carry no field, and the OKAY responses) and 32 unread inputs
(address bits 1 and 0, the write data bits and strobes that hold no register
bit). Each is listed with its reason in the top's configuration.

Not reached
===========

The run was stopped before its DRC check, after the fixes above were made,
so the top's DRC was first judged in the next whole run.
