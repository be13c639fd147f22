===============================
Dordogne-CIB integration notes
===============================

Dordogne-CIB (``cib``) is a hard block of the adapter chip. It sits between
the four MAC and time-stamper ports on its west side and the DMA engine on
its east side, and it is configured over AXI4-Lite from the north. It
contains four copies of the hardened lane partition ``cib_lane``, which are
placed inside it and merged into its GDS. Two revisions are delivered, the
base revision and the ECO revision with the discard rule. They have the same
ports, outline, pins and lanes.

The ports and registers are specified in the interface specification. This
note covers what you need to place, connect, time and test the block.


Clocks
======

==============  ==========  ===============================================
Clock           Period      Notes
==============  ==========  ===============================================
``clk``         0.909 ns    core clock, 1.1 GHz speed grade (release 1.2)
``lite_clk``    1.818 ns    ``clk`` divided by two, rising edges aligned
both, shift     10 ns       scan shift at 100 MHz
==============  ==========  ===============================================

Release 1.2 is timed at 0.909 ns. It also meets the 1.0 GHz grade of
releases 1.0 and 1.1 (``clk`` 1.0 ns, ``lite_clk`` 2.0 ns): the port
budgets are absolute times that do not change with the period, a longer
period only adds setup slack, and hold does not depend on the period.

Derive ``lite_clk`` from the ``clk`` source by a divider outside the block.
The paths between the two domains are synchronous and are timed in one
``clk`` period, with the two clocks taken as aligned at the pins. They run
from ``lite_clk`` to ``clk`` (the AXI4-Lite slave's request registers and
``lite_phase`` into the register block) and from ``clk`` to ``lite_clk``
(the read data and the core reset into the slave). An offset of
``lite_clk`` at its pin against ``clk`` at its pin moves their slack one for
one. An early ``lite_clk`` takes the hold
slack of the first kind and the setup slack of the second, and a late one
the setup slack of the first and the hold slack of the second. Keep the
arrival of ``lite_clk`` within this window, which comes on top of the
constraints' clock uncertainty (30 ps for setup, 8 ps for hold):

==============  =======  ===========================  ===========================
Revision        Corner   ``lite_clk`` early by at     ``lite_clk`` late by at
                         most                         most
==============  =======  ===========================  ===========================
base            SS       110.2 ps                     36.7 ps
base            FF       23.2 ps                      68.1 ps
ECO             SS       82.1 ps                      20.6 ps
ECO             FF       17.4 ps                      68.2 ps
==============  =======  ===========================  ===========================

For both revisions at both corners, that is from 17.4 ps early to 20.6 ps
late. The bounds are the worst slack of the crossing paths in functional
mode in the sign-off timing of release 1.4's layouts (commit e569846,
rebuilt from the same files), and the crossings were timed again with
``lite_clk`` moved to each end, where their worst slack is 0
(``make report-crossing-window``, run record 015). In shift mode the hold
bounds are the same and setup keeps over 9 ns, so the window above serves
there too. Outside the window a crossing path fails. Far enough early, for example,
the copy of ``lite_phase`` takes the new phase on the same edge as
``lite_phase``; no request is then taken, and every write is answered and
dropped. Both clock pins are on the north edge.

The block builds its own clock trees. Its port budgets count from the mean
clock arrival at its own registers, so your side of each port is timed from
that point too.


Resets
======

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are asynchronous and active low, and either can be applied
alone at any time. Each passes a two-stage synchronizer inside the block,
which samples it on its own clock. Hold ``rst_n`` low for at least seven
``clk`` edges and ``lite_rst_n`` for at least four ``lite_clk`` edges. A
shorter pulse can leave ``tvalid``, ``bvalid`` or ``rvalid`` high after the
pin rises.

``rst_n`` also resets both egress streams. Beats and records in flight are
lost and ``tvalid`` falls without a handshake, so the DMA engine must be reset
together with ``rst_n``. After ``rst_n`` every port is disabled, and software
must write CONTROL before traffic is taken.

``lite_rst_n`` alone ends any register transfer in progress and leaves
traffic, enables and counters as they are. The exact cycles of both resets
are in the interface specification.


Port budgets
============

