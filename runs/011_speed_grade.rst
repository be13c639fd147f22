======================================================
Release 1.2: the 1.1 GHz speed grade, causes and fixes
======================================================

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

===============================  ===  =====  ========  =======  =======  ======  ===================
Class                            < 0  < 100  worst ps  cell ps  wire ps  cell %  worst path's stages
===============================  ===  =====  ========  =======  =======  ======  ===================
register block and lite_clk      60   201    -66.0     766.1    4.7      99.4    3 LVT, 11 RVT
order queue                      8    432    -60.1     733.5    19.2     97.5    16 LVT, 3 RVT
crossbar, output stages, FIFO    2    193    -50.0     608.3    33.9     94.7    4 LVT, 3 RVT
core ports (``rx``, ``m_axis``)  18   82     -14.1     156.8    18.0     89.7    4 LVT, 1 RVT
into or out of the loop          4    9      -5.5      720.7    36.7     95.2    19 LVT
lane ports                       0    70     +17.5     643.8    68.1     90.4    6 LVT and the lane
decision loop                    0    7      +17.5     715.6    29.0     96.1    18 LVT
other                            0    32     +52.9     559.5    45.4     92.5    11 LVT, 2 RVT
===============================  ===  =====  ========  =======  =======  ======  ===================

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
   short. The runs below found two more causes, both in the flow: hold
   buffers from early stages left on late paths, and synthesis that never
   saw the loop's reserve and built a ripple carry into the loop. Both were
   fixed where they arose, and no RTL or floorplan change was needed.

Runs
----

