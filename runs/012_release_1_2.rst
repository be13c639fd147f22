================================================
Release 1.2: sign-off of the 1.1 GHz speed grade
================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean checkout of
commit 0c73f5a under ``/work``, with an empty build folder. It built the lane
and the base top to GDS at ``clk`` 0.909 ns and ``lite_clk`` 1.818 ns, made
the ECO revision on the routed base top with ``eco/discard.tcl``, ran the
sign-off command on ``cib_lane``, ``cib`` and ``cib_eco``, the own scripts on
both revisions, and the lockstep comparison on RTL and final netlists. It
ended with exit 0 after 126 minutes at 8 threads, and the lock
check passed at each level. All three verdicts are SIGNOFF PASS
(``signoff/cib_lane.txt``, ``signoff/cib.txt``, ``signoff/cib_eco.txt``):
``cib_lane`` with 28 checks passed, ``cib`` with 29, and ``cib_eco`` with
30, its frozen and ``levels`` checks included. The goal
``period_ns`` at most 0.909 passed at every level; each report's slack
check gives ``period_ns`` and ``period_clk_ns`` both as 0.909, so the
figure is ``clk``'s;
``period_lite_clk_ns`` at most 1.818 and ``die_area_um2`` at most 62,000
passed at both tops (the lane has no ``lite_clk``), with the goals of line
rate, drain rate and latency and, at ``cib_eco``, the ECO's size.
``runs/signoff.csv`` holds the run's figures. ``make handoff`` followed in
the same checkout.
``make runs-pictures runs-pictures-eco``, run in that checkout after it,
drew ``runs/cib_lane_final.png``, ``runs/cib_final.png``,
``runs/cib_eco_final.png`` and the spare-area windows from its final DEFs;
the lane's and the base top's pictures are the same, byte for byte, as
those drawn from the build of 74ca267.

The flow is that of commit d64aabc; the commits after it change only
documents. The final DEFs of the lane, the base top and the ECO top are the
same, byte for byte, as those of the build of d64aabc in run record 011, and
the lane's and the base top's as those of the clean run of 74ca267 there.

What changed since release 1.1
------------------------------

All of it is in the flow and the constraints; the RTL, the floorplan and the
testbench are those of release 1.1 (run record 011 gives the analysis and
each trial):

* The period is one setting, ``constraints/period.tcl``, which both levels'
  constraints and the flow read; ``make period-check`` compares it with the
  design descriptions' clocks.
* A threshold-voltage plan: the top's repair may use LVT and SLVT cells, and
  scripted swaps on the routed top and in the ECO take cells on late paths
  to a faster flavor, at most 20% of cells to SLVT. The lane stays without
  SLVT.
* Synthesis sees the decision loop's 100 ps reserve, so the loop's word
  count is built for the time that it has.
* Hold buffers that the routed top no longer needs are taken off late paths.
* The lane clock pins are delayed in steps of the true 31 ps with no lag, and
  ``lite_clk`` alone lags by 15 ps (DR-27).
* Each scan input that stays tied has its own tie cell.
* The ECO leaves the clock network out of its threshold swaps, and keeps the
  buffers on the scan paths.

Before and after
----------------

Release 1.1 figures come from its clean run of commit 7d696e7 (run record
010), those of release 1.2 from this run. Slacks are the sign-off command's,
at SS for setup and the worse of SS and FF for hold, unless an own script is
named. Power is the sign-off command's workload estimate, with leakage at its
typical corner; a top's figure holds its four lanes, whose power the command
takes from the lane's own run in the same build. The leakage of a top is its
own cells'; the block's leakage adds the four lanes'. Shares of SLVT and LVT
are of the level's cells, from the own layout-target script.

========================================  ======================  ======================
Figure                                    1.1 (7d696e7), 1.0 GHz  1.2 (0c73f5a), 1.1 GHz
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
power: block (base top with lanes)        136.0 mW                143.4 mW
leakage: base top's own cells             1.56 mW                 1.63 mW
block leakage, share of block power       7.24 mW, 5.3%           7.31 mW, 5.1%
power: ECO top with lanes                 136.1 mW                143.8 mW
leakage: ECO top's own cells              --                      1.66 mW
wire length: lane                         110,077 um              108,941 um
wire length: base top, ECO top            655,044, 658,087 um     702,541, 705,340 um
global route overflow: lane, base top     12, 32 tracks           2, 36 tracks
detailed route violations, all levels     0                       0
die area (goal at most 62,000 um2)        61,889.2 um2            61,889.2 um2
ECO cells added and moved (300 allowed)   124 + 71 = 195          67 + 1 = 68
static IR drop: lane, base top, ECO top   0.54%, 1.25%, 1.25%     0.69%, 1.31%, 1.31%
========================================  ======================  ======================

What the table shows:

