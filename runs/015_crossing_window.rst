================================================
Crossing window between ``lite_clk`` and ``clk``
================================================

The constraints create ``clk`` and ``lite_clk`` at their ports with
waveforms from 0, so sign-off times the paths between the two domains with
both clocks exactly aligned at the pins. The integration notes gave no
figure for how far apart an integrator may deliver them. This record
measures that window on release 1.4's layouts and puts it into the
integration notes ("Clocks").

What was run
------------

* ``make layout final-eco views-lane`` in an empty build folder at commit
  d4860a6, whose design, constraint and flow files equal those of e569846,
  the release 1.4 commit (``git diff --stat e569846 d4860a6`` lists only
  documents, run records, pictures, ``signoff/pending`` and ``.ci/run``).
  It took 25 minutes at 8 threads.
* ``signoff run --only slack,clocks -j 4`` on ``signoff/cib.toml`` and
  ``signoff/cib_eco.toml``, each with its own ``--out``: both PASS (slack 36
  of 36 items, clocks 16 of 16). Worst setup and hold were +16.2 and +12.6 ps
  on the base and +4.5 and +7.4 ps on the ECO, the figures of release 1.4's
  fourth run, so the rebuilt layouts time as the released ones.
* ``make report-crossing-window`` on those two output folders
  (``tests/checks/crossing_window.tcl``). For each revision at SS and FF in
  functional mode, it loads what the sign-off run loaded (its Liberty list,
  database and parasitics, and the committed SDC with the run's variables,
  all read from the run's own timing script), stops unless its worst setup
  and hold equal the run's, and reports the worst setup and hold from
  ``lite_clk`` to ``clk`` and from ``clk`` to ``lite_clk``. It then moves
  ``lite_clk`` by a source latency to each end of the window and times the
  crossings again, where their worst slack must be 0.
* ``make check-cases-signoff`` with the new cases: the report fails on a
  missing sign-off folder and on an extra SDC that makes ``lite_clk`` 50 ps
  late (``tests/cases/crossing_window_late.sdc``), whose session no longer
  matches the run, and passes on the base run.

The excerpt is ``runs/signoff/crossing_window.txt``.

Reasoning
---------

An offset d of ``lite_clk`` at its pin, positive when late, moves every
crossing path's slack by d, since the launch or the capture edge moves and
nothing else does: paths from ``lite_clk`` to ``clk`` lose d of setup and
gain d of hold, paths from ``clk`` to ``lite_clk`` the reverse. So
``lite_clk`` may be early by the lesser of the first kind's hold slack and
the second kind's setup slack, and late by the lesser of the first kind's
setup slack and the second kind's hold slack. The slack already holds the
constraints' uncertainty (30 ps setup, 8 ps hold), so the window comes on
top of it. The timing at both ends of the window, where the worst crossing
slack came out 0.0 ps in all four cases, confirms the rule on these
layouts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Setup, ``lite_clk`` to ``clk``
     - Hold, ``lite_clk`` to ``clk``
     - Setup, ``clk`` to ``lite_clk``
     - Hold, ``clk`` to ``lite_clk``
     - Early by at most
     - Late by at most
   * - base
     - SS
     - 36.7
     - 110.2
     - 252.3
     - 122.4
     - 110.2
     - 36.7
   * - base
     - FF
     - 482.9
     - 23.2
     - 538.8
     - 68.1
     - 23.2
     - 68.1
   * - ECO
     - SS
     - 20.6
     - 82.1
     - 247.3
     - 122.5
     - 82.1
     - 20.6
   * - ECO
     - FF
     - 475.9
     - 17.4
     - 536.4
     - 68.2
     - 17.4
     - 68.2

All figures are in ps. The paths that bind:

* setup from ``lite_clk`` to ``clk``: ``u_axil_slave.request_word[4]`` into
  ``u_registers.port_enable[1]``, on both revisions;
* hold from ``lite_clk`` to ``clk``: ``request_word[5]`` into
  ``read_data[3]`` on the base, ``request_write`` into ``read_data[8]``
  (the CONTROL bit of DISCARD) on the ECO;
* setup from ``clk`` to ``lite_clk``: the core reset into the slave's
  ``read_ready``;
* hold from ``clk`` to ``lite_clk``: ``read_data[1]`` into the slave's
  ``s_axil_rdata[1]``.

Across both revisions and both corners the window is 17.4 ps early to
20.6 ps late: the ECO's hold into ``read_data[8]`` at FF and its setup into
``port_enable[1]`` at SS.

The same script in shift mode (run by hand, not by the make target) gave the
same hold figures at each corner and over 9 ns of setup both ways, so the
functional window holds there too.

Found on the way
----------------

``make check-cases-signoff`` reported one failed case that predates this
record: ``scan_shift_enable`` expects the text "49 of 196 bits differ", and
on release 1.4's lane netlist its bad input fails with "65 of 196 bits
differ". The check still fails on the bad input; the case's expected text
follows an older lane netlist. It is listed in the README.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit f9f9238 (the
report, its cases and the documents of this record) passed in 558 s; its
step lines are in ``runs/signoff/ci_crossing_window.txt``. CI does not run
the report, which needs the sign-off runs of the routed tops.

Whole sign-off with the report
------------------------------

``make signoff SIGNOFF_FLAGS="-j 8"`` from a clean clone of commit 9294747,
with an empty build folder (60 minutes), ran the report as a step of its own
on the sign-off command's output folders. It gave the same four windows as
above. The same run gave SIGNOFF PASS for ``cib_lane``, ``cib`` and
``cib_eco``, with release 1.4's figures (setup +55.4, +16.2 and +4.5 ps;
hold +13.6, +12.6 and +7.4 ps; power_mw 25.877, 132.95 and 132.98). Both
revisions passed the own scripts: flat timing at +10.6 and +3.6 ps, and a
loop margin of 114.0 ps on the base (the ECO's loop, which is only
reported, reads 55.6 ps). The four lockstep comparisons passed, 16 runs each.
The make run exited 1 for one reason only, the leakage miss that is already
listed: 7.3643 mW on the base and 7.3641 mW on the ECO, against 7.24 mW. The
run was made without ``--record``, so ``runs/signoff.csv`` still holds the
release run's figures.
