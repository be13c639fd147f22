=====================================================
Release 1.4: power recovery at the 1.1 GHz grade
=====================================================

Release 1.4 keeps every target of release 1.3, the spare cells and the
metal-only ECO revision, and cuts the block's power. The cuts come from the
breakdown of release 1.3's power (``make report-power``, specification
"Power"): register banks that loaded on every cycle now stand behind clock
gates, and a stage on the routed lane and top moves cells to slower
threshold voltages where their slack allows.

What changed since release 1.3
------------------------------

* RTL: the lane's read port, packer and record FIFO write stage, the
  crossbar and the order queue's two-bit rows load only with valid data,
  behind clock gates (specification, "Register clock gates"). Each change
  was proved equal to its netlist, passed the locked bench and the mutants,
  and compares with release 1.3's whole RTL with no mismatching cycle
  (``make lockstep-release``). The design review of these gates is DR-46
  to DR-59.
* ``flow/scripts/power_recovery.tcl`` runs after the routed repair of both
  levels: SLVT to LVT and LVT to RVT, the most leaking cells first, a move
  kept only where every path through the cell and its drivers keeps the
  setup margin (10 ps at the top, 50 ps in the lane) and the hold margin,
  where a clocked cell leaves the design's worst slacks, and where no slew or
  load limit breaks. Clock cells, spares, fixed cells and the cones that the
  decision loop's registers drive (the discard and hold registers among
  them) stay as the repair left them.
* The routed top is timed with the port budgets counted from the registers'
  mean arrival on the routed tree, as sign-off counts them
  (``flow/scripts/tree_constraints.tcl``).
* The lane's routed repair mends slew and load limits.
* The decision spare clusters stand two among each control's readers.
* The ECO's hold repair times the detailed routes in both modes at SS and
  FF (DR-44), and pads ends between ``lite_clk`` and ``clk`` under 20 ps.
* ``make report-power`` and ``make report-power-idle`` give the power by
  group, unit and threshold voltage with each unit's clock gating, and hold
  the block's leakage to 7.24 mW. ``make report-spares`` maps each unit's
  distance to the nearest free spare of each function (DR-45).
* ``signoff/cib.toml`` and ``signoff/cib_eco.toml`` hold ``power_mw`` to
  136.6 mW.

Trials
------

Each trial rebuilt the lane and the top from the stage that changed, ran
the ECO on the new base and timed all three with the sign-off command's
``slack``, ``electrical`` and ``power`` checks (``frozen`` at the ECO).
Power is the sign-off figure of each level alone; the block is the top's
figure with four times the lane's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Trial
     - Lane and base top
     - ECO
   * - 1: lane read port gated, recovery most slack first, routed top
       timed with the port budgets of the clock tree stage
     - top setup -20.0 ps on ``m_axis_rec_tready`` into the record output
       stage, read +9.9 ps by the recovery; four slews over 0.32 ns after
       recovery (``rebuffer8209/Y`` 0.409 ns)
     - not run
   * - 2: all five gated units; routed top timed with the budgets of its
       routed tree; recovery most leaking first, with the drivers' slack,
       the design's slacks for clocked cells and the slew and load limits
     - lane +55.4 ps, 25.873 mW, one slew over (``hold2582/Y`` 0.384 ns,
       from routing, not the recovery); top +9.6 / +9.1 ps, 29.207 mW,
       1,951 SLVT cells; block 132.7 mW
     - setup -184.7 ps: ``hold_set`` stood 73 um from ``discard_set``, and
       11 of the loop's 41 gates went to RVT grid spares
   * - 3: two decision clusters among each control's readers; the lane's
       routed repair mends limits
     - lane +55.4 / +13.6 ps, 25.877 mW; top +7.7 / +11.4 ps, 29.287 mW;
       loop +108.5 ps (146.2 ps in release 1.3); block 132.8 mW
     - setup -100.2 ps into ``stage_bytes``, loop -20.7 ps, both on base
       cells that the recovery had taken down to the reserves and 10 ps;
       hold +3.8 ps on the ``lite_clk`` to ``clk`` path into the CONTROL
       bit's spare flip-flop
   * - 4 (the release): recovery leaves the cones of the loop's registers,
       the discard and hold registers among them; the ECO pads ends
       between ``lite_clk`` and ``clk`` under 20 ps
     - see below
     - see below

