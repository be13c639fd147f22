Discard ECO
===========

The ECO revision adds the DISCARD bit (CONTROL bit 8) and lets it drive the
read engine's ``discard`` and ``hold`` nets, which the base holds at 0. While
the bit is set, a packet whose record has the error or truncated flag is
released unread and the next packet issues in the same decision. The frozen
RTL and testbench stay as they are. Every RTL and testbench change of the
revision is in ``discard.patch``, which is applied to a copy of the checkout.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/cib_registers.sv``
     - CONTROL bit 8 (``discard_enable``), written with ``wstrb[1]``, read
       back at bit 8, cleared by a ``clk`` reset
   * - ``rtl/cib_control.sv``, ``rtl/cib.sv``
     - carry ``discard_enable`` to the new input of ``u_read_engine``
   * - ``rtl/cib_read_engine.sv``
     - The two ``cib_tie_low`` cells and ``hold_set`` are removed, and
       ``discard_set`` samples ``discard_enable``. ``discard`` is
       ``discard_set`` with a flagged head record, and ``hold`` is set when
       the packet behind a discarded one is flagged too.
   * - ``tb/cib_model_pkg.sv``
     - The model keeps the bit, reads it back, and gives each flagged packet
       the outcome that the setting at its decision calls for.
   * - ``tb/cib_stimulus_pkg.sv``
     - error frames, which close with the error flag in the cycle in which a
       good frame of the same length would close, and traffic that mixes both
   * - ``tb/cib_tb.sv``
     - the discard cases below, and the read-back of bit 8 in the register
       run

A flagged packet behind a discarded one is held for one cycle, so only one
packet is dropped in a decision. It is dropped at the next decision as the new
head. ``rtl/cib_tie_low.sv`` stays in the copy, but nothing instantiates it,
so ``designs/cib_eco.json`` does not list it.

Applying the patch
------------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``models/``, ``tests/``,
``constraints/``, ``design.json`` and ``designs/`` to ``build/eco/source`` and
applies the patch there. To apply it by hand, run this from the root of a copy
of the checkout::

   patch -p1 < eco/discard.patch

The ECO top's sign-off configuration, ``signoff/cib_eco.toml``, reads the
patched copy through ``designs/cib_eco.json``.

Testbench
---------

The sign-off command takes at most twelve runs, so the ECO bench keeps the
twelve runs of the base and adds its cases to them. Each run first does what
it does in the base with DISCARD at 0, and then sets the bit for the cases in
the table. The port enables are written through ``wstrb[0]`` alone and
DISCARD through ``wstrb[1]`` alone, so that neither write changes the other
field.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Cases with DISCARD set
   * - ``workload``
     - none
   * - ``drain``
     - A backlog of 120 single-beat packets, each behind a flagged packet of
       another lane, must drain at one beat a cycle. A backlog of 72
       single-beat packets, each behind a flagged packet of its own lane, is
       drained and its rate printed. Pairs of a flagged and a good packet of
       one lane are held behind a long packet of another lane, and are taken
       in the cycle in which the lane's next record arrives (13 arrival times
       on every lane) and at every position of the lane's spare record ring
       (18 rounds on every lane).
   * - ``latency``
     - Two packets close in one cycle on two ports and the lower one is
       flagged, on every pair of ports. The good packet must leave within
       the idle latency, because it issues in the decision that drops the
       other. Three ports with the two lower ones flagged, and a flagged
       packet between two good ones, may take one cycle more.
   * - ``mixed``
     - DISCARD is set while a flagged packet is being read, which must leave
       whole. It is cleared while three flagged packets wait behind a long
       packet stalled by the packet stream, and all three must leave. It is
       then changed eight times while flagged and good packets stream under
       random ``tready``.
   * - ``rules``
     - every kind of rule break on every port again, with runs of three error
       frames back to back in each lane. No flagged packet may leave.
   * - ``admission``
     - The four admission rounds again. Their packets truncated at a full
       buffer (one of them to length 0) and their force-closed packets are
       dropped, 16 in all, and the later rounds fill the lanes that dropped
       them to the word and packet limits. Then a packet truncated at 128
       words is dropped on every port, and a 1518-byte frame behind it must
       find the words free.
   * - ``ecc``
     - An injection is armed on each lane ahead of an error frame. The frame
       is dropped, the injection is used up, no ECC counter moves and the
       good frame behind it leaves clean.
   * - ``registers``
     - CONTROL reads 0x10F after all ones are written and keeps bit 8 through
       writes without ``wstrb[1]``. Bit 8 is written alone through
       ``wstrb[1]``.
   * - ``reset_core``
     - A one-cycle ``rst_n`` pulse in mid-traffic with flagged packets being
       dropped. CONTROL must read 0 after it, and once the enables are
       written alone, flagged packets must be delivered again.
   * - ``reset_lite``
     - ``lite_rst_n`` with DISCARD set. CONTROL must still read 0x10F.
   * - ``stalls``
     - flagged and good traffic under long and short stalls of both streams,
       and flagged packets among short ones while the record stream stalls
   * - ``zero``
     - 60 steps in which all four ports start and close a packet in the same
       cycles, zero-length in every third step, with a random set of them
       flagged, so that drops, holds and issues meet in one decision

