===============================
Dordogne-CIB integration notes
===============================

Dordogne-CIB (``cib``) is a hard block of the adapter chip. It sits between
the four MAC and time-stamper ports on its west side and the DMA engine on
its east side, and it is configured over AXI4-Lite from the north. It
contains four copies of the hardened lane partition ``cib_lane``, which you
do not need to handle separately. Two revisions are delivered, the base
revision and the ECO revision with the discard rule. They have the same
ports, outline and pins.

The ports and registers are specified in the interface specification. This
note covers what you need to place, connect and time the block.


Clocks
======

==============  ==========  ===============================================
Clock           Period      Notes
==============  ==========  ===============================================
``clk``         1.0 ns      core clock
``lite_clk``    2.0 ns      ``clk`` divided by two, rising edges aligned
both, shift     10 ns       scan shift at 100 MHz
==============  ==========  ===============================================

Derive ``lite_clk`` from the ``clk`` source by a divider outside the block.
The paths between the two domains are synchronous and are timed in one
``clk`` period, with the two clocks taken as aligned at the pins. Any skew
between them at the pins comes out of the slack of those paths, so balance
their delivery to the block. Both clock pins are on the north edge.

The block builds its own clock trees. Its port budgets count from the mean
clock arrival at its own registers, so your side of each port is timed from
that point too.


Resets
======

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are asynchronous and active low, and either can be applied
alone at any time. Each passes a two-stage synchronizer inside the block,
which samples it on its own clock. Hold each reset low across at least one
rising edge of its clock, because a shorter pulse may not be seen. Any pulse
that is seen gives an internal reset of at least four cycles.

``rst_n`` also resets both egress streams. Beats and records in flight are
lost and ``tvalid`` falls without a handshake, so the DMA engine must be reset
together with ``rst_n``. After ``rst_n`` every port is disabled, and software
must write CONTROL before traffic is taken.

``lite_rst_n`` alone ends any register transfer in progress and leaves
traffic, enables and counters as they are. The exact cycles of both resets
are in the interface specification.


Scan
====

In functional mode ``scan_en`` must be 0. In shift mode both clocks run at
10 ns and ``scan_en`` is held at 1. Every flip-flop is a scan flip-flop, and
the macro clock gates open while ``scan_en`` is 1.

========================  ==========================================
Scan port bits            Chains
========================  ==========================================
``[8p+7:8p]``, p = 0..3   eight ``clk`` chains of lane p
``[39:32]``               eight ``clk`` chains of the top
``[40]``                  one ``lite_clk`` chain
========================  ==========================================

Each chain holds flip-flops of one clock domain only, and no chain is longer
than about 1,000 flip-flops. The exact chain lengths are set from the first
synthesis and come with the netlist. The reset synchronizers are not on any
chain. The scan pins are on the south edge.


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


Floorplan and pins
==================

The die is planned at 200.00 x 475.74 um, set from the first synthesis. The
block routes on M1 to M7 and leaves the layers above M7 to you.

=============================================  ======================================
Pins                                           Edge
=============================================  ======================================
``rxP_*``                                      west, beside lane P, lane 0 at the north
``m_axis_pkt_*``, ``m_axis_rec_*``             east, centered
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


Hand-off views
==============

Both revisions are delivered with the views below. The lanes are frozen
before the ECO, so their views are the same in both revisions. The Makefile
builds every view from a clean checkout.

=============================  ===============================  ===============================
View                           Lane (``cib_lane``)               Top (``cib``)
=============================  ===============================  ===============================
GDS                            yes                              yes, with the lanes merged
LEF abstract                   yes                              yes
Liberty timing model           slow, typical and fast corners   slow, typical and fast corners
scan-inserted netlist          yes                              yes
SPEF                           yes                              yes
SDC                            ``func`` and ``shift``           ``func`` and ``shift``
=============================  ===============================  ===============================

The lockstep comparison of the read engine, over the mixed workload with
random ``tready``, is delivered with the views. The README states the
sign-off status of each revision.