Trial 1's port miss came from the flow, not from the recovery alone. The
clock tree stage picks the register at the mean clock arrival as the
reference of every port budget, by the tree's estimate. On the routed tree
another register is at the mean, about 30 ps earlier, so every later stage
timed the ports 30 ps too easy. The route stage now counts the budgets
again from the routed tree, as sign-off does.

Trial 2's ECO miss came from the placement: with the new RTL the placer put
``hold_set`` among its readers, 73 um from ``discard_set``, while the four
decision clusters stood at the mean of both registers' readers. Trial 3's
came from the recovery: the cells of the loop and of the discard and hold
registers' cones had only the reserves and 10 ps left, where the repair had
left them up to 40 ps more, and the ECO's cones took that too.

The leakage bound
-----------------

The block's leakage at TT is bounded by release 1.1's 7.24 mW. The macros'
typical-only Liberty gives 7.218 mW of it, so the cells of the four lanes
and the top may leak 22 uW. The lanes leak 1.4 uW each in RVT and LVT. The
top leaked 168 uW in release 1.3, 159 uW of it in its 9,598 SLVT cells.
Three recoveries were tried on the routed top:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Recovery
     - SLVT cells left
     - top cells at TT (estimate)
     - ECO
   * - most slack first, on release 1.3's routed top (a scratch run)
     - 1,120
     - 37 uW
     - not run
   * - most leaking first, with the drivers', clocked cells' and limits'
       checks (trials 2 and 3)
     - 1,951
     - 45 uW
     - setup -184.7 and -100.2 ps
   * - as the second, leaving the loop's and the discard and hold
       registers' cones alone (the release)
     - 8,115
     - 142 uW (sign-off: block 7.37 mW)
     - see below

The estimates price each cell by its master's leakage in release 1.3's
sign-off power report. Of the 1,794 SLVT cells that the second recovery
left, 1,405 lie on paths from ``discard_set`` and ``hold_set`` into the
prefetched head records, the paths that the base closes 330 ps early for
the metal-only ECO, and most of the rest on the decision loop, which the
base closes 100 ps early. Even the first recovery, which left those paths
at their reserves and took the ECO's margin with them, kept the top over
the 16 uW that the bound leaves it. The bound cannot be met at 0.909 ns
with both reserves, which the release keeps, so it stays in
``signoff/pending``.

The release run
---------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean clone of
commit 973f646 with an empty build folder, in 105 minutes at 8 threads. It
ended with exit 2. The clone stood outside ``/work``, so the sign-off command found no
lock to compare at the lane and the base top (N/A); a lock run of the same
commit passed at all three levels.

* ``cib_lane``: SIGNOFF PASS, 27 checks.
* ``cib``: SIGNOFF FAIL. Every check passed but ``electrical``: five pins
  at 321.7 to 322.8 ps of slew against 320 ps at SS, which the recovery
  left. Its goals passed, ``power_mw`` 133.05 against 136.6 among them.
* ``cib_eco``: SIGNOFF FAIL on ``slack`` and ``electrical``. Setup misses
  by 40.1 ps at SS on the register block's read of CONTROL bit 8
  (``request_word`` to ``read_data[8]``), 17 ends in all; nine pins reach
  326.6 ps of slew. Hold is +8.3 ps, the frozen check counts 0, 0, 0 and
  0 with the base layers unchanged, and ``power_mw`` is 133.08.

After the run the recovery judges slews against 304 ps
(``RECOVERY_SLEW_LIMIT``). The top rebuilt with it, and its ECO, gave the
same slacks, and a gating run of ``slack`` and ``electrical`` at the top
passed (+6.4 / +12.1 ps). The ECO's misses stay.

Why the ECO misses
------------------

The ECO's own timing after its repairs reads -61.3 ps at SS on the same
read of CONTROL bit 8, -13 to -28 ps on the register block's other read
data and the order queue's read rows, and -13.3 ps on the loop, into lane
1's head record. Its worst loop path starts at lane 0's head record flag
(``first[112]``), an SDFHx1 that drives its new 20.7 fF load with a
248 ps edge; release 1.3's base had an SDFHx3 there. The path then crosses
140 um to the decision clusters: with the new RTL the placer put the
discard and hold registers, and so the clusters, at y = 161 um, against
252 um in release 1.3, nearer lanes 1 and 2 than lane 0. Release 1.3's ECO
kept 59.4 ps on its loop with 146.2 ps in the base; this base keeps
110.6 ps. Two changes that this analysis points to were not run: a strong
drive for the head record flag registers in the base, and placing the
decision clusters, and the registers, at the mean of the lanes' flags.

