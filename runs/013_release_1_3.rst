==================================================================
Release 1.3: spare cells in the base top and a metal-only ECO
==================================================================

Release 1.3 keeps every target of release 1.2 and adds spare cells to the
base top, so that the discard rule can go in through the metal and via
layers alone once the base masks are made. The ECO revision is that
metal-only change. The lane is the lane of release 1.2, byte for byte.

What changed since release 1.2
------------------------------

* ``flow/scripts/top_spares.tcl`` places 294 spare cells in 18 clusters after
  global placement: four SLVT clusters among the gates that read
  ``discard_set`` and ``hold_set``, one SLVT cluster beside each lane's head
  record flags, two LVT clusters in the register block, and a grid of small
  RVT clusters along the band. Their inputs are tied, their gates and tie
  cells are ``dont_touch`` and all are ``FIRM`` after detailed placement.
  Their flip-flops are in the ``clk`` scan chains. The spare area blockage of
  releases 1.0 to 1.2 is gone.
* The discard ECO binds the rule's cones, synthesized on the spare
  functions, to free spares and routes the changed nets. It adds, removes,
  resizes and moves no cell. ``signoff/cib_eco.toml`` keeps ``base_layers``.
* The base closes the paths from ``discard_set`` and ``hold_set`` 330 ps
  early, in place of 250 ps (``DISCARD_RESERVE``).
* The top's routed repair is followed by a second hold trim that weighs each
  hold buffer by its delay on the worst hold path.
* The layout tool's own commands and options, and its messages, are in ``tools/`` (DR-28),
  four scripts begin with their titles alone (DR-29), and the ECO size is
  given with all four frozen counts (DR-30).

Trials
------

Each trial rebuilt the base top from the stage that changed and ran the ECO
on it. The figures are the router's own timing of the ECO top after its
routing, at SS, and the loop report of each revision. The ECO made no cell
change in any trial.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Base
     - ECO
   * - 1: decision clusters half SLVT, small head record clusters (one
       ``BUFx2``), gates bound at the mean of their pins, long nets on M5 to
       M7, ``DISCARD_RESERVE`` 250 ps
     - loop +141.3 ps
     - setup -297.9 ps, a loop gate halfway on lane 3's 230 um flag wire
   * - 2: loop gates bound from the outputs back at the pin place nearest to
       the others, spare buffers on nets over 40 um
     - as 1
     - setup -156.0 ps, three lanes' flag wires without a buffer in reach
   * - 3: head record clusters with three ``BUFx4``, decision clusters all
       SLVT
     - loop +125.5 ps
     - setup -94.4 ps
   * - 4: long nets on M6 and M7
     - as 3
     - setup -88.4 ps
   * - 5: lane 3's wires split at a grid ``BUFx2`` near their middle
     - as 3
     - setup -158.2 ps, taken back
   * - 6: the cones' flags asked for late in their synthesis
     - as 3
     - setup -583.6 ps, the flag tests split across the band, taken back
   * - 7: ``DISCARD_RESERVE`` 400 ps
     - loop +65.6 ps, under the 100 ps asked
     - setup +29.6 ps
   * - 8: ``DISCARD_RESERVE`` 330 ps
     - loop +140.2 ps
     - setup +48.7 ps, loop +7.3 ps, but lane 3's flag wires ended in a
       0.35 ns edge (limit 0.32 ns)
   * - 9: head record clusters with three ``BUFx12f``
     - loop +146.2 ps, sign-off setup +0.8 ps on the ``m_axis_rec_tready``
       path into the record output stage, flat timing -24.2 ps there
     - loop +55.1 ps, sign-off setup -0.8 ps on the same path
   * - 10: the ECO takes the base's hold buffers off ends that it left under
       5 ps where hold allows, and the base trims hold buffers again after
       its routed repair, weighed by their delay on the worst hold path
     - loop +146.2 ps, sign-off setup +47.0 ps, flat timing +24.1 ps
     - loop +59.4 ps, sign-off setup +17.1 ps; no hold buffer to take off