These budgets are the block's locked limits. Each is the share of the cycle
that your logic and wiring outside the pin may use, counted from the mean
clock arrival at the block's registers. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 22 18

   * - Ports
     - Input, ns
     - Output, ns
     - Driver assumed
     - Load assumed
   * - ``rxP_*`` (from the MAC)
     - 0.40
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``m_axis_*`` outputs (to the DMA engine)
     -
     - 0.45
     -
     - 4 fF
   * - ``m_axis_pkt_tready``, ``m_axis_rec_tready``
     - 0.45
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``s_axil_*`` (fabric, on ``lite_clk``)
     - 1.1
     - 1.1
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - every other port
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - every port, ``shift``
     - 4.0
     - 4.0
     -
     -

The ingress and egress budgets are short because the MAC and the DMA engine
are meant to sit right beside the block. Place their registers next to the
west and east edges. If a port of yours drives harder than the buffer above,
or loads an output more than the figure above, add a buffer beside the pin.

``rst_n`` and ``lite_rst_n`` have no budget. Each is bounded to one period of
its own clock from the pin to its synchronizer, and is not timed for hold.


Scan
====

In functional mode ``scan_en`` must be 0. In shift mode both clocks run at
10 ns with their rising edges aligned and ``scan_en`` is held at 1. Change
``scan_en`` only while the clocks are stopped, because its own edges are not
timed. Every flip-flop except those of the two reset synchronizers is on a
chain, and the macro clock gates open while ``scan_en`` is 1.

The top has 29 chains. Each holds flip-flops of one clock domain only.

========================  =============================  ==========  ============
Scan port bits            Chains                         Length      Inverting
========================  =============================  ==========  ============
``[4p+3:4p]``, p = 0..3   four ``clk`` chains of lane p  540         no
``[27:16]``               twelve ``clk`` chains          795 or 796  when odd
``[28]``                  one ``lite_clk`` chain         55          yes
========================  =============================  ==========  ============

Both revisions have the same chains, since the ECO revision's new register
is a spare flip-flop that the base stitched. Use the chain list of the
release, which gives every chain's length and its flip-flops in order from
``scan_in`` to ``scan_out``. Top port bit 4p+k carries chain k of lane p, as the lane's
list gives it.

Every scan flip-flop (``SDFH``) drives the next scan input from its inverted
output ``QN``, and the chains have no other inverters. A bit therefore
inverts once at every flip-flop that it leaves. In a chain of n flip-flops,
counted from 1 at ``scan_in``, the bit loaded into flip-flop i arrives
inverted when i is even, the bit captured in flip-flop i leaves ``scan_out``
inverted when n - i is even, and a pattern shifted straight through comes out
inverted when n is odd. The scan shift simulation of the project confirmed
the length and inversion of every chain on the base revision's final
netlists.

No test patterns were generated for the block, and only the shift through
the chains was simulated.


Floorplan and pins
==================

The die is 151.20 x 409.32 um. The block routes on M1 to M7 and leaves the
layers above M7 to you.

=============================================  ======================================
Pins                                           Edge
=============================================  ======================================
``rxP_*``                                      west, beside lane P, lane 0 at the north
``m_axis_pkt_*``, ``m_axis_rec_*``             east, beside the FIFO column, in bit order
``s_axil_*``, clocks and resets                north
``scan_en``, ``scan_in``, ``scan_out``         south
=============================================  ======================================

The supply pins are the block's M7 straps across the die. Connect your grid
to them from above.


Power and IR drop
=================

Static IR drop inside the block is held to 3% of the supply per rail, 1.5%
in the lanes and 1.5% at the top. The drop in your grid above M7 is not
included.

The SRAM macros have typical-only models. Their power is the model's figure
plus an estimated 1.0 mW for each ``fakeregfile_128x64`` (44 in the lanes)
and 0.8 mW for each ``fakeregfile_64x64`` (12 at the top), and timing at the
slow and fast corners derates them by 10%. The power and IR drop figures of
the block are therefore estimates. The activity comes from the testbench's
sustained workload.

Budget the block from release 1.4's figures at the typical corner (TT,
0.7 V, 25 C; run record 014, fourth run, commit e569846):