Own scripts and lockstep
------------------------

On the base, scan shift (the lane's 4 chains, the top's 29 with 6,267
bits), the four-state check, the layout targets (SLVT 0% in the lane,
15.3% in the top) and the loop margin (+110.6 ps, 100 ps asked) passed.
Flat timing failed at SS in ``func``: -32.4 ps on ``m_axis_pkt_tready``
into the egress FIFO's clock gate enable and output stage, where sign-off,
which times the lanes by their views, reads +4.7 to +6.5 ps. Hold passed
at +12.2 ps. On the ECO revision the same scripts passed but flat timing
(-61.3 ps, hold +8.4 ps) and the loop (-13.3 ps). The four lockstep
comparisons, against the first complete read engine and against release
1.3's whole RTL, each on the RTL and on the final netlists of both
revisions, ran 16 runs each with no mismatching cycle
(``signoff/lockstep.txt``). ``make report-power`` failed on leakage alone
(``signoff/power.txt``), so ``make report-power-idle`` did not run in the
run; it ran afterwards in the same build.

Before and after
----------------

Release 1.3 figures come from its clean run of commit 6951198 and, for the
breakdown, from ``make report-power`` on that build; release 1.4 figures
from this run. Slacks are the sign-off command's unless an own script is
named. Power is the typical corner's; the sign-off figure of a top holds
its four lanes.

========================================  ======================  ======================
Figure                                    1.3 (6951198)           1.4 run (973f646)
========================================  ======================  ======================
power, sign-off: lane                     27.70 mW                25.88 mW
power, sign-off: base top with lanes      143.83 mW               133.05 mW (goal 136.6)
power, sign-off: ECO top with lanes       143.86 mW               133.08 mW
power, own report: block, base            145.15 mW               133.62 mW
idle, every port enabled, block           85.31 mW                73.25 mW
idle, every port disabled, block          85.31 mW                73.25 mW
leakage, block, sign-off                  7.39 mW                 7.37 mW (bound 7.24)
leakage, top's SLVT cells (own report)    0.170 mW, 9,598 cells   0.143 mW, 8,115 cells
SLVT, LVT share: lane                     0%, 7.0%                0%, 5.9%
SLVT, LVT share: base top                 19.1%, 6.0%             15.3%, 5.9%
lane setup, hold                          +87.9, +10.5 ps         +55.4, +13.6 ps
base top setup, hold                      +47.0, +10.1 ps         +6.4, +12.1 ps
ECO top setup, hold                       +17.1, +2.4 ps          -40.1, +8.3 ps
loop slack at SS, base (own script)       +146.2 ps               +110.6 ps
loop slack at SS, ECO (own script)        +59.4 ps                -13.3 ps
flat timing, base: setup, hold            +24.1, +10.2 ps         -32.4, +12.2 ps
flat timing, ECO: setup, hold             +16.9, +2.2 ps          -61.3, +8.4 ps
ECO: added, removed, resized, moved       0, 0, 0, 0              0, 0, 0, 0
ECO: nets rerouted (sign-off)             373                     424
static IR drop: lane, base top, ECO top   0.69%, 1.31%, 1.31%     0.72%, 1.22%, 1.22%
wire length: base top, ECO top            712,774, 714,628 um     715,470, 717,778 um
global route overflow: lane, base top     2, 13 tracks            1, 31 tracks
detailed route violations, all levels     0                       0
cells placed: lane, base top              11,356, 50,170          11,360, 52,914
die area                                  61,889.2 um2            61,889.2 um2
========================================  ======================  ======================

The block by group and by unit, own report, workload run (mW):

================================  =======  =======
Group or unit                     1.3      1.4
================================  =======  =======
clock buffers and inverters       10.37    9.63
clock gates                       0.84     1.72
registers                         22.59    13.54
combinational                     13.80    11.18
macros, Liberty                   43.95    43.95
macros, stated                    53.60    53.60
lane read port (four)             8.63     3.26
crossbar                          6.01     4.33
order queue                       1.66     0.45
lane packer (four)                3.99     3.46
lane record FIFO, Liberty (four)  2.79     2.04
lane decoder (four)               3.36     3.36
read engine                       4.03     3.83
egress FIFO, Liberty              5.69     5.33
================================  =======  =======