Trials 1 to 6 are the ECO's own attempts (placement of the spares at the
loop, SLVT spares and stronger buffers on the loop, wider wires). Trials 7
and 8 are the third kind that the release allows, a larger reserve in the
base: 400 ps took more than the base's own loop could give, 330 ps kept both.
Trial 9's miss was not in the rule's logic. Two hold buffers that the routed
repair had put on the tready path, with 47 ps of hold to spare at FF, stayed
because the hold trim weighs a buffer by its delay at SS (30 ps) against the
10 ps it keeps.
The ECO's setup recovery was written for trial 9 and took the two buffers
off there (-7.2 to +35.6 ps in the router's view). On trial 10's base it
finds no end under 5 ps and changes nothing, and the ECO's hold repair finds
no end under 5 ps either, so the release's ECO uses neither.

The release run
---------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean checkout of
commit 6951198 under ``/work``, with an empty build folder, and ended with
exit 0 after 107 minutes at 8 threads. The lock check passed at each level.
All three verdicts are SIGNOFF PASS (``signoff/cib_lane.txt``,
``signoff/cib.txt``, ``signoff/cib_eco.txt``): ``cib_lane`` with 28 checks,
``cib`` with 29 and ``cib_eco`` with 30, its frozen check with
``base_layers`` among them. The goals ``period_ns`` at most 0.909,
``period_lite_clk_ns`` at most 1.818 and ``die_area_um2`` at most 62,000
passed at both tops, with the bench's goals and, at ``cib_eco``, the ECO's
size. ``runs/signoff.csv`` holds the run's figures.

The final DEFs are the same, byte for byte, as those of the build in which
trial 10 was made. The lane's is the same as release 1.2's.

Before and after
----------------

Release 1.2 figures come from its clean run of commit 0c73f5a (run record
012), those of release 1.3 from this run. Slacks are the sign-off command's,
at SS for setup and the worse of SS and FF for hold, unless an own script is
named. Power is the sign-off command's workload estimate with leakage at its
typical corner; a top's figure holds its four lanes. The spare figures come
from ``make report-spares`` at the typical corner.

========================================  ======================  ======================
Figure                                    1.2 (0c73f5a)           1.3 (6951198)
========================================  ======================  ======================
spare cells in the base top               none (a spare area)     294 in 18 clusters
spare cells: area, leakage                --                      35.1 um2, 2.2 uW
spare flip-flops: clock power             --                      34 uW (18 flip-flops)
spare cells in use in the ECO             --                      69 (59 gates, 9
                                                                  buffers, 1 flip-flop)
ECO: added, removed, resized, moved       67, 3, 2,463, 1         0, 0, 0, 0
ECO: nets rerouted (sign-off)             297                     373, on M2 to M7
lane setup, hold                          +87.9, +10.5 ps         +87.9, +10.5 ps
base top setup, hold                      +52.4, +8.4 ps          +47.0, +10.1 ps
ECO top setup, hold                       +11.4, +2.7 ps          +17.1, +2.4 ps
loop slack at SS, base (own script)       +133.1 ps               +146.2 ps
loop slack at SS, ECO (own script)        +31.2 ps                +59.4 ps
flat timing, base: setup, hold            +35.9, +9.0 ps          +24.1, +10.2 ps
flat timing, ECO: setup, hold             +11.2, +3.1 ps          +16.9, +2.2 ps
SLVT, LVT share: lane                     0%, 7.0%                0%, 7.0%
SLVT, LVT share: base top                 12.1%, 6.8%             19.1%, 6.0%
SLVT, LVT share: ECO top                  16.0%, 6.3%             19.1%, 6.0%
power: block (base top with lanes)        143.4 mW                143.8 mW
power: ECO top with lanes                 143.8 mW                143.9 mW
leakage: base top's own cells             1.63 mW                 1.71 mW
block leakage, share of block power       7.31 mW, 5.1%           7.39 mW, 5.1%
static IR drop: lane, base top, ECO top   0.69%, 1.31%, 1.31%     0.69%, 1.31%, 1.31%
wire length: base top, ECO top            702,541, 705,340 um     712,774, 714,628 um
global route overflow: lane, base top     2, 36 tracks            2, 13 tracks
detailed route violations, all levels     0                       0
cells placed, base top                    47,314                  50,170 (294 spares)
die area (goal at most 62,000 um2)        61,889.2 um2            61,889.2 um2
========================================  ======================  ======================

What the table shows:

* The ECO now changes no cell of the base: the rule takes 59 spare gates, 9
  spare buffers and a spare flip-flop, and only the metal and via layers
  change. The router changed the wiring of 373 nets for the 119 that the
  ECO edited.
* The ECO's loop keeps 59.4 ps at SS, more than release 1.2's 31.2 ps,
  because the base now closes the paths from the discard and hold registers
  330 ps early. The base pays for it in SLVT cells: 19.1% of the top, against
  12.1%, still under the 25% allowed, and 5% more leakage in the top's own
  cells.
* The ECO's hold margin stays the narrowest figure: +2.4 ps at sign-off and
  +2.2 ps in flat timing at FF.
* The spares cost 35.1 um2, 0.5% of the top's standard cell area, 2.2 uW of
  leakage and 34 uW of clock power.

Own scripts, lockstep and hand-off
----------------------------------

``make own-signoff`` and ``make own-signoff-eco`` passed in the run
(``signoff/own_signoff.txt``, ``signoff/own_signoff_eco.txt``): flat timing
in both modes at SS and FF, scan shift through the lane's 4 chains (196
bits) and the top's 29 (6,267 bits) on both revisions, the four-state check
on the synthesized and final netlists, the layout targets (SLVT at most 25%
at each level) and the loop margin, +146.2 ps on the base against the 100 ps
asked, and +59.4 ps on the ECO revision. The lockstep comparison ran the
workload and mixed tests at seeds 1 to 4 on the RTL and final netlists of
both revisions against the first complete read engine, 32 runs in all, with
no mismatching cycle.

``make handoff`` then ran in the same checkout, in 6 minutes, and ended with
exit 0. It wrote both revisions' views to ``build/handoff/base`` and
``build/handoff/eco``. For each level, mode and corner, the plain hand-off
SDC and the project's constraints timed the hand-off netlist and SPEF in
fresh sessions and gave the same worst setup and hold slack, and the same
worst slack at every port, within 0.0005 ps, against the 0.1 ps that the
check allows (``signoff/handoff.txt``). These sessions read the layout
tool's SPEF, so their top slacks (base +44.8 ps setup at SS and +10.2 ps
hold at FF, ECO +16.9 and +2.2 ps) differ from the sign-off command's own
extraction above.

``make ci`` passed in a fresh clone of commit 746fa90, whose commits after
6951198 change only documents, pictures and excerpts, run as CI runs it, in
973 s (``signoff/ci.txt``).

Open
----

The weaknesses that this release keeps are in the README. New with it: the
lane holds no spares; the spare grid is one column and has no ``AOI21x1``,
``OAI22x1`` or ``AO22x1``; the router rewires nets that the ECO does not
edit; and the ECO's hold margin stays narrow.
