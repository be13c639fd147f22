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

The ECO is not a new synthesis. ``eco/discard.tcl`` edits the routed base
top (``build/cib/results/asap7/cib/base/6_final.odb``) and ``make eco``
runs it; ``make final-eco`` then fills the result and writes its GDS with
the flow's finishing stage. The lanes' databases and the top's clock tree,
pins and outline stay as they are. The script finds every register it reads
by its source name and changes the netlist in this order:

#. adds the CONTROL bit 8 register beside the read data register, on that
   register's clock leaf, scan enable and scan chain, with its write decode
   (from the request registers of the AXI4-Lite slave), its clear in reset,
   and an OR into bit 8 of the read data register's input;
#. loads the read engine's ``discard_set`` from the new bit in place of its
   tie cell;
#. decodes the head and next ports beside the queue's output stage, and
   tests each head record's error and truncated flags beside its registers,
   so that those registers see only short new loads;
#. puts the decision gates into the spare area south of the queue region:
   one NAND a lane for the head's flag, one AOI22 a lane for the packet
   behind it, and a NAND each in front of the existing ``discard`` and
   ``hold`` nets, which keep their loads and wires;
#. removes ``hold_set``, its reset gate and the tie cell, and closes its
   scan chain over it. Each changed scan input keeps the scan path into it
   with its hold buffers, and only the head of that path moves: to the net
   that fed ``hold_set``'s scan input, and to the new flop's output for the
   flop after the read data register;
#. routes what changed and mends the markers left;
#. moves the cells of the paths that the new logic made late one step
   faster in threshold voltage (RVT to LVT, LVT to SLVT; ``vt_swap.tcl``),
   which adds and moves no cell, on cells with at least 8 ps of hold slack,
   with SLVT up to a fifth of the cells;
#. sizes and buffers what is left on the routed wires, timed at SS and FF,
   with a hold margin just under 0, so that only real hold misses get
   buffers.

The new cells in the read engine and the register block take the places of
fill cells next to what they read; the rest of each fill cell's width is
filled again.

Figures of the edited database, from ``build/cib_eco/eco_figures.txt`` and the
ECO's log, on the base top of release 1.2 (commit 0c73f5a; the build of d64aabc gave the same):

=============================================  ==================================
Figure                                         ECO
=============================================  ==================================
gates and flops of the edit                    66 (65 gates, 1 flip-flop)
cells added, fill cells apart                  67 (the edit and 1 slew buffer)
cells removed                                  3 (``hold_set``, its reset gate,
                                               the discard tie cell)
cells moved                                    1
cells resized                                  2,465, most of them threshold
                                               swaps (1,620 RVT to LVT, 1,833
                                               LVT to SLVT, some cells twice;
                                               none in the clock network)
flip-flops added, removed                      1, 1
scan chains changed                            chain 27 (the new flop, 795),
                                               chain 23 (``hold_set`` out, 793)
nets of the edit                               110
clock tree, pins, pin order, outline           unchanged
routing violations                             0
=============================================  ==================================

After the edits and their routing, the layout tool's timing of the ECO top
read -237.3 ps setup at SS and +8.7 ps hold; the threshold swaps took setup
to +8.9 ps and hold to +3.1 ps, and the repair ended at +11.3 ps setup and
+3.1 ps hold, at SS and FF, with one slew buffer. The loop's worst slack at
SS, by the layout tool's extraction, is +133.1 ps on the base and +31.2 ps on
the ECO revision. The swaps leave clock gates and every cell that drives a
clock net as they are, since the top's clock tree is frozen: a first run
that let them swap 19 clock tree buffers failed the frozen check. Sign-off's own figures, with the frozen check's counts, are in
``runs/signoff/cib_eco.txt``. A first version of the edit, with the port
decode and flag tests in the spare area, let the queue's output stage and
the lane 3 record registers drive wires of 45 to 60 um, and missed by
155 ps; the tests now stand beside their registers (run record 007).