The register power fell by 9.1 mW and the combinational by 2.6 mW, the
latter mostly because ``rd_data`` now holds between reads, so the long
wires from the lanes to the crossbar switch less. The 1,900 clock gates
(947 in release 1.3) draw 0.9 mW more. The figures leave out glitch power,
since the simulation has no cell delays, and rest on the macros'
typical-only models with the stated power per macro added.

Hand-off and pictures
---------------------

``make handoff`` ran afterwards in the same checkout and ended with exit
0. For each level, mode and corner of both revisions, the plain hand-off
SDC and the project's constraints gave the same worst setup and hold and
the same worst slack at every port within 0.0005 ps
(``signoff/handoff.txt``). Its sessions read the layout tool's SPEF: the
base top reads +4.7 ps of setup at SS and +12.2 ps of hold at FF there,
the ECO -61.3 and +8.4 ps. ``make runs-pictures runs-pictures-eco`` redrew
``cib_final.png``, ``cib_eco_final.png``, ``cib_lane_final.png``,
``spares_base.png``, ``spares_eco.png`` and ``spares_decision_eco.png``,
the last with its window moved to the new decision clusters (97 to 132 by
135 to 170 um); release 1.3's are kept as ``*_6951198.png``.

What was not run
----------------

* The full sign-off of the top rebuilt with ``RECOVERY_SLEW_LIMIT``, and
  of its ECO: only ``slack`` and ``electrical`` of the base top were run.
* The two base changes that the ECO's analysis points to.
* A lockstep or power run of the top rebuilt after the release run.

``make ci`` passed in fresh clones of commit 973f646 (1,020 s) and of
f4a111a (848 s), run as CI runs it (``signoff/ci.txt``).

Base changes after the first run
--------------------------------

The first run's misses were read path by path (review cases DR-60 to DR-62),
and three changes of the flow answer them. None changes the RTL.

* ``READ_DATA_RESERVE`` (150 ps): the flow closes the register block's read
  data that much early, as a setup uncertainty on those registers' clock
  pins in the flow's constraints alone. The first base kept 69 to 77 ps on
  ``request_word`` to ``read_data``, with ten hold buffers that the trim left
  on paths of more than 20 ps, and the ECO's read of CONTROL bit 8 cost
  117 ps there.
* ``SPARE_FLAG_MASTER``: the 16 head record flag registers are ``SDFHx4``
  after global placement and held at that size after the tree. The first
  base's lane 0 flag was an ``SDFHx1``, with 191 ps from clock to output at
  the ECO's load.
* ``FLAT_INPUT_SHIFT``: the routed top closes the ingress and ``tready``
  inputs against the mean arrival with the lanes' registers weighed in, plus
  20 ps. The clock tree stage read a move of 7.1 ps and the route stage
  4.6 ps, so the shifts were 27.1 and 24.6 ps.

The second release run
----------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean clone of
commit 7faf257 under ``/work`` with an empty build folder, in 57 minutes at
8 threads, and ended with exit 2. The lock check passed at each level.

* ``cib_lane``: SIGNOFF PASS, 28 checks, +55.4 / +13.6 ps, 25.88 mW.
* ``cib``: SIGNOFF FAIL on ``clocks`` alone. At SS, 38 of the 688 registers
  on port paths are clocked 45.5 to 51.7 ps before the mean arrival
  (442.3 ps), against 5% of the period (45.45 ps): bits 464 to 479, 512 to
  519 and 552 to 565 of the packet output stage's ``head``. Every other
  check passed: setup +16.2 ps, hold +12.6 ps, electrical with no pin over,
  ``power_mw`` 132.95 against the 136.6 goal.
* ``cib_eco``: SIGNOFF FAIL on ``clocks`` alone, on the same registers.
  Setup +3.8 ps, hold +7.4 ps (R-14 asks for at least 5), frozen counts 0, 0,
  0 and 0 with 219 nets rerouted, ``power_mw`` 132.97.
* Own scripts on both revisions: flat timing, scan shift, the four-state
  check and the layout targets passed; the loop margin is +111.0 ps on the
  base and +53.0 ps on the ECO revision (-13.3 ps in the first run).
* The four lockstep comparisons ran 16 runs each with no mismatching cycle.
* ``make report-power`` failed on leakage alone: 7.363 mW against 7.24 mW.
  ``make handoff``, ``make report-power-idle`` and the pictures were not
  run on this build.