The model gives a flagged packet its outcome when its record beat is sampled,
dropped while DISCARD is set and delivered while it is clear. A write that
changes DISCARD gives the new outcome to every flagged packet whose record
beat was sampled in the cycle before the write's handshake or later, as the
interface specification states. A flagged packet that was already waiting
may follow either setting. The bench takes it as delivered if its first beat
or record is the one on offer, and as dropped otherwise, and then holds both
streams to that outcome.

A stream passes over a dropped packet when a later packet appears on it. When
both streams wait for a flagged packet with nothing valid for 26 cycles (twice
the latency limit), the packet is taken as dropped. The model frees a dropped
packet's words only from then on, so the bench never sends a beat whose
admission depends on a drop that it has not seen yet.

Results
-------

All twelve runs pass on the patched RTL, with their default seed and with
``+seed=1`` to ``+seed=8``. The sign-off command timed them at 1.6 s together
in Verilator. The table gives the default seed.

==============  ======  =======  ===========================================
Run             Cycles  Dropped  Figures with DISCARD set
==============  ======  =======  ===========================================
``workload``    2,804   0        line rate 100%
``drain``       21,232  532      120 beats in 120 ready cycles behind
                                 flagged packets of other lanes, 144 in 156
                                 behind flagged packets of their own lanes
``latency``     1,184   11       12 cycles behind one drop, 13 behind two
                                 (idle latency 12)
``mixed``       14,598  42       38 dropped and 39 delivered while the bit
                                 changed, 12 of them held at a change
``rules``       1,150   129
``admission``   15,956  20       16 dropped in the rounds, 4 cut frames
``ecc``         4,408   4
``registers``   1,868   0
``reset_core``  7,356   17       19 flagged packets delivered after the
                                 reset
``reset_lite``  1,076   0
``stalls``      3,442   135
``zero``        1,930   126
==============  ======  =======  ===========================================

A backlog in which each good packet follows a flagged packet of its own lane
drains at less than one beat a cycle. Each such decision takes two records of
one lane, and a lane delivers one record a cycle to its prefetch, so once the
eight prefetched records are used the pairs issue at most one good packet
every second cycle. In the run above the 64-beat egress FIFO, filled while
the head was held, hides most of that. When the flagged and the good packets
alternate between lanes, the backlog drains at one beat a cycle.

Coverage and mutants
--------------------

