=================================
First synthesis and ORDER_DEPTH
=================================

The first synthesis of the full RTL at 1.0 GHz (slow corner, LVT and RVT,
registers kept by name) gave the counts below, with ``ORDER_DEPTH`` at 512.
The top was synthesized with the lane as a black box, so its count is its own
logic only.

=============  ========  ===========  ===========  ==============
Level          Cells     Flip-flops   Clock gates  Macros
=============  ========  ===========  ===========  ==============
``cib_lane``   8,645     2,160        55           11
``cib``        34,215    9,582        860          12 and 4 lanes
All levels     68,795    18,222
=============  ========  ===========  ===========  ==============

The lane came out at 8,645 cells against the 22,000 planned, and the top at
34,215 against 16,000 (the review had already put the top's registers at
21,000 to 25,000 cells). The difference is in the estimates, not in the
function: the lane's wide paths are in its eleven macros, and the top holds
four record prefetch FIFOs of eight entries, the 512-entry queue and the
crossbar in flip-flops.

``ORDER_DEPTH`` moves the top's count most. A trial at 256 entries takes about
3,000 cells off the queue, which moves the total further from the 104,000
cells of the requirements. It stays at 512, the largest accepted value. As
placed, with taps, the four lanes and the top hold 104,919 cells (see the
first placement record).

Two RTL changes came out of the first synthesis runs of the units, before
their first commit:

- The order queue counted its entries with a late retire count that fed a
  10-bit ripple (195 ps short). Each retire now has its own precomputed
  candidate.
- The packet stream left the output stage through a mux after the register
  (74 ps over the 450 ps output budget). The pins are now driven by the
  stage's head register.

The lane's macro write enables and their clock gates now come straight from
registers, after a decode in front of them was 82 ps short before repair.
