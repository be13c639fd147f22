==========================
Sign-off of both levels
==========================

After the fixes of the previous record, both levels were rebuilt from commit
c7a4fcb with ``make layout`` and signed off, the lane first and then the top,
whose levels check accepts the lane's run on the same GDS and RTL. Both
verdicts are SIGNOFF PASS (``signoff/cib_lane.txt``, ``signoff/cib.txt``).

=================================  ==============  ==============
Figure                             ``cib_lane``    ``cib``
=================================  ==============  ==============
setup slack, worst over modes      +155.8 ps       +66.5 ps
hold slack, worst over modes       +9.5 ps         +9.9 ps
clock skew, port register skew     17.5, 10.6 ps   40.8, 15.5 ps
register clock slew at TT          32.5 ps         25.1 ps
placed cells, utilization          11,255, 54.4%   46,542, 63.9%
static IR drop (estimate)          0.54%           1.25%
power on the workload (estimate)   26.4 mW         134.9 mW
router and DRC violations          0, 0            0, 0
mutants caught (all, control)      96.7%, 95%      86.7%, 95%
lines and branches covered         100%, 100%      97.3%, 97.0%
=================================  ==============  ==============

The top's power is mostly the macros' (116.7 mW), which is the stated
estimate of 0.8 and 1.0 mW a macro added to the typical-only Liberty's
energy. The two IR drops add to 1.79% of the supply, against the 3% shared
between the levels.

The project's own scripts passed on the same layouts: flat timing of the top
with its four lanes met setup and hold (+11.5 ps at FF) in both modes, the
scan shift checked all 29 chains, no control output was unknown after reset,
and no level uses SLVT cells (``signoff/own_signoff.txt``).

Not judged by either run: the ECO revision, which is not built, and the
lockstep comparison, since the decision loop has not been restructured.