The sign-off command's function checks (``--only
design,bench,coverage,mutants``) were run on the patched copy, with a
configuration that names ``designs/cib_eco.json``, and all four pass. The
twelve runs cover 747 of 747 lines and 313 of 313 branches of the RTL. The
mutant draw catches 29 of 30 mutants over all modules and 20 of 20 in control
logic. One more was proved equivalent, the reset value of ``discard_set``,
which nothing can see because the queue is empty in reset. The survivor is the
egress FIFO write clock gate fed an inverted clock, the timing fault that the
specification lists for the base.

A second draw (``--seed 2``, mutants only) catches 26 of 30 and 19 of 20. Its
survivors are these.

=====================================================  ===================================================
Survivor                                               Why the runs do not see it
=====================================================  ===================================================
lane 3 prefetch, bit 3 of ``next_held[2]`` stuck at 0  It is used only when two records retire, which
in ``has_first``                                       leaves at most six, so the bit is always 0. The
                                                       proof did not finish in its minute.
lane 0 buffer macro 6, write clock gate test enable    The macro's write enable still guards every write,
stuck at 1                                             so only power changes.
lane 3 decoder, byte 13 left out of the all-idle test  No rule break puts a stray byte in byte 13 of an
                                                       otherwise idle beat.
lane 2 record FIFO, ``stage_valid`` reset value        listed in the specification for the base
lane 3 decoder, ``idle_above[0]`` stuck at 1           No rule break follows a terminate in byte 0 with
                                                       bytes that are not idle.
=====================================================  ===================================================

The two decoder survivors are gaps of the base bench's rule breaks in the
lane, and the ECO does not touch that logic.

Faults planted in a copy of the patched RTL, one at a time, were caught by the
runs below. With the ``hold`` term removed, eight of the twelve runs fail, the
latency run with these lines, and all twelve pass on the patch as delivered::

   ERROR cycle 740: record of packet 22 (port 2, 33 bytes): 00000005002100000000000000000000, expected 000000020021168daf99a8de01f82005
   ERROR cycle 741: record with no packet expected (000000020021168daf99a8de01f82005)

The last four rows are the base survivors that the specification lists,
planted as it describes them. The order queue and ``next_ready`` ones were not
drawn for the ECO top, and the two prefetch ones were drawn and caught there
too.

===================================================  ====================================================
Fault                                                Runs that fail
===================================================  ====================================================
``hold`` held at 0                                   latency, rules, mixed, admission, ecc, reset_core,
                                                     zero, stalls
``discard_set`` held at 0                            all but workload, registers and reset_lite
CONTROL bit 8 not read back                          registers, reset_lite, ecc, admission
``discard_enable`` kept by a ``clk`` reset           reset_core
truncated flag left out of the head flag test        admission
truncated flag left out of the next flag test        admission
no release count for a dropped packet                drain, admission
no free pointer update for a dropped packet          admission
order queue count, bit 5 stuck at 0 (retire of 2)    drain, stalls
``next_ready`` with ``next_port[1]`` inverted        latency by its own check, and four more runs by the
                                                     prefetch's underflow assertion
lane 0 prefetch ``spare_second`` bit 58 stuck at 1   drain, stalls (every slot), drain (slot 1 alone, as
                                                     drawn)
lane 3 prefetch ``read_slot`` bit 1 stuck at 1 when  drain
one spare record moves
===================================================  ====================================================

The ECO stage
-------------

The ECO is not a new synthesis, and from release 1.3 it changes only the
metal and via layers. ``eco/discard.tcl`` edits the routed base top
(``build/cib/results/asap7/cib/base/6_final.odb``) on its spare cells, and
``make eco`` runs it; ``make final-eco`` then writes its GDS with the flow's
finishing stage, which adds no fill. The specification's sections "Spare
cells" and "Metal-only edit" give the method. In short, the script:

#. reads the rule's cones, which ``eco/discard_cones.sv`` gives at the base
   registers and synthesis maps on the spare functions alone
   (``build/cib_eco/cones/``);
#. finds every base register that the cones read by its source name, and
   stops if one is missing;
#. moves the outputs of ``discard_set`` and ``hold_set`` to new nets that
   take their scan successors' inputs straight, so that the loop's loads
   keep their nets and wires for the cones' outputs;