Why ``cib`` fails ``clocks``
----------------------------

At the clock tree stage and after global routing every clock buffer and
clock gate of the top is RVT. In the routed top, 45 clock buffers and 24
clock gates are LVT or SLVT. The threshold swap on the routed top
(``flow/scripts/vt_swap.tcl``) takes every cell of each path under 20 ps,
the launch clock path included. On the branch that clocks those output stage
banks, ``clkbuf_4_2_0_clk``, ``clkbuf_5_3__f_clk``, the leaf buffers and the
banks' clock gates became SLVT, and the banks moved 46 to 52 ps ahead of the
mean. The first release run had the same swap and 27.9 ps of port skew;
which clock cells the swap takes follows from the late paths of each base,
and the clock tree stage's own check of the tree does not see it.

Two fixes were built on the release run's build, from the route stage:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Swap
     - Routed top
   * - keep every clock cell
     - the flow's own timing missed by 48.5 ps after the repair and the
       recovery, on the paths from the discard and hold registers into the
       head records (``first[82]`` among them): the swaps had clocked those
       registers early, at 369.5 ps against the 442.3 ps mean, and so had
       paid for the 330 ps discard reserve
   * - keep the clock cells of the registers on port paths
       (``VT_SWAP_KEEP_CLOCK = ports``)
     - the swap kept 384 clock cells over 829 registers; the flow's own
       timing missed by 20.4 ps after the recovery. On the ECO revision
       rebuilt on it, sign-off's ``clocks`` passed (the ECO keeps the base's
       tree), and its ``slack`` failed: setup -262.6 ps at SS from
       ``lite_phase`` to ``read_data[8]``, 6 ends. The ECO's loop read
       +46.1 ps and the base's +115.4 ps. The base's own ``clocks`` run of
       that trial read the release run's layout, since ``make final-eco``
       does not renew ``build/cib/final/cib.def``, and is void.

Neither trial is kept: the swap can keep clock cells
(``VT_SWAP_KEEP_CLOCK`` in ``flow/cib/route.mk``), but the setting is left
off, so the flow builds the layout of the second run. The ECO's
-262.6 ps was not read further.

Before and after, second run
----------------------------

Release 1.3 figures come from its clean run of commit 6951198; the first
run's from commit 973f646 and the second's from commit 7faf257. Slacks are
the sign-off command's unless an own script is named; power is the typical
corner's, and a top's sign-off figure holds its four lanes.

========================================  ===================  ===================  ===================
Figure                                    1.3 (6951198)        1.4 first (973f646)  1.4 second (7faf257)
========================================  ===================  ===================  ===================
verdict: lane, base top, ECO top          PASS, PASS, PASS     PASS, FAIL, FAIL     PASS, FAIL, FAIL
checks failed: base top                   none                 electrical           clocks
checks failed: ECO top                    none                 slack, electrical    clocks
power, sign-off: lane                     27.70 mW             25.88 mW             25.88 mW
power, sign-off: base top with lanes      143.83 mW            133.05 mW            132.95 mW
power, sign-off: ECO top with lanes       143.86 mW            133.08 mW            132.97 mW
power, own report: block, base            145.15 mW            133.62 mW            133.51 mW
idle, every port enabled / disabled       85.31 mW             73.25 mW             not run
leakage, block (own report)               7.40 mW              7.375 mW             7.363 mW
leakage, block's SLVT cells (own report)  0.170 mW             0.143 mW             0.131 mW, 8,321
SLVT, LVT share: base top                 19.1%, 6.0%          15.3%, 5.9%          15.5%, 4.0%
lane setup, hold                          +87.9, +10.5 ps      +55.4, +13.6 ps      +55.4, +13.6 ps
base top setup, hold                      +47.0, +10.1 ps      +6.4, +12.1 ps       +16.2, +12.6 ps
ECO top setup, hold                       +17.1, +2.4 ps       -40.1, +8.3 ps       +3.8, +7.4 ps
port skew at SS, base top                 not recorded         27.9 ps              51.7 ps (45.45)
loop slack at SS, base (own script)       +146.2 ps            +110.6 ps            +111.0 ps
loop slack at SS, ECO (own script)        +59.4 ps             -13.3 ps             +53.0 ps
flat timing, base: setup, hold            +24.1, +10.2 ps      -32.4, +12.2 ps      +10.5, +12.7 ps
flat timing, ECO: setup, hold             +16.9, +2.2 ps       -61.3, +8.4 ps       +3.5, +7.5 ps
ECO: added, removed, resized, moved       0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0
ECO: nets rerouted (sign-off)             373                  424                  219
static IR drop: lane, base top            0.69%, 1.31%         0.72%, 1.22%         0.72%, 1.22%
wire length: base top, ECO top            712,774, 714,628 um  715,470, 717,778 um  690,630, 692,880 um
cells placed: lane, base top              11,356, 50,170       11,360, 52,914       11,360, 53,544
die area                                  61,889.2 um2         61,889.2 um2         61,889.2 um2
========================================  ===================  ===================  ===================

