=======================================
Release 1.0: sign-off of both revisions
=======================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean checkout of
commit c520490 with an empty build folder. It built the lane and the base
top to GDS, made the ECO revision on the routed base top, ran the sign-off
command on ``cib_lane``, ``cib`` and ``cib_eco``, the own scripts on both
revisions, and the lockstep comparison on RTL and final netlists. It took
75 minutes and ended with exit 0. All three verdicts are SIGNOFF PASS
(``signoff/cib_lane.txt``, ``signoff/cib.txt``, ``signoff/cib_eco.txt``),
and ``runs/signoff.csv`` holds the run's figures.

What changed since c7a4fcb
--------------------------

* The read engine launches its discard and hold controls from registers held
  at 0, so the decision logic behind them is timed (DR-20, run record 006).
* The flow closes the decision loop 100 ps early and the discard paths 250 ps
  early, and keeps a spare area south of the queue region (DR-19).
* The bench upsets stored words in every ECC group (DR-22); the
  specification keeps one copy of its budgets, and CI builds every document
  (DR-18).
* The ECO revision exists: its patch, its bench, its layout script and its
  sign-off configuration (run record 007).

Figures
-------

=====================================  ==============  ==============  ==============
Figure                                 ``cib_lane``    ``cib``         ``cib_eco``
=====================================  ==============  ==============  ==============
setup slack, worst over modes          +155.8 ps       +41.2 ps        +27.6 ps
hold slack, worst over modes           +9.5 ps         +12.2 ps        +12.2 ps
clock skew, port register skew         17.5, 10.6 ps   34.7, 15.5 ps   34.7, 15.5 ps
register clock slew at TT              32.5 ps         25.3 ps         25.3 ps
placed cells, utilization              11,255, 54.4%   44,294, 63.9%   44,364, 63.9%
die area (goal)                        9,135.5 um2     74,046.0 um2    74,046.0 um2
static IR drop (estimate)              0.54%           1.25%           1.25%
power on the workload (estimate)       26.4 mW         135.2 mW        135.3 mW
router and DRC violations              0, 0            0, 0            0, 0
mutants caught (all, control)          100%, 95%       86.7%, 95%      96.7%, 100%
lines and branches covered             100%, 100%      97.0%, 95.8%    100%, 100%
=====================================  ==============  ==============  ==============

The frozen check of the ECO top found the clock tree, pins, pin order and
outline unchanged, and counted 78 cells added, 8 removed, 14 resized, 3
moved and 331 nets rerouted; the goal of 300 cells added or moved reads 81.

Worst paths at SS and FF, from the sign-off's timing reports:

.. code-block:: text

   cib_lane func SS setup +155.8 ps  u_framer.phase[1] -> u_framer.held[7]
   cib_lane func FF hold    +9.5 ps  cfg_inject_double -> inject_double_q
   cib_lane shift SS setup +4740 ps  rx_data[120] -> rx_data_q[120]
   cib      func SS setup  +41.2 ps  u_control.u_axil_slave.request_word[0] -> u_control.u_registers.read_data[16]
   cib      func FF hold   +12.2 ps  u_order_queue.read_row[2][1] -> u_order_queue.bank_port[2][97]
   cib      shift SS setup +929.7 ps rst_n -> u_control.u_reset.u_clk_sync.stage1
   cib_eco  func SS setup  +27.6 ps  u_read_engine.g_lane[1].u_prefetch.first[113] -> u_read_engine.record_data[56]
   cib_eco  func FF hold   +12.2 ps  u_order_queue.read_row[2][1] -> u_order_queue.bank_port[2][97]

The decision loop group, by the layout tool's extraction at SS, reads
+186.6 ps on the base (at least 100 ps asked) and +23.4 ps on the ECO
revision. The base top's global route ends with an overflow of 14 tracks
(worst gcell edge 2 horizontal, 3 vertical), against 6 at c7a4fcb, and the
detailed route with none. The layout pictures before and after are
``cib_final_c7a4fcb.png`` and ``cib_final_c520490.png``, the ECO top is
``cib_eco_final_c520490.png``, and ``spare_area_base_c520490.png`` and
``spare_area_eco_c520490.png``
show a 45 um window around the spare area in each revision.

Own scripts and lockstep
------------------------

On both revisions, flat timing of the top with its four lanes met setup and
hold in both modes at SS and FF (base +10.3 and +11.5 ps, ECO +13.3 and
+11.5 ps), the scan shift passed through all 29 chains, no control output
was unknown after reset, and no level uses SLVT cells
(``signoff/own_signoff.txt``, ``signoff/own_signoff_eco.txt``). The lockstep
comparison ran 32 runs with no mismatching cycle (``lockstep.rst``). CI
passed in a fresh clone of the same commit in 770 s (``signoff/ci.txt``).

Not judged
----------

* The lock check is not applicable in the clean checkout, which lies outside
  the folder that holds the locked limits; in the working tree it passed
  (``signoff lock`` and CI, 2 of 2 items).
* The DRC deck ran on 156 of the die's 779 windows at each top, as the
  sign-off command draws them, and 74,000 markers of 13 rules that stock
  blocks also break are not judged.
* The ECO's first whole sign-off, from commit 5f8c664, failed LVS with 14
  n-wells that reached no tap in the spare area's unfilled rows. The ECO now
  fills those rows (commit c520490), and that run was stopped and made again.