#. takes the free spare flip-flop nearest to the read data register's bit 8
   as the CONTROL bit, and moves ``discard_set``'s tied input gate and the
   read data register's input to the cones;
#. binds the loop's gates from the outputs back, each to the nearest free
   spare of its function, SLVT first, and the others by the mean place of
   their pins;
#. drives each new net over 40 um from the strongest free spare buffer
   within 15 um of its driver, on M6 and M7;
#. routes the changed nets, then times the extraction of the detailed
   routes (``extract_for_timing``, every net priced) in the ``func`` and
   ``shift`` modes at SS and FF: it takes the base's hold buffers off each
   end left under 5 ps of setup slack where its hold slack allows, and pads
   every end under 5 ps of hold slack with the nearest free spare delay
   cell, routing, extracting and timing again after each step, and writes
   the worst setup and hold of each mode and corner;
#. counts the cells added, removed, resized and moved against the start,
   which must all be 0, and the nets and layers whose wiring changed.

``build/cib_eco/eco_binding.txt`` lists each cone gate and hold delay cell
with its spare and the distance from its pins, and
``build/cib_eco/eco_figures.txt`` the counts, the worst setup and hold of
each mode and corner before and after the hold repair, and any end left
under 5 ps of hold slack with the free delay cell nearest to it.

Release 1.3's ECO asked the timer for the ends under ``5e-12`` in the
session's unit, which is the libraries' ps, so it looked for ends under 0 ps,
and it timed the router's own extraction after the edits, which prices only a
selection of nets. It found no end to pad, and left the scan input of
``u_read_engine.more`` at 2.2 ps on its own extraction and 2.4 ps at sign-off
(DR-44). The margins are now changed to the session's unit before they are
compared.
``hold_set``, its input gate and the two tie cells of the base stay in place,
and ``hold_set`` stays in its scan chain. The chain list of the ECO is the
base's.

Release 1.2's ECO, in commit 0c73f5a, was a placement ECO: it added 67
cells, removed 3, moved 1 and resized 2,463, most of them by threshold swaps
(run record 012).

Figures of the release 1.3 ECO, from ``build/cib_eco/eco_figures.txt``,
``eco_binding.txt`` and the ECO's log in the clean run of commit 6951198,
and of the ECO with the hold repair of DR-44 on the same base (``make
final-eco NUM_CORES=4``). Up to the hold repair both runs bind, buffer and
route the same.

=============================================  ======================================  ======================================
Figure                                         Release 1.3                             With DR-44
=============================================  ======================================  ======================================
cells added, removed, resized, moved           0, 0, 0, 0                              0, 0, 0, 0
cone gates bound to spares                     59, the 41 of the loop all SLVT         the same
distance from the mean of a gate's pins        6.8 um on average, 38.0 um at most      the same
CONTROL bit 8 register                         ``spare_registers_1_flop``, 16.5 um     the same
                                               from ``read_data[8]``
spare buffers on long nets                     9 (6 ``BUFx12f`` at the head            the same
                                               records)
spare delay cells for hold                     0                                       1, ``spare_decision_1_hb1xp67_0``
                                                                                       (SLVT), 4.4 um from
                                                                                       ``u_read_engine.more``
base hold buffers taken off late ends          0                                       0
hold at FF on extracted routes, both modes     not timed (2.2 ps at the scan input     8.9 ps at ``spare_decision_0_flop``
                                               of ``u_read_engine.more``, read         (2.2 ps before the repair)
                                               afterwards)
setup at SS on extracted routes                not timed (16.9 ps, read afterwards)    16.9 ps
nets edited, nets whose wiring changed         119, 373 (M2 to M7 and their vias)      120, 375 (M2 to M7 and their vias)
clock tree, pins, pin order, outline           unchanged                               unchanged
routing violations                             0                                       0
=============================================  ======================================  ======================================