The second run's flat timing holds are those of the FF corner; its SS holds
are +27.2 ps (base) and +21.9 ps (ECO). Its global route overflow was not
kept: the trials rebuilt the top in the same build folder before it was
read. The block by group in the second run, own report, in mW: clock network
11.19 (1.73 of it in the 1,916 clock gates), registers 13.54, combinational
11.23, macros 43.95 by Liberty and 53.60 stated; by unit it matches the
first run's table within 0.1 mW but for the crossbar (4.49 against
4.33 mW). The figures leave out glitch power, since
the simulation has no cell delays, and rest on the macros' typical-only
models with the stated power per macro added.

What was not run after the second run
-------------------------------------

* ``make handoff``, ``make report-power-idle`` and the pictures: the run
  stopped at the leakage check, and the trials then rebuilt the top in the
  same build folder. The hand-off, idle figures and pictures in this record
  and in ``runs/`` are the first run's.
* A sign-off run of a layout that passes ``clocks`` and keeps the ECO's
  setup. The next attempt has to keep the output stage's clock cells
  without giving up the speed that the swap found on the launch side of
  the discard and hold registers, for instance by bounding the arrival
  that a clock swap may move at registers on port paths.

``make ci`` passed in a fresh clone of commit 7faf257 (540 s), run as CI
runs it (``signoff/ci.txt``).

The port skew guard
-------------------