Each trial below ran the flow from the stage that its change touched, at 8
threads, in the working build. Slacks are the flow's own final reports
(SS setup, FF hold, extracted wires) and the loop report, unless named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Change
     - Result and what it showed
   * - 1
     - 0.909 ns; SLVT open to the top's repair; the lane clock pins without
       lag (DR-27); release 1.1's lane views
     - Global route: worst -69.2 ps, TNS -178.2 ps, overflow 46. Only four
       register block endpoints and one order queue endpoint under 0; the
       loop above 100 ps. The read data mux paths ran from ``lite_clk``
       registers clocked 65 ps after the register block's ``clk``
       registers, with 102 ps of hold slack on the same paths at FF.
   * - 2
     - ``LITE_CLOCK_LAG`` 45 to 15 ps; ``CLOCK_DELAY_STEP`` 15 to 31 ps (one
       buffer's delay); repair prices ``REPAIR_CLOSE_REACHABLE`` 1 and
       ``REPAIR_AREA_PER_PERIOD`` 10, because trial 1's repair had stopped
       with over 1,000 ends within reach and 171% of the cell area free
     - Routed: -8.7 ps on one read data bit, 14 RVT stages behind five hold
       buffers at its input: the repair went by the discard reserve's
       paths and left it. FF hold +10.4 ps.
   * - 3
     - Threshold swaps on the routed top (``vt_swap.tcl``, 10 ps aim);
       the lane rebuilt at 0.909 ns; SLVT fill cells for the gaps that
       detailed placement left beside SLVT cells
     - Base +17.1 ps setup, +10.6 ps hold, loop +102.1 ps; 754 RVT-to-LVT
       and 91 LVT-to-SLVT swaps. The ECO added 1,229 cells and moved 1,117:
       the base's repair prices, stored in the database, made the ECO's
       repair buffer 1,148 nets.
   * - 4
     - ECO at the default prices, swaps before its repair
     - ECO 328 added. Its edits removed the eight hold buffers on the
       hold register's old scan path (hold -71.8 ps after the edits), and
       259 hold buffers came back.
   * - 5
     - ECO keeps each scan path's buffers and moves only its head
     - Hold +27.6 ps after the edits; ECO 323 added, 254 of them hold
       buffers after the swaps.
   * - 6
     - Swaps guarded by 20 ps of hold slack (base and ECO)
     - Base -0.3 ps, loop +114.0 ps; ECO 287 added and 5 moved, 217 hold
       buffers.
   * - 7
     - Base guard 0; ECO guard 30 ps at SS
     - Base -16.6 ps: three RVT cells stayed on the ``tready`` path to the
       record output stage; loop +106.6 ps. ECO 379 added, 303 hold buffers:
       the router's hold repair pads every end that meets hold by less than
       the margin, 545 of them.
   * - 8
     - ECO timed at SS and FF, guard 20 ps
     - ECO 674 added, 458 moved: 2,481 swaps were barred and the repair
       buffered 552 nets.
   * - 9
     - ECO guard 8 ps, hold margin 2 ps, then just under 0
     - 291 added, 221 of them hold buffers; with the margin under 0, 72
       added and 1 moved, ECO setup +12.5 ps and hold +2.9 ps.
   * - 10
     - Base swaps unguarded, aim 20 ps
     - Base +22.6 ps, but loop +94.0 ps: three hold buffers (106 ps) at a
       prefetched record bit, with 115 ps of hold slack behind them at FF.
   * - 11
     - Hold buffers off late paths on the routed top (``hold_trim.tcl``)
     - 101 of 131 buffers removed; base -1.2 ps, loop +97.3 ps. The loop's
       worst path was a ripple of six FAx1 carries (330 ps, the last 128
       ps) from a prefetched record's end and start words to
       ``final_next``.
   * - 12
     - ``LOOP_RESERVE`` passed to synthesis
     - No change: synthesis knows no ``is_sequential`` property in its SDC
       queries, so it warned and skipped the block that sets the reserve.
   * - 13
     - The SDC takes loop registers from ``all_registers``; synthesis sees
       the reserve
     - Synthesis used 50 FAx1 cells where it had used 76. Base +28.7 ps,
       hold +11.0 ps, loop +132.9 ps; only 5 hold buffers left to trim and
       105 swaps. ECO 75 added, none moved, loop +13.2 ps. Sign-off's
       timing checks then passed slack on both tops and failed the
       electrical check: four scan inputs of the reset synchronizers, on
       one tie cell of the floorplan's groups of 16, had 0.64 ns edges.
   * - 14
     - Each scan input left tied gets a tie cell beside its flop
     - Base +56.3 ps setup, +9.0 ps hold, loop +133.1 ps; ECO 71 added, 1
       moved, loop +24.7 ps. This is the release commit's flow.

A lane with budgets of 0.71 ns on the ingress and 0.63 ns on the east edge
was also built, to fit the top's share of the lane edges: setup met by
21.0 ps and FF hold missed by 6.6 ps, so the budgets were kept (the
specification's Port budgets section).

The three kinds of fix that the release uses are the threshold-voltage plan
(trials 1 and 3), which took the late classes above from cell delay, the
reserve in synthesis (trial 13), which rebuilt the loop's arithmetic for the
time that it has, and hold buffers trimmed from late paths (trial 11). The
RTL and the floorplan are those of release 1.1.

Sign-off of the 1.1 GHz build
-----------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean checkout of
commit 74ca267 (trial 14's flow) under ``/work``, with an empty build
folder. ``cib_lane`` gave SIGNOFF PASS with 28 checks and ``cib`` with 29,
its goals of die area (at most 62,000 um2) and period (``period_ns`` 0.909,
which the report gives as ``period_clk_ns``; ``period_lite_clk_ns`` 1.818)
among them, and the lock check passed at each. ``cib_eco`` failed the frozen
check: its threshold swaps had changed the threshold voltage of 19 clock
tree buffers, which lie on some of its late paths. The run was stopped
there, so it wrote no own-script or lockstep results, and ``runs/signoff.csv``
holds its renewed figures of ``cib_lane`` and ``cib``.

Commit d64aabc leaves the clock network out of the ECO's swaps; the base's
swaps are as they were. Built at 8 threads, its lane and base top are those
of the clean run: the final DEFs of both are the same byte for byte. On that
build ``signoff run --record -j 8 signoff/cib_eco.toml`` gave SIGNOFF FAIL with 29 checks passed and one
failed, ``levels``: no whole sign-off run of the lane had been made in that
build folder, although the lane's GDS, the same byte for byte, passed its
whole run in the clean run of 74ca267. The frozen check passed (67 cells
added, 3 removed, 1 moved, the clock tree unchanged), and so did slack,
electrical, the goals and the rest. Its power figure, 33.0 mW, leaves out
the four lanes for the same reason: the sign-off command takes a lane's power
from the lane's own run in the build (110.8 mW of the base top's 143.4 mW),
and the own scripts ran on both revisions and the lockstep comparison on both
revisions' RTL and final netlists (below). One ``make signoff`` from a clean
checkout of d64aabc, and ``make handoff`` after it, have not been run in this record; run record 012 gives that run, of commit 0c73f5a
(release 1.2).

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 figures come from its clean run of commit 7d696e7 (run record
010); those of 1.2 from the runs above. Slacks are sign-off's unless named.
Power is the sign-off command's workload estimate, with leakage at its
typical corner. The top's figure holds its four lanes, whose power the
command takes from the lane's own run; the top's leakage figure is its own
cells', and the block's leakage adds the lanes'.

========================================  ======================  ======================
Figure                                    1.1 (7d696e7), 1.0 GHz  1.1 GHz build
========================================  ======================  ======================
``clk``, ``lite_clk`` period              1.0, 2.0 ns             0.909, 1.818 ns
lane setup, hold                          +155.8, +9.5 ps         +87.9, +10.5 ps
base top setup, hold                      +36.8, +9.6 ps          +52.4, +8.4 ps
ECO top setup, hold                       +13.9, +7.5 ps          +11.4, +2.7 ps
loop slack at SS, base (own script)       +108.5 ps               +133.1 ps
loop slack at SS, ECO (own script)        +20.2 ps                +31.2 ps
flat timing, base: setup, hold            +10.2, +9.6 ps          +35.9, +9.0 ps
flat timing, ECO: setup, hold             +10.1, +7.9 ps          +11.2, +3.1 ps
SLVT, LVT share: lane                     0%, 6.4%                0%, 7.0%
SLVT, LVT share: base top                 0%, 20.2%               12.1%, 6.8%
SLVT, LVT share: ECO top                  0%, 20.3%               16.0%, 6.3%
power, leakage: lane                      26.4, 1.42 mW           27.7, 1.42 mW
power (block), top's own leakage          136.0, 1.56 mW          143.4, 1.63 mW
block leakage, share of block power       7.24 mW, 5.3%           7.31 mW, 5.1%
power: ECO top                            136.1 mW                33.0 mW, lanes left out
wire length: lane, base top               110,077, 655,044 um     108,941, 702,541 um
global route overflow: lane, base top     12, 32                  2, 36
die area                                  61,889.2 um2            61,889.2 um2
ECO cells added and moved (300 allowed)   124 + 71 = 195          67 + 1 = 68
IR drop: lane, base top                   0.54%, 1.25%            0.69%, 1.31%
========================================  ======================  ======================

The block's workload power, the top's figure with its four lanes, rises
5.4%, from 136.0 to 143.4 mW. The four lanes give 110.8 mW of it (105.6 mW
in release 1.1): each lane rises 5.0%, mostly in its macros (20.7 to
21.5 mW). The top's own logic (internal and switching) rises from 19.3 to
21.4 mW, 10.9%, and its clock from 5.94 to 6.56 mW, 10.5%, with the 10%
higher clock rate; the stated 0.8 mW a FIFO macro does not scale. Leakage
is 5.1% of the block's power (5.3% in release 1.1): the top's 5,726 SLVT
cells add 4.3% to its own cells' leakage at the typical corner, and the
lane, which has no SLVT, leaks as before. The lane's LVT share stays near 7%; the top's LVT share
falls because its repair and swaps moved LVT cells on to SLVT.

Own scripts, lockstep and hand-off on d64aabc's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-signoff`` and ``make own-signoff-eco`` passed
(``runs/signoff/own_signoff*.txt``). Flat timing of the top with its four
lanes, in both modes at SS and FF: base setup +35.9 ps and hold +9.0 ps, ECO
setup +11.2 ps and hold +3.1 ps. Scan shift through every chain: the lane's
4 chains (196 bits), the base top's 29 (6,227 bits) and the ECO top's 29
(6,256 bits). The four-state check passed on both. Layout targets: SLVT
0% of the lane's cells, 12.1% of the base top's and 16.0% of the ECO top's,
at most 25% asked; top routing on M2 to M7. The loop margin at SS: +133.1 ps
on the base (at least 100 asked) and +31.2 ps on the ECO revision.

``make lockstep lockstep-netlist`` compared 32 runs, the workload and mixed
tests at seeds 1 to 4 on both revisions' RTL and final netlists, with no
mismatching cycle (``runs/lockstep.rst``).

``make handoff`` wrote both revisions' views, and each plain hand-off SDC
(level, mode and slow, typical or fast corner) gave the project
constraints' worst setup and hold and per-port slacks within 0.0005 ps
(``runs/signoff/handoff.txt``).

The lane edges at 0.909 ns (``report_lane_edges.tcl`` on the routed base
top) and the budgets are in the specification's Port budgets section. The
routed base top's class report (``report_classes.tcl``) has 124 endpoints
under 100 ps, none under 0: core ports +56.3 ps, the egress output stages
+58.6 ps, the order queue +85.6 ps, lane ports +88.7 ps and the paths into
or out of the loop +91.0 ps; the loop's own paths and the register block
are above 100 ps.
