=======================================================
Lockstep comparison with the first complete read engine
=======================================================

The decision loop must keep the cycle-by-cycle behavior of every port. This
record compares the base and ECO revisions with the first complete read
engine, in one simulation and over the whole sustained and mixed workloads.

Reference
=========

``git log --follow rtl/cib_read_engine.sv`` lists two commits. aaecdf9 adds
the file whole (315 lines, with the decision, the credit counts, the beat and
record stages and its unit bench ``tests/unit/cib_read_engine_tb.sv``), and
no earlier version exists. The only later commit, 9b345e1, changes nothing
but the discard controls, which it takes from two flip-flops reset to 0
instead of straight from the tie cells. Its diff leaves the port list as it
was, so aaecdf9 is the first complete read engine and drops into the top of
the current checkout as it is.

The reference is the read engine of aaecdf9 with the rest of ``rtl/`` from
the checkout (9b345e1). Every module and package in it is renamed with the
prefix ``ref_``, so that it sits beside the design under comparison in one
simulation. Kit cells and macro models are shared.

Bench
=====

``tests/lockstep/cib_lockstep.sv`` has the ports of ``cib`` and holds both
tops. The top-level testbench is used as it is, with only its ``cib dut``
instance turned into ``cib_lockstep dut`` in a copy. Both tops therefore see
the same ingress beats, ``tready`` pattern, AXI4-Lite transfers, resets and
``scan_en`` held at 0. Because the design under comparison drives the bench,
the bench's own checks also apply to it.

Every output is compared in every ``clk`` cycle, at the bench's own sampling
point a quarter period after the falling edge, with four-state identity
(``===``). The compared ports are all of ``m_axis_pkt_*`` and
``m_axis_rec_*``, every AXI4-Lite output and ``scan_out``. The reference's
``scan_out`` must also stay 0, as the RTL ties it. A netlist's ``scan_out``
carries the last flip-flop of each chain, which read as ``14fX7777`` and
similar values in the workload, so it is left out for netlists. The first
eight mismatching ports are printed with both values, and every run ends
with lines such as::

   BENCH PASS
   LOCKSTEP cycles 13298 compared, 0 mismatching
   LOCKSTEP PASS

You run the comparisons as follows. Each target writes a short result with
one line a run and fails on a mismatch, a bench failure, a missing input or
a run that did not end.

=========================  ============================================  ======================================
Target                     Comparisons                                   Result
=========================  ============================================  ======================================
``make lockstep``          reference against the base RTL and the ECO    ``build/lockstep/result.txt``
                           RTL (the copy of ``make eco-source``)
``make lockstep-netlist``  reference against the final top netlists of   ``build/lockstep/netlist_result.txt``
                           the base and the ECO, each with the lane's
``make lockstep-case``     a reference with one deliberate change,       ``build/lockstep/case/result.txt``
                           which must fail
=========================  ============================================  ======================================

Both workloads run with seeds 1 to 4 (``LOCKSTEP_SEEDS``), given to the
bench as ``+seed`` and to the simulator as its own seed. The ECO revision
runs with its discard bit clear, because the bench writes CONTROL with bit 8
at 0.

Results
=======

The results below are those of ``make lockstep`` and ``make
lockstep-netlist`` in the clean ``make signoff`` of commit 0c73f5a, release
1.2, whose netlists carry its threshold swaps (run record 012); its RTL is that of release 1.1. The build of
commit d64aabc (run record 011), and the clean ``make signoff`` runs of
release 1.1 (7d696e7) and release 1.0 (c520490), gave the same counts, with
no mismatching cycle.

============================  =========  =====  ====================================  ===========
Comparison                    Test       Seeds  Cycles compared                       Mismatching
============================  =========  =====  ====================================  ===========
reference, base RTL           workload   1-4    2,804 each, 11,216 in all             0
reference, base RTL           mixed      1-4    12,982, 13,298, 13,222, 13,032        0
reference, ECO RTL            workload   1-4    2,804 each, 11,216 in all             0
reference, ECO RTL            mixed      1-4    12,982, 13,298, 13,222, 13,032        0
reference, base netlists      workload   1-4    2,804 each, 11,216 in all             0
reference, base netlists      mixed      1-4    12,982, 13,298, 13,222, 13,032        0
reference, ECO netlists       workload   1-4    2,804 each, 11,216 in all             0
reference, ECO netlists       mixed      1-4    12,982, 13,298, 13,222, 13,032        0
============================  =========  =====  ====================================  ===========

The bench passed on the design under comparison in every run. The ECO RTL is
the copy that ``make eco-source`` patches, with its discard bit clear. The
netlist runs simulate each top's final netlist, the ECO's being the edited
base top, with the lane's final netlist in all four lane places, from X,
with the kit's cell models. Each took up to about 7 s on four threads,
compile included, so the whole workloads are run on the netlists as well as
on the RTL. The hand-off ships both result files as ``lockstep_result.txt``.

Bad input
=========

``tests/cases/lockstep_reference.sed`` lowers the reference's egress credit
count from 64 to 63. ``make lockstep-case`` compares that reference with the
base RTL on the mixed workload, seed 1::

   case           mixed        1    12982         236 pass   FAIL
   LOCKSTEP MISMATCH cycle 455: m_axis_rec_tdata reference 0000000005ee78f89368dce6cd65000e design 000000010040d424ba2d977d9077101a
   LOCKSTEP MISMATCH cycle 455: m_axis_rec_tvalid reference 0 design 1
   pass  lockstep_reference: LOCKSTEP cycles 12982 compared, 236 mismatching, the first at cycle 455

The bench still passed on the base, because only the timing of the record
stream moved. That is the difference the comparison is there to find.

To see that the ECO copy is the design simulated, its ``discard_set`` was
also forced to 1 in a scratch copy, once. The mixed workload, seed 1, then
mismatched first at cycle 1,531 on the record stream, and the bench failed on
the first discarded packet.

Not checked
===========

* Cycles before the reset reaches the registers compare X with X and count
  as matching.
* The ECO revision is compared with its discard bit clear only; with the bit
  set its outputs differ from the base by design, and its own bench checks
  them.
