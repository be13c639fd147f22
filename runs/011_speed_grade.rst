=====================================================
Release 1.2: the 1.1 GHz speed grade, causes and fixes
=====================================================

Release 1.2 runs ``clk`` at 0.909 ns (1.1 GHz) and ``lite_clk`` at
1.818 ns, with every other target of release 1.1. This record first times
release 1.1's own layouts (commit 7d696e7) at the new period, sorts the
late endpoints into classes of path and gives each class's cell and wire
delay, and then records the fixes and the runs that judged them.

Release 1.1 at 0.909 ns
-----------------------

``flow/scripts/report_classes.tcl`` read release 1.1's databases from its
sign-off build, with the constraints of this release (period 0.909 ns from
``constraints/period.tcl``, mode ``func``, SS corner, LOOP_RESERVE unset,
so the loop registers are timed at the plain 30 ps), and sorted every setup
endpoint with under 100 ps of slack by the names at its path's two ends.
"Cell" is the delay of the cells on the endpoint's worst path (clock to
output and gates, including the part that a cell's load adds); "wire" is
the delay on the wires between them. Stages count the cells on the class's
worst path by threshold voltage.

Routed top (``6_final.odb``, extracted wires): worst setup -66.0 ps, TNS
-2,047.7 ps, 1,026 endpoints under 100 ps.

==============================  ====  ======  =========  ========  ========  ======  ==========================
Class                           < 0   < 100   worst ps   cell ps   wire ps   cell %  worst path's stages
==============================  ====  ======  =========  ========  ========  ======  ==========================
register block and lite_clk       60     201      -66.0     766.1       4.7    99.4  3 LVT, 11 RVT
order queue                        8     432      -60.1     733.5      19.2    97.5  16 LVT, 3 RVT
crossbar, output stages, FIFO      2     193      -50.0     608.3      33.9    94.7  4 LVT, 3 RVT
core ports (``rx``, ``m_axis``)   18      82      -14.1     156.8      18.0    89.7  4 LVT, 1 RVT
into or out of the loop            4       9       -5.5     720.7      36.7    95.2  19 LVT
lane ports                         0      70      +17.5     643.8      68.1    90.4  6 LVT and the lane
decision loop                      0       7      +17.5     715.6      29.0    96.1  18 LVT
other                              0      32      +52.9     559.5      45.4    92.5  11 LVT, 2 RVT
==============================  ====  ======  =========  ========  ========  ======  ==========================

Cell and wire delay are means over each class's endpoints. The same
database at global route (``5_1_grt.odb``, placement estimates, before the
routed repair) gave -91.5 ps and 907 endpoints, in the same order of
classes: register block -91.5, order queue -67.6, egress stages -57.8,
core ports -39.6, loop +34.6 ps.

Routed lane (``cib_lane``, extracted): worst setup +60.6 ps at 0.909 ns
with its budgets of 0.5 and 0.6 ns unchanged; no endpoint under 0. Its own
worst path, ``u_framer.phase[1]`` to ``u_framer.held[7]``, is 780.4 ps of
cells (4 LVT, 12 RVT) and 1.6 ps of wire.

Causes, class by class
~~~~~~~~~~~~~~~~~~~~~~

Every class is over 89% cell delay. The wires between the units are short
in the 151.20 um die; no class is limited by distance.

* Decision loop (+17.5 ps, 100 ps asked): 18 stages from a prefetched record
  bit through the head decision to the read engine's ``more`` register, all
  LVT already. A swap to LVT gains nothing here, and the loop's margin can
  only come from faster cells (SLVT) or fewer stages. At 1.0 ns release 1.1
  kept 108.5 ps; 91 ps of period is lost one for one.
* Order queue (-60.1 ps): the array count update after the output stage's
  count, 19 stages (16 LVT, 3 RVT). Cell delay; SLVT on its stages.
* Register block and ``lite_clk`` (-66.0 ps): the AXI4-Lite request word to
  the read data mux, 14 stages with 11 in RVT. Cell delay in RVT cells: LVT
  and SLVT swaps.
* Crossbar, output stages and egress FIFO (-50.0 ps): ``m_axis_pkt_tready``
  enters with 450 ps of its 909 spent outside, and reaches the output
  stage's count through 7 stages. Cell delay after a fixed port budget.
* Core ports (-14.1 ps): ``m_axis_pkt_tready`` into the egress FIFO's clock
  gates, 5 stages after the 450 ps budget.
* Lane ports (+17.5 ps): lane outputs into top clock gates; 6 LVT stages
  after the lane's clock to output. Release 1.1 clocked the lanes' registers
  about 45 ps after the top's (finding R-10), which these paths paid.
* Lane's own paths (+60.6 ps): met at the new period.

Fixes chosen by cause
~~~~~~~~~~~~~~~~~~~~~

1. Threshold-voltage plan. The top's layout flow loads the kit's SLVT
   libraries besides LVT and RVT, so that timing repair swaps the cells of
   late paths to LVT and, where LVT is not enough, to SLVT. LVT stays first
   (flops and clock tree); fill and decap cells stay LVT and RVT. The lane,
   which meets the period, keeps LVT and RVT.
2. R-10: the lane clock pins are delayed until the lanes' registers are
   clocked with the top's, within half a delay step, with no lag. The
   lane-to-top paths (the worst lane port class above) gain the lag back;
   top-to-lane paths, which kept 129.7 ps at 0.909 ns, and their hold
   (54.3 ps) can spend it.
3. No RTL change and no floorplan change unless the two above leave a class
   short (see the runs below).