==========================================  ==============  ==============
Case                                        Base revision   ECO revision
==========================================  ==============  ==============
sustained workload, sign-off command        132.95 mW       132.98 mW
sustained workload, own power report        133.51 mW       133.54 mW
clocks running, every port enabled, idle    73.10 mW        73.11 mW
clocks running, every port disabled         73.10 mW        73.11 mW
leakage                                     7.36 mW         7.36 mW
==========================================  ==============  ==============

Each power figure holds the macros' stated 53.6 mW on top of their
Liberty; the leakage row is the cells' and the macros' Liberty leakage. A
disabled port draws no less than an idle one: the macros, the free-running
registers and the clock tree draw the rest.


Hand-off views
==============

``make handoff`` writes the views of the base revision to
``build/handoff/base`` and those of the ECO revision to
``build/handoff/eco`` (``make handoff-base`` and ``make handoff-eco`` write
one). Each folder holds the files below. The lanes are frozen before the
ECO, so both ``cib_lane`` folders hold the same lane.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``cib/cib.gds``
     - top layout, with the four lanes merged in
   * - ``cib/cib.lef``
     - abstract of the top, pins and blockages up to M7
   * - ``cib/cib_slow.lib``, ``cib_typical.lib``, ``cib_fast.lib``
     - timing models of the top at SS 0.63 V 100 C, TT 0.70 V 25 C and
       FF 0.77 V 0 C
   * - ``cib/cib.v``
     - scan-inserted netlist of the top, with ``cib_lane`` as a module that
       it does not define
   * - ``cib/cib.spef``
     - parasitics of the top's own nets
   * - ``cib/cib_func.sdc``, ``cib_shift.sdc``
     - constraints of the top in each mode, with the clock arrivals of the
       slow corner
   * - ``cib/cib_func_typical.sdc``, ``cib_func_fast.sdc`` and the same
       for ``shift``
     - the same constraints with the arrivals of the typical and fast
       corners
   * - ``sdc_check.txt``
     - worst setup and hold slack of each level, mode and corner with each
       file and with the project's constraints
   * - ``cib/cib_scan_chains.txt``
     - the top's 13 chains in order
   * - ``cib_lane/cib_lane.*``
     - the same views of the lane, and its four chains in order
   * - ``lockstep_result.txt``
     - lockstep comparison of the read engine against its first complete
       version, each run with its result
   * - ``integration.rst``
     - this note

To simulate or time the whole block from the netlists, read ``cib.v`` with
``cib_lane.v``, and read ``cib_lane.spef`` once for each lane instance
(``u_lane0`` to ``u_lane3``) beside ``cib.spef``. The project's flat timing
reads them this way in both modes at the slow and fast corners.

Each SDC file holds plain numbers and reads in any timer that takes SDC.
The port budgets of the specification count from the mean clock arrival at
the registers, so each file gives every port delay with that arrival of its
own corner already added, which is why there is one file for each corner.
Time each corner with its own file. ``make handoff`` times every level,
mode and corner of the hand-off netlist and SPEF once with these files and
once with the project's constraints, each in a fresh session of the layout
tool, and fails where a worst setup or hold slack differs by more than
0.1 ps. Other timers can read an output's reference arrival differently
(late against early, with or without the common clock path), and read
outputs up to 51 ps tighter with these files than the project's
constraints do.

How the views are built
-----------------------

Every view is built from a clean checkout of the commit named in the README's
release line. The layout flow builds the lane and the base top from the RTL,
and the ECO top is a scripted metal-only edit of the base top's routed
database, on the spare cells that the base holds. The
GDS, netlist and SPEF of each level are those of its final routed database.
The LEF and the Liberty models are written from the same database by the
timer, each corner in a session of its own so that every model keeps its own
corner's delays. The SPEF comes from one set of RC rules, which serves the
slow and the fast corner alike.

The README states the sign-off status of each revision.


Estimates and unchecked items
=============================

Two kinds of figure rest on estimates. The timing of paths through the SRAM
macros is estimated, because their models are typical only and are derated
by 10% at the slow and fast corners. Power and static IR drop add the
estimated macro power given above.

These were not checked:

* LVS at the device level. ASAP7 has no LVS deck here, so the sign-off traced
  the metal and vias of the GDS to the cells' pins and extracted no device.
  The SRAM macros have no layout and were taken as their LEF pins.
* Signal integrity. Crosstalk was neither analysed nor repaired.
* Test patterns, as noted under `Scan`_.
