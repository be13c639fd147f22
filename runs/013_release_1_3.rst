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
* The laypnr forms of the flow and its messages are in ``tools/`` (DR-28),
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
     - see below
     - see below

Trials 1 to 6 are the ECO's own attempts (placement of the spares at the
loop, SLVT spares and stronger buffers on the loop, wider wires). Trials 7
and 8 are the third kind that the release allows, a larger reserve in the
base: 400 ps took more than the base's own loop could give, 330 ps kept both.
Trial 9's miss was not in the rule's logic. Two hold buffers that the routed
repair had put on the tready path, with 47 ps of hold to spare at FF, stayed
because the hold trim weighs a buffer by its delay at SS (30 ps) against the
10 ps it keeps.