The swap keeps its clock cells, and a guard then moves back those that
clock a register on a port path too early (``vt_port_skew_guard`` in
``flow/scripts/vt_swap.tcl``, review case DR-63). It measures every register
on a port path against its clock's mean arrival at each corner of the
session, as sign-off does, and for each register more than 36 ps early
(``VT_PORT_SKEW_BAR``, 45.45 ps less 9.5 ps for the repair that follows and
for sign-off's extraction) moves the swapped clock cell nearest its leaf back
one threshold voltage, a round at a time. On this layout the flow's view
read the earliest register at -51.1 ps before the guard, against sign-off's
-51.7 ps in the second run. Each setting was built from the route stage and
gated with ``signoff run --only clocks,slack,electrical`` on both tops,
``make flat-timing`` and ``make loop-margin`` on both revisions:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Guard
     - Result
   * - nearest cell, clock gates included (commit a749843)
     - 21 cells moved back, flow's worst offset -35.6 ps. Sign-off passed
       ``clocks`` (port skew 36.2 ps), ``slack`` and ``electrical`` on both
       tops (+16.2 / +9.8 ps setup). Flat timing missed by 1.1 ps (base) and
       1.2 ps (ECO) at ``clockgate$_302/ENA`` from ``m_axis_pkt_tready``: the
       guard had moved that gate back to RVT, whose setup at SS is 65.5 ps.
       This is the third release run below.
   * - nearest buffer, clock gates left
     - 6 cells moved back, worst offset -32.6 ps; the buffers taken sat above
       the discard and hold registers, and the flow's timing missed the
       discard reserve by 20.6 ps after the repair. Not gated further.
   * - at each register, the cell whose move costs the least worst slack
     - 18 cells moved back, worst offset -33.2 ps, flow +0.6 ps after the
       repair and flat timing +9.4 ps on the base. The cells taken sat above
       the register block: the ECO's read of CONTROL bit 8 missed hold at FF
       by 20.5 ps, its delay cells went in front of ``read_data[8]``, and
       setup from ``phase_seen`` missed by 253.5 ps in flat timing and
       247.4 ps at sign-off. An ECO hold repair that padded the short
       branches instead (with spare delay cells 95 to 120 um away) left it
       67.9 ps short; neither is kept.
   * - nearest cell, a gate only where its enable keeps 10 ps of setup
     - 13 cells moved back, 47 gates kept; base flat +10.6 ps, loop
       +111.8 ps, but the ECO revision missed setup at sign-off by 1.4 ps
       (``first[113]`` to ``record_data[65]``) and in flat timing by 4.2 ps.
   * - nearest cell, a gate only where its enable keeps 0 ps of setup or
       loses none (commit e569846)
     - 16 cells moved back, 32 gates kept, worst offset -34.6 ps, flow
       +0.1 ps after the recovery. Sign-off passed ``clocks`` (port skew
       34.3 ps on both tops), ``slack`` (+16.2 / +4.5 ps) and
       ``electrical``; flat timing +10.6 / +3.6 ps; loop +114.0 / +55.6 ps.
       This is the fourth release run below.

The third release run
---------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean clone of
commit a749843 under ``/work`` with an empty build folder, in 59 minutes,
and ended with exit 2. The sign-off command gave SIGNOFF PASS for
``cib_lane``, ``cib`` and ``cib_eco``: port skew 36.2 and 36.3 ps, setup
+16.2 and +9.8 ps, hold +12.6 and +7.4 ps, ``power_mw`` 132.94 and 132.97,
the ECO's frozen counts 0, 0, 0 and 0. The own flat timing failed on both
revisions at SS (-1.1 and -1.2 ps, above), the power report on leakage
(7.363 mW); the loop margin read +111.1 ps (base) and +54.4 ps (ECO), and
the four lockstep comparisons found no mismatching cycle in 64 runs. Its
excerpts were not kept in ``runs/signoff/``; its figures here come from
its log and ``runs/signoff.csv`` in that clone.

The fourth release run
----------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean clone of
commit e569846 under ``/work`` with an empty build folder, in 60 minutes at
8 threads, and ended with exit 2 on the leakage check alone. The lock check
passed at each level.

* ``cib_lane``: SIGNOFF PASS, 28 checks, +55.4 / +13.6 ps, 25.88 mW.
* ``cib``: SIGNOFF PASS, 29 checks. Setup +16.2 ps, hold +12.6 ps, port
  skew 34.3 ps at SS against 45.45 ps, clock skew 96.2 ps, clock slew at
  TT 25.3 ps, ``power_mw`` 132.95 against the 136.6 goal.
* ``cib_eco``: SIGNOFF PASS, 30 checks. Setup +4.5 ps, hold +7.4 ps (R-14
  asks for at least 5), port skew 34.3 ps, frozen counts 0, 0, 0 and 0
  with 212 nets rerouted, ``power_mw`` 132.98.
* Own scripts on both revisions passed: flat timing +10.6 ps (base) and
  +3.6 ps (ECO) at SS, hold +12.7 and +7.5 ps at FF; scan shift; the
  four-state check; the layout targets (SLVT 15.7% and LVT 4.2% of the
  top's 53,468 cells). The loop margin is +114.0 ps on the base and
  +55.6 ps on the ECO revision.
* The four lockstep comparisons ran 16 runs each with no mismatching
  cycle (``runs/signoff/lockstep.txt``).
* ``make report-power`` failed on leakage alone: the block leaks 7.364 mW
  against 7.24 mW, 0.133 mW of it in the top's 8,377 SLVT cells. The
  block draws 133.51 mW by the own report beside 132.95 mW by the sign-off
  command.

``make handoff``, ``make report-power-idle`` and ``make runs-pictures
runs-pictures-eco`` then ran in the same checkout, each with exit 0. The
hand-off SDC and the project's constraints gave the same worst slacks
within 0.0001 ps at every level, mode and corner (base top +10.6 ps of
setup at SS and +12.7 ps of hold at FF; ECO +3.6 and +7.5 ps). The idle
block draws 73.10 mW with every port enabled and the same with every port
disabled. The pictures in ``runs/`` (``cib_final.png``,
``cib_eco_final.png``, ``spares_base.png``, ``spares_eco.png``,
``spares_decision_eco.png``) are this run's; ``cib_lane_final.png`` came
out the same as the first run's, since the lane's layout did not change.
The excerpts in ``runs/signoff/`` and ``runs/signoff.csv`` are this run's.

Before and after, fourth run
----------------------------

Release 1.3 figures come from its clean run of commit 6951198, the second
run's from commit 7faf257 and the fourth's from commit e569846. Slacks are
the sign-off command's unless an own script is named; power is the typical
corner's, and a top's sign-off figure holds its four lanes.

========================================  ===================  ====================  ====================
Figure                                    1.3 (6951198)        1.4 second (7faf257)  1.4 fourth (e569846)
========================================  ===================  ====================  ====================
verdict: lane, base top, ECO top          PASS, PASS, PASS     PASS, FAIL, FAIL      PASS, PASS, PASS
power, sign-off: lane                     27.70 mW             25.88 mW              25.88 mW
power, sign-off: base top with lanes      143.83 mW            132.95 mW             132.95 mW
power, sign-off: ECO top with lanes       143.86 mW            132.97 mW             132.98 mW
power, own report: block, base            145.15 mW            133.51 mW             133.51 mW
idle, every port enabled / disabled       85.31 mW             not run               73.10 mW
leakage, block (own report)               7.40 mW              7.363 mW              7.364 mW
leakage, block's SLVT cells (own report)  0.170 mW             0.131 mW, 8,321       0.133 mW, 8,377
SLVT, LVT share: base top                 19.1%, 6.0%          15.5%, 4.0%           15.7%, 4.2%
lane setup, hold                          +87.9, +10.5 ps      +55.4, +13.6 ps       +55.4, +13.6 ps
base top setup, hold                      +47.0, +10.1 ps      +16.2, +12.6 ps       +16.2, +12.6 ps
ECO top setup, hold                       +17.1, +2.4 ps       +3.8, +7.4 ps         +4.5, +7.4 ps
port skew at SS, base top                 not recorded         51.7 ps (45.45)       34.3 ps (45.45)
loop slack at SS, base (own script)       +146.2 ps            +111.0 ps             +114.0 ps
loop slack at SS, ECO (own script)        +59.4 ps             +53.0 ps              +55.6 ps
flat timing, base: setup, hold            +24.1, +10.2 ps      +10.5, +12.7 ps       +10.6, +12.7 ps
flat timing, ECO: setup, hold             +16.9, +2.2 ps       +3.5, +7.5 ps         +3.6, +7.5 ps
ECO: added, removed, resized, moved       0, 0, 0, 0           0, 0, 0, 0            0, 0, 0, 0
ECO: nets rerouted (sign-off)             373                  219                   212
static IR drop: lane, base top            0.69%, 1.31%         0.72%, 1.22%          0.72%, 1.22%
wire length: base top, ECO top            712,774, 714,628 um  690,630, 692,880 um   690,707, 692,968 um
cells placed: lane, base top              11,356, 50,170       11,360, 53,544        11,360, 53,468
die area                                  61,889.2 um2         61,889.2 um2          61,889.2 um2
========================================  ===================  ====================  ====================

The flat timing holds are those of the FF corner. Of the block's
133.51 mW (own report, fourth run), the clock network takes 11.18 mW
(1.73 of it in the 1,916 clock gates), registers 13.55, combinational
logic 11.23, and the macros 43.95 by Liberty and 53.60 stated. The guard
changed only clock
cells' threshold voltages, and their leakage is 2 uW in all. The figures
leave out glitch power, since the simulation has no cell delays, and rest
on the macros' typical-only models with the stated power per macro added.

What is open after the fourth run
---------------------------------

* The block's leakage, 7.364 mW against 7.24 mW (``signoff/pending``):
  three recoveries were tried (see "The leakage bound"), and the best
  release figure is the second run's 7.363 mW. The macros' typical-only
  Liberty gives 7.218 mW of it, and the top's SLVT cells hold the loop
  margin and the discard reserve that the metal-only ECO needs.
* The swap took the six ``lite_clk`` delay buffers (placed as RVT) to LVT,
  which shortens ``LITE_CLOCK_LAG``; sign-off and flat timing pass with it
  (review case DR-65, from the review of the guard, DR-64 to DR-72).
* The guard's bar (36 ps) leaves 11.2 ps to sign-off's 45.45 ps on this
  layout; the flow's view read the earliest register at -34.6 ps and
  sign-off at -34.3 ps. The ECO revision keeps +4.5 ps of setup at
  sign-off and +3.6 ps flat, less than release 1.3's +17.1 ps.

``.ci/run`` with an empty HOME passed in a fresh clone of commit a8baac5
(release 1.4's code, with the CI script's installation of docutils from the
distribution) in 561 s (``signoff/ci.txt``).