* The clock is 10% faster, and every level keeps setup slack: the lane
  loses 67.9 ps of its 155.8 ps, about the 91 ps cut from the period, less
  what its repair gained; the base top gains 15.6 ps, since the
  threshold-voltage plan and the reserve in synthesis took more from the
  late paths than the period did.
* The decision loop keeps 133.1 ps on the base, 33 ps more than the 100 ps
  asked and 24.6 ps more than at 1.0 GHz: synthesis now builds the loop's
  word count for the time that it has, in place of a six-stage ripple carry.
* The ECO's count of cells added or moved is a third of release 1.1's (68
  against 195). Its timing is now mended mostly by threshold swaps, which
  the frozen check counts as resized cells (2,463), not as added or moved
  ones; the 300-cell goal counts cells added or moved.
  Its hold margin is the narrowest figure of the release (+2.7 ps at
  sign-off, +3.1 ps in flat timing).
* The block's workload power rises 5.4%, from 136.0 to 143.4 mW. The four
  lanes give 110.8 mW of it (105.6 mW at 1.0 GHz): each lane rises 5.0%,
  mostly in its macros (20.7 to 21.5 mW a lane). The top's own logic rises
  from 19.3 to 21.4 mW (10.9%) and its clock from 5.94 to 6.56 mW (10.5%),
  with the clock rate; the stated 0.8 mW a FIFO macro does not scale.
  Leakage is 5.1% of the block's power against 5.3%: the top's SLVT cells
  add 4.3% to its own cells' leakage, and the lanes leak as before.
* The lane's global route overflow fell from 12 to 2 tracks and its wire is
  1% shorter; the top's overflow rose from 32 to 36 and its wire grew by 7.2%,
  with 910 more cells placed (47,314 against 46,404). Detailed routing ended clean at every
  level.

Own scripts, lockstep and hand-off
----------------------------------

``make own-signoff`` and ``make own-signoff-eco`` passed in the run
(``signoff/own_signoff.txt``, ``signoff/own_signoff_eco.txt``):

* Flat timing of the top with its four lanes met setup and hold in both
  modes at SS and FF: base +35.9 ps setup and +9.0 ps hold, ECO +11.2 and
  +3.1 ps. The lane edges keep at least 117.7 ps of setup and 23.1 ps of
  hold on both revisions.
* Scan shift passed through the lane's 4 chains (196 bits compared) and the
  top's 29 (6,227 bits on the base, 6,256 on the ECO revision).
* The four-state check found no control output unknown after reset in the
  synthesized and final netlists of both revisions.
* Layout targets: SLVT 0% of the lane's 11,356 cells, 12.1% of the base
  top's 47,314 and 16.0% of the ECO top's 47,378, at most 25% asked.
* The decision loop at SS: +133.1 ps on the base, at least 100 ps asked, and
  +31.2 ps on the ECO revision.

The frozen check of the ECO top found the clock tree, pins, pin order and
outline unchanged, and counted 67 cells added, 3 removed, 1 moved, 2,463
resized (most of them the ECO's threshold swaps: the ECO top has 1,832 more
SLVT cells than the base) and 297 nets rerouted; the goal of at most 300
cells added or moved reads 68.

``make lockstep lockstep-netlist`` compared 32 runs, the workload and mixed
tests at seeds 1 to 4 on the RTL and final netlists of both revisions,
against the first complete read engine, with no mismatching cycle and the
cycle counts of releases 1.0 and 1.1 (``lockstep.rst``).

``make handoff`` then ran in the same checkout, in 5 minutes, and ended
with exit 0. It wrote both revisions' views to ``build/handoff/base`` and
``build/handoff/eco``. For each level, mode and corner (slow, typical,
fast), the plain hand-off SDC and the project's constraints timed the
hand-off netlist and SPEF in fresh sessions and gave the same worst setup and
hold slack, and the same worst slack at every port, within 0.0005 ps, against
the 0.1 ps that the check allows (``signoff/handoff.txt``). These sessions
read the layout tool's SPEF, so their top slacks (base +56.3 ps setup at SS
and +9.0 ps hold at FF, ECO +11.2 and +3.1 ps) differ from the sign-off
command's own extraction above.

``make ci`` passed in a fresh clone of commit ca104ea, which adds this
record to 0c73f5a, run as CI runs it, in 1,057 s (``signoff/ci.txt``).

Open
----

The weaknesses that this release keeps are in the README: the top's share of
the ingress edge is 579 ps against the lane's 500 ps budget, which flat
timing covers; the lanes are clocked 23 to 32 ps after the top; the ECO's
hold margin is narrow; the flow's results move between runs with small
changes, though each run repeats exactly at 8 threads; and the gaps carried
from release 1.1 (signal integrity not checked, power and IR drop estimates,
sampled DRC).
