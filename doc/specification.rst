==========================
Dordogne-CIB specification
==========================

Dordogne-CIB is the packet capture ingress buffer of a 4x100GbE network
monitoring adapter. It takes four 100GbE capture streams from the MAC and
time-stamper, stores each packet with its capture record, and hands whole
packets to one DMA engine in the order in which they started. It is built in
ASAP7 at 1.1 GHz (0.909 ns; releases 1.0 and 1.1 at 1.0 GHz) and holds about
104,000 cells and 56 SRAM macros.

Two revisions are delivered. The base revision delivers every packet. The ECO
revision adds a discard rule in the read engine that releases flagged packets
unread (see `The discard ECO`_). Everything else in this document applies to
both.

What you see at the ports and registers is specified in the interface
specification. This document describes how the design is built and how it is
verified.


Levels and names
================

The top level ``cib`` places the hardened lane partition ``cib_lane`` four
times. The planned cell counts are estimates. The measured counts are those of
the first synthesis, with the lane as a black box at the top.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 36

   * - Level
     - Instances
     - Own cells, planned
     - Own cells, measured
     - Macros
   * - ``cib_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000
     - 8,645
     - 9 packet buffer and 2 record FIFO (``fakeregfile_128x64``)
   * - ``cib``
     - top
     - 16,000 (its registers suggest 21,000 to 25,000)
     - 34,215
     - 12 egress FIFO (``fakeregfile_64x64``)

The top contains these instances besides the lanes: ``u_order_queue``,
``u_read_engine``, ``u_crossbar``, ``u_egress_fifo``, and ``u_control``, which
holds ``u_reset``, ``u_axil_slave`` and ``u_registers``. SRAMs, clock gates,
synchronizers and tie cells are used only through their wrappers
(``cib_ram``, ``cib_clock_gate``, ``cib_sync``, ``cib_tie_low``).

Constants used by several units are in the package ``cib_pkg``.

==========================  ==================================  ==========================================
Constant                    Value                               Use
==========================  ==================================  ==========================================
``ORDER_DEPTH``             512                                 arrival-order queue entries
``LANE_PACKETS``            ``ORDER_DEPTH``/4                   packets a lane may hold
``REC_CREDITS``             8                                   prefetch records per lane
``LANE_SCAN_CHAINS``        4                                   scan chains of one lane
``TOP_SCAN_CHAINS``         13                                  the top's chains (12 ``clk``, 1 ``lite_clk``)
``SCAN_CHAINS``             29                                  scan port width of the top
==========================  ==================================  ==========================================

``ORDER_DEPTH`` moves area more than any other parameter. Values from 256 to
512 were acceptable, and 512 was kept after the first synthesis. A queue of
256 entries would take about 3,000 cells off the top and move the total
further from the planned 104,000. The CONFIG register reports the value.

The sign-off configurations are ``signoff/cib_lane.toml``, ``signoff/cib.toml``
and ``signoff/cib_eco.toml``. Each includes the locked limits of its level
(``signoff/cib_lane.limits.toml`` or ``signoff/cib.limits.toml``).


Lane partition
==============

A lane serves one port. It registers the ingress beat at its west edge, where
the command decoder classifies the 16 bytes of a beat as start of packet,
terminate, start of record, idle or data, and checks the stream rules. The
framer follows the stream whatever the port enable, splits each packet from
its trailing record, counts its length, admits or refuses it at its start
beat, and closes it with the error flag on a broken rule or a port disable.
Only admitted packets pulse ``ord_start`` to the top and get a record, so
every queue entry has exactly one record.

The packer drops the start byte by a fixed one-byte realignment and widens
16-byte chunks into 512-bit words. The encoder adds SEC-DED (72,64) to each of
the eight 64-bit groups, and the 576-bit word is written into the packet
buffer (128 words in nine macros, 8 KB of data a lane). Each packet starts on
a new word. When a packet needs a new word and all 128 words are held, the
packet is cut there and flagged as truncated.

Records go into the record FIFO (two macros, 128 entries) and are pushed to
the top against credits. A closing record goes straight into the lane's
record output register only when the FIFO is empty, no FIFO read is in
flight, and a credit is held. Otherwise it is written into the FIFO, so
records leave in order (DR-15).

The top reads a word by address, or sends an empty read for a packet that
stored no word. An empty read reads no macro and returns zeros with no ECC
flag (DR-7). The lane corrects single-bit errors, flags double-bit errors per
group and returns 512 data bits and ``rd_fatal`` from registers at its east
edge. ``rd_data`` loads only with a read, empty or not, and holds its value
while ``rd_data_valid`` is low. In release 1.3 it returned to zeros between
reads, so this lane port differs from release 1.3, while the top's ports do
not in any cycle. The syndrome stage loads only when the macros were read.
The read's empty flag (``syndrome_word``) stays on the free-running clock
beside it and clears ``rd_data``, ``rd_fatal`` and both ECC events, so an
empty read returns zeros and no flag whatever the syndrome stage still holds,
from the first read after reset on (DR-46). ``rd_fatal`` is low while
``rd_data_valid`` is low. The lane writes a word into its packet buffer only
after the top's free pointer has passed it.

Lane record (``rec_data[113:0]``):

==========  =========================================================
Bits        Field
==========  =========================================================
[15:0]      id
[79:16]     timestamp
[95:80]     length (bytes stored)
[103:96]    start pointer (bit 7 lap, [6:0] word)
[111:104]   end pointer, one past the last word written
[112]       error
[113]       truncated
==========  =========================================================

A packet holds end minus start (mod 256) words, 0 to 128. The lap bit tells a
packet that fills all 128 words from an empty one (DR-1).

Lane ports. Every port except the ingress, the clock and the scan ports is
registered inside the lane at its edge and driven from, or captured by, a
register in the top.

===========================  ======  =====  ===========================================
Port                         Dir     Width  Use
===========================  ======  =====  ===========================================
``clk``                      in      1      core clock
``rst``                      in      1      synchronous, active high, from a top register
``scan_en``                  in      1
``scan_in``, ``scan_out``    in/out  4      ``LANE_SCAN_CHAINS``
``rx_valid``                 in      1      west edge
``rx_data``                  in      128    west edge
``rx_ctrl``                  in      16     west edge
``cfg_enable``               in      1      port enable (level)
``cfg_inject``               in      1      one-cycle pulse, arms one injection
``cfg_inject_double``        in      1      double-bit injection, taken with the arm
``ord_start``                out     1      a packet was admitted
``ev_packet``                out     1      counter events, one pulse each
``ev_truncated``             out     1
``ev_error``                 out     1
``ev_ecc_corrected``         out     1      per word read
``ev_ecc_uncorrectable``     out     1      per word read
``rec_valid``                out     1      one record a cycle at most, against credit
``rec_data``                 out     114    record above
``rec_credit``               in      2      0 to 2 prefetch entries freed this cycle
``rd_valid``                 in      1      a read this cycle
``rd_empty``                 in      1      with ``rd_valid``, an empty read
``rd_addr``                  in      7      word address
``rd_data_valid``            out     1
``rd_data``                  out     512    corrected data, held while ``rd_data_valid`` is low
``rd_fatal``                 out     1      an uncorrectable group in this word
``free_ptr``                 in      8      the top's free pointer for this lane
``release_count``            in      2      0 to 2 packets released this cycle
===========================  ======  =====  ===========================================

Counts of up to two on ``rec_credit`` and ``release_count`` are there for the
ECO, so the frozen lanes serve both revisions.


Top level
=========

Arrival-order queue
-------------------

``u_order_queue`` holds ``ORDER_DEPTH`` two-bit port numbers. It writes up to
four entries a cycle from the lanes' ``ord_start`` pulses, lowest port first.
The pulses reach the top with equal latency from all lanes, so starts in the
same cycle keep the port order. The queue is built of four banks of 128 rows,
written in turn, one row of a bank a cycle. Its output
stage holds four entries in registers and is refilled up to two a cycle, so
the head and the next entry are always registers. Because a lane admits
at most ``LANE_PACKETS`` packets, the queue cannot overflow. Each bank's
two-bit rows are clocked in groups of 8 through a ``cib_clock_gate`` that
opens only when the bank writes a row of its group; the enable is the bank's
write and the top four bits of its write row, from the queue's own
registers on the write side, which no retire reaches.

Read engine
-----------

``u_read_engine`` holds a prefetch FIFO of ``REC_CREDITS`` records for each
lane, which covers the credit round trip, so one lane alone can supply a
record every cycle. The first two records of each lane are registers, and two
can be retired in one cycle.

Each cycle the engine sends one read. It is the next read of the current
packet, or, once that packet has no read left, the first read of the next
packet, which is the decision. The decision loop is one cycle and is not
pipelined. In it:

* the queue head names the lane, and that lane's first record must be
  present,
* both egress FIFOs must have credit,
* the read pointer is loaded from the record's start and the beat count from
  its end and length,
* the first read, or an empty read, is sent,
* the queue entry and the record are retired, with a credit back to the lane,
* the finished packet's lane gets its free pointer set to that packet's end
  pointer, one edge after its last read.

The free pointer is loaded, not incremented, so two releases in one cycle
need only a priority select. A zero-length or fully truncated packet is still
sent as one empty read, so the packet and record streams stay in step.

The loop must keep at least 10% of the period (100 ps) as slack at the slow
corner, and spare cells stand among the decision gates for the ECO. The
constraints name the loop's registers (the queue's output stage, the
prefetched head records, the read pointer, beat count, free pointers and
credits, and the discard and hold registers), and the flow closes them
against 100 ps more setup uncertainty than sign-off uses. The paths from the
discard and hold registers are closed 330 ps early (``DISCARD_RESERVE``),
because the metal-only ECO puts its cones in front of them, with the head
records' flags from up to 230 um away. Releases 1.0 to 1.2 closed them 250 ps
early, which left the metal-only ECO 94 ps short, and 400 ps took the base's
own loop margin down to 65.6 ps (run record 013). Two more reserves serve
the ECO. The flow closes the register block's read data 150 ps early
(``READ_DATA_RESERVE``), since the ECO reads its CONTROL bit through spare
gates in front of ``read_data[8]`` and decodes its write from
``request_word``: release 1.4's first base kept 69 to 77 ps there, the ECO
cost 117 ps, and it missed by 40.1 ps. The head record flag registers, which
the ECO's flag tests load, are ``SDFHx4`` (``SPARE_FLAG_MASTER``), set after
global placement and held at that size once the tree is built, because the
repairs size them by their base loads alone: that base's lane 0 flag was an
``SDFHx1`` and drove the ECO's load with a 232 ps edge (run record 014).
``flow/scripts/report_loop.tcl``
reports the group on the routed top and fails under 100 ps. Any later
restructuring of the loop must keep the cycle-by-cycle behavior of all ports
(see `Lockstep comparison`_).

Crossbar and egress
-------------------

``u_crossbar`` is a pipelined 4:1 tree. Lanes 0 and 1 are muxed beside their
east edges, lanes 2 and 3 beside theirs, and the final 2:1 stands at the
egress FIFO. The beat description (port, last, byte count) travels with the
read so that data and description meet at the final level, where ``tkeep``
is formed and bytes past the end are cleared. Each pair register loads only
with a beat of its own two lanes, the beat description only with a beat, and
the output registers only with a beat at the final level; between beats they
hold, and the egress FIFO takes the output registers only with their valid.
The read engine's beat registers are the stage that meets the lanes' read
data registers, so ``beat_valid`` is high in exactly the cycles in which the
selected lane's ``rd_data_valid`` is, and a pair register loads the word that
its lane returns in that cycle. The assertion ``lane_in_step`` of
``u_crossbar`` holds them in step in every run (DR-47).

``u_egress_fifo`` is 64 words deep. Ten macros hold the packet beat (512 data,
64 keep, last and 3 user bits, 580 of 640 bits) and two hold records. Each
stream has a separate read side, ``tready`` and a three-entry output
stage at the east edge. A macro read takes one cycle to issue and one to
return, so each side issues reads from the count of words held plus reads in
flight. Two entries would give two beats in three cycles after a stall (DR-2).
A stream bypasses its macros only when they and their reads in flight are
empty. The read engine issues only against credit for both FIFOs (64 each).

Registers and register port
---------------------------

``u_registers`` runs on ``clk`` and holds the port enables, the counters and
the error injection control. ``u_axil_slave`` runs on ``lite_clk`` and hands
each transfer to the register block over synchronous paths. The ``clk``
domain follows the phase of ``lite_clk`` from a toggle register in the
``lite_clk`` domain and takes each request once, on the first ``clk`` edge
after the ``lite_clk`` edge that launched it (DR-11). Status that goes the
other way is held, not pulsed.


Pipeline and latency
====================

The latency limit is 13 cycles from the ingress beat that closes a record to
that packet's first egress beat, with the block idle. The interface
specification defines how it is counted at the ports. The plan takes 12
cycles, which leaves one spare for the ECC decode or a wire if timing needs
it (DR-9).

=====  ==========================================================================
Edge   Stage
=====  ==========================================================================
0      lane input register takes the record beat
1      decode
2      record complete in the lane record output register (FIFO bypassed)
3      top prefetch register
4      decision, top read register
5      lane read address register
6      macro read
7      ECC corrected data
8      lane read data output register
9      crossbar first level
10     crossbar final level, egress FIFO bypass
11     output stage, ``tvalid`` on the pins in cycle 12
=====  ==========================================================================

The last data word of a packet must be in its macro before the read at edge
6. The terminate beat comes at least one cycle before the record beat, so
the lane's write path may take up to six edges from its input register to
the macro write.

``FIGURE idle_latency_cycles`` from the bench gives the measured figure.


Clocking
========

``clk`` (0.909 ns) is the core clock. ``lite_clk`` (1.818 ns) clocks the AXI4-Lite
slave. It is divided from ``clk`` outside the block with rising edges aligned,
so the paths between the two domains are synchronous and are timed in one
``clk`` period. The SDC declares the two clocks as related. The period is one
setting, ``clk_period`` in ``constraints/period.tcl``, which both levels'
constraints read; ``make period-check`` holds ``design.json`` and
``designs/*.json`` to it. Releases 1.0 and 1.1 ran at 1.0 ns; a layout that
meets 0.909 ns meets 1.0 ns too, since the port budgets are absolute times,
a longer period only adds setup slack and hold does not depend on it.

The top tree starts at the ``clk`` pin on the north edge. It drives the top's
registers, the clock gates of its twelve macros and the four lane clock pins.
The lane clock pins are taken from an earlier point of the tree, about one
lane insertion delay ahead of the top's leaves, and each gets delay buffers
until the lane's registers, one lane insertion delay behind the pin, are no
more than half a delay step (``CLOCK_DELAY_STEP``, 31 ps) ahead of the top's
registers. No lag is added on purpose (review case DR-27). A delay buffer at
a lane clock pin takes 44 to 49 ps, more than the step, so the lanes'
registers end 8 to 22 ps after the top's in the clock tree stage of
release 1.4's run of commit e569846 (23 to 32 ps in release 1.2; lines
FLW-0956 of its log). That costs the
lane-to-top paths up to 22 ps and
gives it to the top-to-lane paths; the decision loop has no lane register and
does not see it. Flat timing across the hierarchy checks the result.

Each macro clock (``rclk`` and ``wclk``) passes a clock gate enabled by its
read or write enable, with ``scan_en`` as its test enable. The kit's Liberty
charges 1.345 pJ on every edge of both clocks, so an ungated macro would draw
about 5.5 mW (DR-6). The gates join the register tree after it is built.

``lite_clk`` has its own small tree, delayed at its root until its registers
are clocked ``LITE_CLOCK_LAG`` (15 ps) after the ``clk`` registers of the
register block at SS, within half a delay step, because the crossing paths
have only one ``clk`` period. The delay buffers shrink more than the ``clk``
tree's wires from SS to FF, so the lag keeps ``lite_clk`` from arriving early
at FF, where hold repair would pad the register block's request paths
(``flow/cib/cts.mk``).

The built trees give these figures at the slow corner, from the sign-off
runs of release 1.4's clean run of commit e569846 (both revisions read the
same within 0.1 ps), the lane insertion delay from the lane's slow view and
the lane clock pins from the clock tree stage's log. The tree stage times
placement wires, so its arrivals run about 80 ps later than sign-off's on
the routed top. The register clock gates of release 1.4 made the lane's tree
52 ps longer than release 1.2's and doubled the top's skew, most of it
between gated and free leaves (DR-51).

==========================================================  ==================
Figure                                                      Value
==========================================================  ==================
lane insertion delay to its registers, no driving cell      202 ps
lane clock skew                                             15.5 ps
top ``clk`` mean arrival at its registers (sign-off)        442.8 ps
top ``lite_clk`` mean arrival at its registers (sign-off)   427.8 ps
lane clock pins at the tap, then after one delay buffer     287 to 300 ps,
                                                            332 to 345 ps
lane registers after the top's registers (clock tree log)   8 to 22 ps
top clock skew, port register skew                          96.2, 34.3 ps
worst register clock slew at the typical corner             25.3 ps
==========================================================  ==================

The macro clock gates are ICGx4 in the layout, upsized from the ICGx1 of the
netlist, because the 25 fF macro clock pin gave a 386 ps edge behind ICGx1.
In the lane they hang from one tap buffer at the clock root. At the top each
hangs from the nearest branch above the leaves that is reached from the
clock port through buffers alone, never from behind a register clock gate.

Register clock gates
--------------------

Synthesis gates every register bank of at least eight bits that shares one
enable (``SYNTH_CLOCK_GATE_BITS``), with ICGx1 cells whose test enable the
layout puts on ``scan_en``. A register that loads every cycle, or a bank
narrower than eight bits, stays on the free-running clock, where a
flip-flop costs about 2 uW at the workload. Release 1.4 gives such
registers enables, each from a register or a short cone of registers, and
none from the decision loop's paths:

* lane read port (``u_read`` of ``cib_lane``): the syndrome stage (512 data
  and 64 syndrome bits) loads only when the macros were read
  (``macro_word``), and ``rd_data`` only with a read (``syndrome_valid``),
  holding between reads. Synthesis adds 136 clock gates to the lane, one for
  every eight of these 1,088 flip-flops, which now clock on about 14% of
  cycles at the workload.
* crossbar (``u_crossbar``): each pair register (512 data bits and the fatal
  flag) loads only with a beat of its own two lanes (``beat_valid`` and
  ``beat_port[1]`` from the read engine's beat registers, through one gate),
  the beat description only with ``beat_valid`` and the output registers (580
  bits) only with ``level_valid``. Synthesis adds 205 clock gates to the top.
  At the workload, where the engine reads on about 57% of cycles, each pair
  register clocks on about 29% of cycles and the rest on about 57%.
* arrival-order queue (``u_order_queue``): its 1,024 row flip-flops, two-bit
  rows that synthesis leaves ungated, are clocked through 64 explicit clock
  gates (``cib_clock_gate``, ``scan_en`` on the test enable), one for 8 rows
  (16 flip-flops) of a bank. A gate opens only in a cycle in which its bank
  writes one of its rows: at the workload a bank writes on about 11% of
  cycles, fewer than the 14% of cycles with a record in each lane, because
  entries that go straight to the output stage while the array is empty are
  not written. Each gate opens on under 1%, and the 64 gates' own clock pins
  remain. Each bank has its own write row, so a group of starts that crosses
  a group of rows opens the gate of each row written (DR-55). With 16 rows a gate, synthesis's estimate of the layout (FLOW-040)
  started the discard register's paths, which are closed by an absolute
  reserve, 24 ps later than in release 1.3 (411 against 387 ps) and missed
  the clock by 35 ps; with 8 rows they start at 360 ps and the estimate
  misses by 9 ps, as release 1.3's does.
* lane packer (``u_packer`` of ``cib_lane``): the chunk registers (138 bits)
  load only when the framer emits a chunk (``chunk_emit``, a short cone of
  the framer's registers) and the store stage (155 bits) only with
  ``chunk_valid``; the macros take the store stage only with their write
  enables, which ``chunk_valid`` sets. Synthesis adds 38 clock gates; at the
  workload both stages clock on about 57% of cycles.
* lane record FIFO (``u_record_fifo`` of ``cib_lane``): the macro write
  stage (record and address, 121 bits) is clocked through one explicit
  clock gate enabled by ``record_valid``, about 14% of cycles at the
  workload. One gate, where synthesis would put one for every eight bits,
  keeps the load on ``record_valid``, which lies on the lane's record path
  into the FIFO's write pointer, at one pin.

The workload figures are from the bench's ``+test=workload`` run. Every new
gate hangs from the register tree as the inferred gates do, and the clock
tree stage builds a branch behind each. Left on the free-running clock are
the read engine's prefetched head records (``first`` and ``second``, 912
flip-flops), whose load is the loop's retire decision, so that a gate would
put the loop on a clock gate's enable; the lane decoder's beat register,
which would load with ``rx_valid``, high on 86% of the workload's cycles,
so that its 18 gates would cost about what they save; and the lane's
ingress registers, whose only enable is the ``rx_valid`` pin within the
ingress budget.

Every valid, write enable and empty flag stays on the free-running clock
with its reset: ``rd_data_valid``, ``syndrome_word``, the packer's
``store_enable``, the record FIFO's ``stage_valid``, ``level_valid`` and
``out_valid``. The gated registers hold data alone and have no reset, so
they are unknown until their first load, and every control output is known
from reset on (the four-state check, DR-52). The carry of the packer's
one-byte realignment (``pending_bytes``) is not gated.

Each gate's enable must meet the gate's setup at SS, and sign-off times these
clock gating checks with the other setup checks. The layout places each gate
by its bank, and the tree builds its branch behind it. Synthesis gates and
the explicit ones alike have ``scan_en`` on their test enable, so every bank
shifts in ``shift`` mode (the scan shift simulation through every chain).
The spare flip-flops that the discard ECO uses stand on ungated leaves
(``flow/scripts/top_spares.tcl``), so no gate of this release stands between
them and the clock (DR-54).

Resets
======

``rst_n`` resets the ``clk`` domain and ``lite_rst_n`` the ``lite_clk``
domain. Both are asynchronous and active low at the pins. Each passes a
two-stage synchronizer, and the logic behind uses synchronous resets only
(ASAP7 has no scan flip-flop with an asynchronous reset). The interface
specification says what each reset does at the ports.

The ``clk`` reset is stretched and distributed by ``u_reset`` as below. Edge 1
is the first ``clk`` edge at which the synchronizer samples the pin low (for
assertion) or high (for release). The edges come from the RTL and are checked
by the bench at the ports.

=====  ======================================  =================================================
Edge   Assertion                               Release
=====  ======================================  =================================================
1      synchronizer first stage                synchronizer first stage
2      synchronizer output                     synchronizer output, stretch count starts
3      early reset, register port closes       early reset held by the stretch count
4      middle stage                            held
5      lane reset register                     held
6      core reset, lane edge registers         early reset ends
7      top and lanes take their reset values   middle stage ends
8                                              lane reset register ends
9                                              core reset and lane edge registers end
10                                             top and lanes run, register port may open
=====  ======================================  =================================================

The stretch count reloads while the synchronized pin is low, so a pulse seen
on one edge still gives four cycles of reset at the top and the lanes
(DR-10). The lanes and the top leave reset on the same edge, never the top
first, so no stale queue entry can meet a lane's records.

The register port is closed while the early reset or the core reset is
active. It closes at the early reset, three edges before the register block
is reset. A transfer whose ready was raised just before the port closed
completes one ``lite_clk`` cycle later and reaches the register block on the
following ``clk`` edge, while the block is still running (DR-5). Keeping the
port closed until the core reset has ended makes the release safe at either
``lite_clk`` phase (DR-16).

The ``lite_clk`` reset has a separate two-stage synchronizer and one more
register. The slave stops accepting transfers once the synchronizer output
is low, and takes its reset values two ``lite_clk`` edges later.


Modes and scan
==============

There are two modes. In ``func`` the clocks run at their periods and
``scan_en`` is 0. In ``shift`` both clocks run at 10 ns (100 MHz) and
``scan_en`` is held at 1.

Every flip-flop is a scan flip-flop, and every clock gate has ``scan_en`` on
its test enable. Chains stay within one clock domain and no chain is longer
than about 1,000 flip-flops. In the RTL ``scan_in`` is unread and
``scan_out`` is tied to 0. The chains are stitched in the layout.

============================  ===========================================================
Chains                        Top scan port bits
============================  ===========================================================
lane p, 4 on ``clk``          ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``, straight to the lane
top, 12 on ``clk``            ``[27:16]``
top, 1 on ``lite_clk``        ``[28]``
============================  ===========================================================

The first synthesis counted 2,160 flip-flops in a lane and 9,582 at the top,
so four lane chains hold about 540 each and twelve top ``clk`` chains about
790 each. The reset synchronizer flip-flops are
not scan flip-flops and stay off the chains.


Floorplan
=========

The outlines were fixed from the first synthesis of the full RTL. ASAP7 rows
are 0.27 um high and sites 0.054 um wide, and every size below is a whole
number of rows or sites.

Lane outline
------------

The lane's utilization (standard cells, taps and macros over the core) is
held to 53% as placed, with scan flip-flops, taps and port buffers in. The
first synthesis alone filled a 90.72 um core to 52.4%, but the scan swap
(+1.9 points) and the port buffers (+0.9 points) took it to 55.7% once
placed, so the core was grown to the next step under 53%.

===========================================  ==============
Item                                         Value
===========================================  ==============
standard cells as placed, with taps          about 1,500 um²
macros, 11 at 8.36 x 33.6 um                 3,090 um²
core, square (346 rows of 1,730 sites)       93.42 x 93.42 um
utilization as placed                        52.6%
die, with a 1.08 um (four-row) margin        95.58 x 95.58 um
===========================================  ==============

Clock tree, hold buffers and routing repair bring the routed lane to about 54%.

Lane macros
-----------

Each ``fakeregfile_128x64`` has all its signal pins on its west edge at R0,
on M4. Three macros with 2.16 um between them need 105.1 um, more than the
core, so the eleven macros stand in six columns of two, flush with the core's
north and south edges. That leaves a 26 um band across the middle of the lane
for the framer, the packer, the encoder and the record logic.

Columns are placed MY, R0, MY, R0, MY, R0 from the west. Each MY column faces
the R0 column east of it across a channel, which holds the write and read
registers of those four macros. An R0 column and the MY column east of it
stand back to back. The 43.26 um left over from the macro columns is shared
as follows.

======================================================  =========
Item                                                    Width, um
======================================================  =========
west band (ingress registers and decoder)               6.05
three channels                                          8.48 each
east band (read-out, record FIFO and port registers)    11.78
six macro columns                                       50.16
total                                                   93.42
======================================================  =========

Each macro has a 1.08 um halo.

Lane pins
---------

The ingress pins (``rx_*``) are on the west edge, byte 0 at the north. Every
other pin is on the east edge. From north to south that is read data, then
``clk``, ``rst`` and ``scan_en``, then records, reads, releases, events and
settings, then the scan chains. All lane pins are on M4.

Top outline
-----------

The four lanes stand in one column on the west edge, lane 0 at the north.
Lanes 0 and 1 are placed R0 and lanes 2 and 3 MX (mirrored north to south),
so that the record and control pins of every lane, which are at the south end
of the east edge, face the read engine at mid-height. Mirroring keeps every
pin on its edge. The die height follows from the column, and the width from
the data flow east of it.

===============================================================  ==========
Item                                                             Value, um
===============================================================  ==========
four lanes                                                       382.32
five gaps (die edge, between lanes, die edge) of 5.40 (20 rows)  27.00
die height                                                       409.32
west gap (ingress port buffers)                                  5.40
lane                                                             95.58
east channel and band (crossbar, queue, read engine, control)    39.66
halo west of the FIFO column                                     1.08
egress FIFO column, R0, with its track alignment                 8.40
core margin                                                      1.08
die width                                                        151.20
===============================================================  ==========

The die is 61,889 um², 16.4% less than the 74,046 um² of release 1.0. Three
figures set the width of the band east of the lanes.

Cell area
  The top's own standard cells took 6,828 um² as placed in release 1.0,
  7,044 um² in release 1.1 and take 7,096 um² in release 1.2, clock tree,
  scan and repair buffers included (``make cell-count``). The core east of the lanes is
  49.14 x 407.16 um, and with the FIFO macros taken out it leaves
  17,199 um², so the top's cells fill 41% of it, against 23% at the old
  width. At 140.40 um the regions below left too little room for the other
  cells, and placement stopped (region utilization 160%).

Vertical tracks at mid-height
  The read data of the north lanes runs south to the FIFO macros below
  mid-height, that of the south lanes runs north, and the north lanes'
  records run south to the read engine. In the placed 151.20 um die,
  1,374 nets cross the line at mid-height east of the lanes, against 2,992
  vertical tracks on M3, M5 and M7 there (M3 not over the FIFO column), or
  46% before the supply straps take their share. At 145.80 um the share is
  51%, and that die ended global routing 104 ps short, with the decision
  loop estimated at 15 ps against the 100 ps asked (run record 009).

Egress FIFO and output stages
  The twelve ``fakeregfile_64x64`` stand in one column, each 28.00 um tall
  on a 28.08 um pitch (whole M4 tracks, 80 nm apart, over the end-of-line
  spacing of their M4 blockages), 336.96 um in all, centered on the die's
  height. Each macro's 64 bits of final crossbar
  level and three-entry output stage (256 registers and about 460 gates)
  are held in a 10.8 um strip west of the macro, beside both the macro's
  pins and the egress pins of the same bits.

The band is arranged by the data flow. Each first crossbar level is held in
the 5.4 um channel east of the lanes, between the read data pins of its two
lanes (lanes 0 and 1 north of the queue, lanes 2 and 3 south of it), so
that only its output runs on to the FIFO strip. The order queue's
registers, and the gates that serve only them, are held in a region 70 um
high at mid-height between the channel and the FIFO strip, beside the read
engine. Spread over the band, its refill path was 114 ps short. Gates are
taken into a region only where they serve its registers alone, and
registers never, so that no region pulls in the next stage of another. The
placer keeps other cells out of a region as well, so each region is sized
to what it holds, at about half full. With the crossbar regions 16.2 um
wide and the queue's 90 um high, they shut the read engine out of a third
of the band, and the decision loop's prefetched records stood near the
die's ends.
All regions are released before the clock tree is built, so that leaf
buffers can stand beside their registers, and no leaf cluster is wider than
8 um. Soft blockages keep cells out of the channels between the lanes and
out of the west channel, which holds only the ingress port buffers.

Every channel of the lane column is 5.4 um wide, within the 12 um limit.
Releases 1.0 to 1.2 kept a spare area of 8.0 x 5.4 um free by a placement
blockage just south of the queue region for the ECO's decision gates. From
release 1.3 the spare cells take its place (see `Spare cells`_).

Top pins
--------

===================================================  ======================================
Pins                                                 Edge
===================================================  ======================================
``rxP_*`` (145 a port)                               west, beside lane p, in bit order
``m_axis_pkt_*``, ``m_axis_rec_*`` (712)             east, beside each stream's macros, in FIFO bit order
``s_axil_*`` (98)                                    north, above the register block
``clk``, ``rst_n``, ``lite_clk``, ``lite_rst_n``     north
``scan_en``, ``scan_in``, ``scan_out`` (59)          south
===================================================  ======================================

Each stream's egress pins stand beside the macros that hold its bits, with
its valid and ready at the middle of its bits, where its output stage's
control stands.


Power grid
==========

The lane grid has M1 and M2 rails along the rows and M5 and M6 straps. Its
supply pins are its M6 straps. The M5 straps drop onto the macros' M4 supply
bars through the halos. Lanes route on M1 to M6.

The top uses the same rails and M5 and M6 straps outside the lanes, and adds M7
straps across the die. These are its supply pins and drop onto the lanes' M6
pins. The top routes on M1 to M7.

Static IR drop is limited to 3% of the supply per rail. Because the drops of
the two levels add, each level gets 1.5%, the lane from its M6 pins to its
cells and the top from its M7 pins to its cells and to the lane pins.

The sign-off power adds an estimated 1.0 mW for each ``fakeregfile_128x64``
(11 mW a lane) and 0.8 mW for each ``fakeregfile_64x64`` (9.6 mW at the top)
to what their typical-only Liberty gives. Power and drop are therefore
estimates. The workload run gives the activity.

At most 25% of the cells of each level are SLVT, for the card's power budget.

The threshold voltages follow the paths. Synthesis maps to LVT and RVT, LVT
first, so flops and the clock tree are LVT. At 0.909 ns the top's late paths
are over 85% cell delay (run record 011), so the top's layout flow also loads
the kit's SLVT libraries: its timing repair swaps late cells, and after
routing ``vt_swap.tcl`` moves every cell of each path under 20 ps of setup
slack one step faster (RVT to LVT, LVT to SLVT), SLVT up to a fifth of the
cells. The placement ECO of release 1.2 did the same on the paths that its
logic made late. The metal-only ECO of release 1.3 swaps no cell. The lane,
which meets 0.909 ns with LVT and RVT, keeps them. The SLVT and LVT shares of
each level and the leakage are in run record 011 and the README; the layout
target check holds each level to 25% SLVT. Since release 1.4 a threshold
voltage recovery after the routed repair moves every cell back that its
slack allows (see "Power").

The swaps are needed because timing repair goes by the worst end, and leaves
ends that are within reach while a worse one stays behind. The kit's
flavors of a cell share their footprint and pins, so a swap changes no wire.
Each round takes the endpoints under ``VT_SWAP_MARGIN`` (20 ps) of setup
slack and swaps every cell on their worst paths one step. The 20 ps cover
the spread of about 20 ps that the same flow showed from one run to the
next. A round reads at most ``VT_SWAP_PATHS`` (5,000) endpoints, more than
the 1,026 under 100 ps of release 1.1's top at 0.909 ns, and at most
``VT_SWAP_ROUNDS`` (8) rounds run. The swaps stop sooner when no endpoint is
under the aim or a round swaps nothing. ``VT_SLVT_SHARE`` (0.20) keeps SLVT
to a fifth of the standard cells, inside the 25% that the level may have.
The settings are in ``flow/cib/route.mk``.

A swap on the launch clock path of a late end moves the clock buffers and
gates above that register, and so every register below them. The integrator
counts the port budgets from the mean clock arrival, and sign-off holds the
registers on port paths within 5% of the period (45.45 ps) of it. In release
1.4's second run the swap clocked 38 registers of the egress output stage
51.7 ps early. The top therefore checks the swap's clock cells once, after
the last swap round and before the routed repair (``vt_port_skew_guard``).
At SS and FF it takes the mean arrival of each clock over every register,
macros and clock gates aside, with the same arrival procedures that the
constraints use for the port budgets. Each register on a port path more than
``VT_PORT_SKEW_BAR`` (36 ps) before its clock's mean has the swapped clock
cell nearest its leaf moved back one threshold voltage, never past the one
that it had before the swap. The mean is taken again each round, for at most
``VT_PORT_SKEW_ROUNDS`` (12) rounds, and the log warns when an early register
has no swapped cell left above it. A clock gate's threshold voltage also sets
the setup time of its own enable, so a gate is moved back only where its
enable keeps its setup slack above 0 ps (``VT_PORT_SKEW_GATE_SLACK``) or
loses none; otherwise the next swapped cell above it is taken. The repair
that follows works every end, the gates' enables included, toward a 10 ps
setup margin, and times hold at SS and FF with the scan enable free, so
that shift paths are repaired too. Late registers are only reported.

The bar leaves 9.5 ps of the 45.45 ps for the repair and for sign-off's
extraction. The flow's reading and sign-off's have differed by at most
0.6 ps: -51.1 against -51.7 ps on the second run's layout, -35.6 against
-36.2 ps on the third's and -34.6 against -34.3 ps on the fourth's. On that
layout the guard moved 16 clock cells back and kept 32 gates for their
enables. The clock swaps that serve the discard and hold registers, which
sit on no port path, stay, and so do some on designed delays: the six
``lite_clk`` delay buffers (``CLOCK_DELAY_CELL``, RVT when placed) are LVT in
the signed-off top, which shortens ``LITE_CLOCK_LAG`` (review case DR-65).
The lane clock pins' delay buffers stayed RVT. The clock network's leakage
is 2 uW of the block's 7.364 mW (own power report), so the swaps that stay
cost no leakage of note.

A cell with a pin under ``VT_HOLD_GUARD`` of hold slack keeps its threshold
voltage, because a faster cell there would only send hold repair to pad the
path again. The base's guard is -1000 ps, which lets every cell be swapped.
The repair that follows pads hold, and the base has no cell budget.
A guard of 0 left three RVT cells on the ``tready`` path to the record
output stage, 16.6 ps short at the end of the flow. Release 1.2's ECO used a
guard of 8 ps, because each hold buffer counted against its 300 cells, and
left every cell of the clock network as it was.

Before the swaps, in the edit that buffers the scan inputs at the lane pins,
the top takes hold buffers off its late paths (``flow/scripts/hold_trim.tcl``).
Hold repair at the clock tree and global route stages pads paths for the
skew and wires that it sees then, and on the routed top some of that padding
is no longer needed. On a late path it costs setup. At 0.909 ns three hold
buffers at a prefetched record bit took 106 ps from the decision loop, with
115 ps of hold slack behind them at FF. The edit reads the worst paths of up
to ``HOLD_TRIM_PATHS`` (5,000) endpoints under ``HOLD_TRIM_MARGIN`` (20 ps)
of setup slack, the aim of the swaps. It removes each hold buffer on them
whose output has at least the buffer's own delay plus ``HOLD_TRIM_GUARD``
(10 ps) of hold slack at SS and FF. The 10 ps are the hold margin that the
clock tree stage's repair aims for (``HOLD_SLACK_MARGIN``). The buffer's
loads move to its input net, and the router follows the changed nets.

The trim runs once more after the repair on the routed wires
(``ROUTED_TRIM_AFTER_REPAIR``). That repair pads hold for the wires that it
sees, and in release 1.3 two of its hold buffers on the ``tready`` path into
the record output stage stayed with 47 ps of hold slack at FF, leaving the
path 24.2 ps short in flat timing at SS. The first trim weighs a buffer by
its largest delay (30 ps at SS), which would leave less than the 10 ps
guard, while its removal takes only its delay on the worst hold path, about
13 ps at FF. The second trim weighs each buffer by that delay
(``HOLD_TRIM_DELAY`` = ``min``), and took five buffers off.

The classes of late paths in run record 011 come from
``flow/scripts/report_classes.tcl`` (``make build/cib/report_classes.txt``).
It times a database at one corner in mode ``func``, extracting a routed
database's wires or estimating a placed one's (``REPORT_PARASITICS``). Every
endpoint under ``CLASS_LIMIT`` (100 ps) of setup slack goes into a class by
the names at its path's two ends, and each class gets its endpoints under 0
and under the limit, its worst slack and its worst path's cell and wire
delay. The limit is the margin that the decision loop must keep, so the
loop's paths are listed while they are still within it. At most
``CLASS_PATHS`` (20,000) endpoints are read, far more than the 1,026 under
the limit in release 1.1's top at 0.909 ns.


Power
=====

The block's power is estimated on the bench's sustained workload
(``+test=workload``: 64-byte frames on every port, tready high), simulated
on the final netlists at the typical corner with extracted parasitics. The
sign-off command's ``power_mw`` is the figure that the goals judge.
``make report-power`` is the project's own breakdown of the same workload.
It simulates the top and its four lanes together, so each lane is measured
in its place with its real load, and it reports each level by group, by
unit and by threshold voltage, with the clock gating of each unit. ``make
report-power-idle`` measures two idle cases, with every port enabled and
with every port disabled, and no traffic. Glitch power is left out, since
the simulation has no cell delays. The macros' Liberty is typical only, and
the stated power per macro (1.0 mW for each ``fakeregfile_128x64``, 0.8 mW
for each ``fakeregfile_64x64``, 53.6 mW in all) is an estimate on top of it,
so every power figure is an estimate.

Release 1.3 drew 143.8 mW by the sign-off command. The own report of its
build gives the breakdown below (mW, workload run, the block).

==========================================  ========  =========  =======  ======
Group                                       Internal  Switching  Leakage  Total
==========================================  ========  =========  =======  ======
clock network (buffers, inverters, gates)   4.34      6.87       0.00     11.22
registers                                   20.50     2.08       0.01     22.59
combinational                               3.82      9.81       0.17     13.80
macros, Liberty                             36.21     0.53       7.22     43.95
macros, stated                                                            53.60
total                                       64.87     19.28      7.40     145.15
==========================================  ========  =========  =======  ======

The macros take 97.6 mW of the 145.2 mW, 36% of it the packet buffers'
Liberty clock energy, which follows the writes and reads that the traffic
needs. Of the rest, the registers and the clock network that drives them
take 33.8 mW. Half of the registers stood on the free-running clock:

========================  =====  ==============  ==========
Unit                      Flops  Behind a gate   Registers
========================  =====  ==============  ==========
lane read port (x4)       4,424  0%              6.44 mW
crossbar                  1,618  0%              3.27 mW
order queue               1,113  0%              1.41 mW
lane packer (x4)          1,712  28%             3.58 mW
lane record FIFO (x4)     1,076  42%             1.07 mW
lane decoder (x4)         1,140  0%              2.59 mW
read engine               3,989  69%             1.99 mW
========================  =====  ==============  ==========

Release 1.4 takes each line in turn. The lane read port, the crossbar, the
order queue, the packer and the record FIFO's write stage load only with
valid data behind clock gates ("Register clock gates"). The decoder stays,
since its beats are valid on 86% of the workload's cycles, and so do the
read engine's head records, whose load is the decision loop's retire.

Leakage is 7.40 mW at the typical corner, and the macros' Liberty gives
7.22 mW of it. The cells leak 0.18 mW, 0.17 mW of it in the top's 9,598
SLVT cells (19.1% of its cells), which the 330 ps discard reserve had added.
A threshold voltage recovery on the routed lane and top moves every cell
that its routed slack allows to a slower threshold voltage (SLVT to LVT,
LVT to RVT, ``flow/scripts/power_recovery.tcl``). It times setup and hold at
SS and FF with the flow's constraints, the loop and discard reserves
included, and keeps each move only where every path through the cell and
its drivers keeps 10 ps of setup (50 ps in the lane) and the repair's hold
margin, and where no slew or load limit breaks. Clock cells, the spares
and fixed cells stay as they are. The port budgets of the routed top count
from the registers' mean arrival on the routed tree, as sign-off does.

Release 1.4's run of commit 973f646 draws 133.05 mW by the sign-off
command, 7.5% below release 1.3, and 133.62 mW by the own report. Its
block by group, in mW: clock network 11.35 (1.72 of it in the 1,916 clock
gates), registers 13.54, combinational 11.18, macros 43.95 by Liberty and
53.60 stated. The read port of the four lanes went from 8.63 to 3.26 mW,
the crossbar from 6.01 to 4.33 mW and the order queue from 1.66 to 0.45 mW
(run record 014). The block leaks 7.37 mW, over the 7.24 mW bound, because
the cones of the decision loop and of the discard and hold registers keep
their SLVT cells for the loop margin and the discard reserve.

Release 1.4's second run, of commit 7faf257, draws 132.95 mW by the
sign-off command and 133.51 mW by the own report, with the same breakdown
within 0.2 mW a line; the block leaks 7.36 mW, 0.131 mW of it in the top's
8,321 SLVT cells.

Release 1.4's fourth run, of commit e569846, the signed-off layout, draws
132.95 mW (base) and 132.98 mW (ECO revision) by the sign-off command and
133.51 mW by the own report. Its block by group, in mW: clock network
11.18 (1.73 of it in the clock gates), registers 13.55, combinational
11.23, macros 43.95 by Liberty and 53.60 stated. The block leaks 7.364 mW,
0.133 mW of it in the top's 8,377 SLVT cells, over the 7.24 mW bound.

The idle block draws 73.10 mW with every port enabled and the same with
every port disabled in the fourth run (73.25 mW in the first run, 85.31 mW
in release 1.3). A disabled port closes no
gate that an idle port does not already close, and the macros, the
free-running registers and the clock tree draw the rest.

Port budgets
============

Budgets count from the mean clock arrival at the registers. The top's budgets
are the locked limits, listed in the integration notes. These are the inputs
to the lane budgets below: 0.40 ns on ingress, 0.45 ns on the egress outputs
and both ``tready`` inputs, and 1.1 ns on AXI4-Lite.

Sign-off times the top with the lanes' views, and counts the mean from the
top's registers alone. Flat timing, like the block's integrator, counts the
lanes' registers too, whose mean arrival is later: in release 1.4's first
run the mean moved 27 ps and the ``tready`` paths into the egress FIFO's clock
gates, which sign-off read at +6.4 ps, missed flat by 32.4 ps. The layout
flow therefore closes the core inputs against the later of the two means:
``flow/scripts/tree_constraints.tcl`` weighs each lane's registers (their
count from the lane's view) at the lane clock pin's arrival plus the lane's
own mean insertion delay, and adds the move, with a margin of 20 ps, to the
ingress and ``tready`` budgets (``FLAT_INPUT_SHIFT``). Sign-off and the
hand-off constraints leave it at 0.

Every signal that crosses a lane edge, other than the ingress, has a
register on both sides, and the lane clock pins are taken early so that both
registers see nearly the same arrival. The top register, its wire and the
lane register then share one 0.909 ns cycle, of which 0.879 ns is left after
the 30 ps setup uncertainty. The budgets below were set for the 1.0 ns cycle
of releases 1.0 and 1.1 and kept for 0.909 ns, from the top's paths measured
at the new period (below).

The longest lane-edge net is about 400 um, from the records of the farthest
lane to the read engine. At the kit's 32 ohm and 0.17 fF a micrometre,
buffered at the slow corner, that is about 200 ps, and about 230 ps with the
top register's setup. The top side gets 0.6 ns, about 2.6 times that, and
the lane keeps the other 0.37 ns for its pin and edge register. The routed
lane used 110 to 155 ps from register to pin and about 30 ps from pin to
register.

The ingress reaches the lane from the top's ports through one port buffer
and at most 12 um of the west channel, about 35 ps. Its lane budget is the
top's 0.40 ns plus 0.10 ns, and the lane keeps 0.47 ns.

====================================================  ==============  ==============
Lane ports                                            ``func``, ns    ``shift``, ns
====================================================  ==============  ==============
registered inputs (``rst``, ``cfg_*``, ``rd_*``,      0.6             5.0
``rec_credit``, ``free_ptr``, ``release_count``)
registered outputs                                    0.6             5.0
``rx_*``                                              0.5             5.0
``scan_en``, ``scan_in``, ``scan_out``                held, cut       5.0
====================================================  ==============  ==============

The budgets were derived again from the routed top at 0.909 ns
(``flow/scripts/report_lane_edges.tcl``, ``make build/cib/report_lane_edges.txt``):
for each group of lane pins, the share of the cycle that the top's side of the
worst path takes, counted as the lane's budgets are, from the mean clock
arrival at the registers. Into a lane, the top's share is the arrival at the
lane pin less the mean arrival, which is the top's launch and wire. Out of a
lane, it is the period plus the mean arrival, less the arrival at the lane
pin and the slack, which leaves the top's wire, logic, setup and uncertainty.
The report times the routed top with the lanes' slow views in mode ``func``,
and gives each group's budget from ``constraints/cib_lane.sdc``
(``LANE_EDGE_BUDGETS`` in the ``Makefile``), since that is what the lane
leaves the top. Figures of the release 1.2 layout, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane pins
     - Top's share
     - Budget
     - Slack at the top, lanes by their views
   * - ``rx_*`` (ingress)
     - 579 ps
     - 500 ps
     - +141.4 ps
   * - ``cfg_*``
     - 575 ps
     - 600 ps
     - +176.1 ps
   * - ``rst``, ``rec_credit``, ``release_count``
     - 352 to 369 ps
     - 600 ps
     - +395.7 ps or more
   * - ``free_ptr``
     - 522 ps
     - 600 ps
     - +214.2 ps
   * - ``ord_start``
     - 287 ps
     - 600 ps
     - +399.7 ps
   * - ``ev_*``
     - 537 ps
     - 600 ps
     - +110.9 ps
   * - ``rec_*``
     - 545 ps
     - 600 ps
     - +88.7 ps

Every group but the ingress stays within its budget at 0.909 ns. The
ingress takes 579 ps of the top: the port's 400 ps, its port buffer and the
hold buffers that the top puts on each ``rx`` bit, because the port's least
delay is 0 ps and the lane's ingress registers stand just inside its pins.
The lane's own path is short, so the two sides together keep 141 ps when
the top is timed with the lane's view. Budgets of 0.71 ns on the ingress and 0.63 ns on the east edge were
tried on the lane: its setup then met by 21.0 ps, but its hold at FF missed
by 6.6 ps (272.9 ps in all), so the budgets stay 0.5 and 0.6 ns, and flat
timing of the top with its four lanes, in both modes at SS and FF, is what
holds the ingress's sum.

In ``shift`` each lane port gets the top's 4.0 ns plus 1.0 ns for the route
from the south edge to the farthest lane. Minimum delays are 0 ns. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF, as at the top. The
lane's sign-off holds it to these budgets, and flat timing of the top with
its four lanes checks the two sides together.


Spare cells
===========

The base top holds spare cells, so that a later change of its logic can be
made in the metal and via layers alone, on cells that the base layers already
hold. The discard ECO is made that way (see `The discard ECO`_). The lane
holds no spare cells, so a change inside a lane after the masks are made
still needs new base layers.

Functions
---------

The spares are the kit's plain gates at drive 1 (the inverter at 2), buffers
at drive 2, 4 and 12, the smallest hold delay cell and the scan flip-flop of the
base. The kit has no 2:1 mux,
and ``AO22x1`` with an inverter on its select takes that place.

=====================  ==================================================
Function               Cells
=====================  ==================================================
inverter               ``INVx2``
buffer                 ``BUFx4`` (full mix), ``BUFx12f`` (head record mix),
                       ``BUFx2`` (small mix)
hold delay             ``HB1xp67``
NAND, NOR              ``NAND2x1``, ``NOR2x1``
AOI, OAI               ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``
XOR                    ``XOR2x1``
mux                    ``AO22x1``
flip-flop              ``SDFHx1_ASAP7_75t_L``, on ``clk``
tie                    ``TIELOx1_ASAP7_75t_R``, one for each cluster
=====================  ==================================================

The spares stand in clusters. A full cluster has four ``NAND2x1``, three
``NOR2x1``, two ``INVx2``, one each of ``AOI21x1``, ``AOI22x1``,
``OAI21x1``, ``OAI22x1``, ``XOR2x1`` and ``AO22x1``, a ``BUFx4`` and a
``HB1xp67``: 15 gates and 17 cells. A small cluster has two ``NAND2x1``, two
``NOR2x1``, one each of ``INVx2``, ``AOI22x1``, ``OAI21x1`` and ``XOR2x1``,
a ``BUFx2`` and a ``HB1xp67``: 8 gates and 10 cells. A head record cluster
is a full cluster with three ``BUFx12f`` in place of its ``BUFx4`` (19
cells), because each lane's flag tests drive wires of up to 230 um to the
decision gates, from lane 3's head records at the south end of the band to
the decision gates at about 246 um. Every cluster adds one flip-flop and the
tie cell.

Count
-----

The count starts from the discard rule's logic, sorted by function. The
rule's changed cones, synthesized on the spare functions alone
(``eco/discard_cones.sv``, see `The discard ECO`_), take 59 gates and one
flip-flop. The release 1.2 ECO took 65 gates and one flip-flop in the kit's
full library (with one slew buffer, the 67 cells that it added). The gate
estimate below gives 76 two-input gates and muxes, 8 of them buffers on the
discard net, which the cones do without since a spare buffer drives each of
their long nets.

========  ============  =============================================
Function  Rule's cones  Where they land
========  ============  =============================================
NAND2     23            flag tests beside the head records, the
NOR2      13            decision gates beside the loop, and the
INV       11            CONTROL write decode, next state and
OAI21     4             read-back in the register block
AOI22     3
AOI21     2
AO22      2
OAI22     1
flop      1             register block
========  ============  =============================================

The spares are sized from that mix, not from a cell target:

- Where the rule lands, the clusters hold 150 gates for the rule's 59, at
  least 1.7 times its gates of each function (40 ``NAND2x1`` for 23, 30
  ``NOR2x1`` for 13, 20 ``INVx2`` for 11, and ten of each AOI, OAI and
  ``AO22x1`` for one to four), so that each gate can take a spare near its
  pins, a gate on the loop can take an SLVT one, and most are left for a
  later change in the same place. Four full SLVT clusters stand among the
  decision gates, one SLVT head record cluster beside each lane's head
  record flags, and two full LVT clusters in the register block.
- A second change of about the same size can land elsewhere in the top. A
  grid of small RVT clusters, one every 27 um along the band of standard
  cells where no dense cluster stands, holds 64 gates for it, and the dense
  clusters keep 91 more once the rule has taken its 59. The grid has no
  ``AOI21x1``, ``OAI22x1`` or ``AO22x1``, so such a change maps those to
  NAND and NOR or takes them from the dense clusters. The grid was planned
  to reach the band's cells (``x`` 101 to 141 um) within about 24 um across
  and 14 um along it. The map of `Reach`_ measures it: the cells of the
  band's units lie up to 34 to 49 um from the nearest ``NAND2x1``.
- The rule needs one flip-flop. Every cluster has one, so that a new
  register of any change finds one within reach, and a buffer and a delay
  cell for hold repair.
- A first trial with small head record clusters (one ``BUFx2``) left three
  of the lanes' long flag wires without a buffer within 15 um, and the
  loop 156 ps short. Three ``BUFx4`` then drove them, but left a 0.35 ns
  edge at the far end of lane 3's, over the 0.32 ns limit. The head record
  clusters therefore carry three ``BUFx12f``.

The release 1.3 base has 18 clusters and 294 spare cells (``make
report-spares``). The grid has eight clusters: its other seven points lie
beside a dense cluster, which serves them, or among fewer than 20 cells.

=====================  =====  =====  =====  =====
Cell                   SLVT   LVT    RVT    All
=====================  =====  =====  =====  =====
``NAND2x1``            32     8      16     56
``NOR2x1``             24     6      16     46
``INVx2``              16     4      8      28
``AOI21x1``            8      2             10
``AOI22x1``            8      2      8      18
``OAI21x1``            8      2      8      18
``OAI22x1``            8      2             10
``XOR2x1``             8      2      8      18
``AO22x1``             8      2             10
``BUFx4``              4      2             6
``BUFx12f``            12                   12
``BUFx2``                            8      8
``HB1xp67``            8      2      8      18
``SDFHx1``                    18            18
``TIELOx1``                          18     18
all                    144    52     98     294
=====================  =====  =====  =====  =====

Together they take 35.1 um2, 0.5% of the top's standard cell area, and leak
2.2 uW at the typical corner. Their flip-flops' clock pins (8.8 fF) and
clock arcs take 34 uW at 1.1 GHz. The SLVT spares are 0.3% of the top's
cells.

``make cell-count`` gives them as a class of their own.

Placement
---------

``flow/scripts/top_spares.tcl`` places the clusters after global placement,
by query of the placed design:

- four decision clusters, 3 um either side of the mean place of the gates
  that read ``discard_set`` and ``hold_set`` (through buffers), in two rows
  3 um apart,
- one cluster at the mean place of each lane's head record flag registers
  (``first`` and ``second``, bits 112 and 113),
- two clusters 3 um either side of the mean place of the register block's
  registers,
- grid clusters every 27 um along ``x`` = 117 um, where at least 20 placed
  cells lie within 3 um, and not within half a pitch of another cluster.

Each cluster is laid out in rows 2.7 um wide from its place. Every input of a
spare gate and the flip-flop's ``D`` go to the cluster's tie cell, and the
outputs of the gates stay open. The flip-flop's clock is ``clk``, its scan
enable is ``scan_en``, and the scan stitching takes it into a ``clk`` chain,
so the clock tree is built with it on a leaf. The gates and tie cells are
``dont_touch``, so repair neither sizes, buffers nor removes them. Detailed
placement makes the places legal, and ``flow/scripts/spare_hold.tcl`` then
makes every spare cell ``FIRM``, so that no later placement moves it, and
the flip-flops ``dont_touch`` as well, once the scan stitching has wired
them. The clock tree builder still connects a ``dont_touch`` flip-flop's
clock pin to its leaf.

Reach
-----

``make report-spares`` maps the spares' reach on each revision
(``build/cib/report_spares.txt``, ``build/cib_eco/report_spares.txt``). For
each unit of the top it gives the largest and the mean distance from the
unit's cells to the nearest free spare of each function, and the share of
its cells farther than the ECO's buffer reach (``ECO_BUFFER_REACH`` in
``eco/eco.mk``, 15 um). Distances are Manhattan, between cell centers, as
the ECO measures them. A spare is free while every input but its clock and
scan pins stays on its cluster's tie net. The functions are the masters'
names without their threshold voltage, and "any buffer" takes the nearest
of ``BUFx2``, ``BUFx4`` and ``BUFx12f``, as the ECO's buffer rule does.

Synthesis is flat, so most cells have lost their unit's name. A cell takes
its unit as the layout pictures give it (``flow/scripts/picture_units.tcl``):

- by its name where synthesis kept a unit's prefix (registers, macros and
  instantiated cells): ``u_order_queue``, ``u_read_engine``,
  ``u_crossbar``, ``u_egress_fifo`` and ``u_control``, the register block
  with its AXI4-Lite slave and reset;
- otherwise by the units of the named cells in its fan-out and fan-in, up
  to eight levels out at half weight a level, fan-out first on a tie;
- port buffers, scan buffers, the clock tree and the cells that link to no
  unit (such as buffers between ports and lane pins) are the top glue.

Lanes, macros, fill, taps and the spares themselves are left out. The script
finds units, spares and functions by query, so it holds for a base laid out
again.

The ECO revision's map is what a second change finds. Its figures, largest
and mean in um, then the share of the unit's cells farther than 15 um:

==============  ======  =========  =========  =========  =========  =========  ==============
Unit            Cells   NAND2x1    AOI21x1    Any        HB1xp67    SDFHx1     Over 15 um:
                                              buffer                           NAND2, AOI21,
                                                                               buffer
==============  ======  =========  =========  =========  =========  =========  ==============
order queue     6,526   37 / 17    70 / 42    48 / 17    36 / 17    35 / 17    60, 97, 61%
read engine     17,113  39 / 11    68 / 23    64 / 17    38 / 12    38 / 11    27, 63, 40%
crossbar        6,721   46 / 21    77 / 32    72 / 26    46 / 21    46 / 21    79, 88, 81%
egress FIFO     9,056   49 / 29    80 / 39    77 / 35    47 / 28    47 / 28    97, 98, 98%
register block  3,847   36 / 16    59 / 16    68 / 16    35 / 13    35 / 16    53, 56, 55%
top glue        6,613   142 / 46   167 / 57   169 / 52   140 / 46   140 / 46   72, 86, 77%
==============  ======  =========  =========  =========  =========  =========  ==============

``NOR2x1``, ``AOI22x1`` and ``XOR2x1`` read within 4 um of ``NAND2x1``,
and ``OAI22x1`` and ``AO22x1`` within 3 um of ``AOI21x1``, which stand in
the dense clusters alone. ``INVx2`` and ``OAI21x1``, which the rule takes
from the decision and register clusters, lie up to 18 um farther than
``NAND2x1`` from the cells of the order queue, read engine, crossbar and
egress FIFO. The register block's cells lie up to 57 um from the nearest
free ``INVx2``, and 59 um on average and 83 um at most from the nearest
free ``OAI21x1``. On the base, before the rule
takes its spares, the other gates, the delay cell and the flip-flop read
within 4 um and 3 points of these figures but in the register block (35%
of its cells over 15 um from a ``NAND2x1``), and the nearest buffer was at
most 38 um from a read engine cell, 47 um from a crossbar cell and 48 um
from an egress FIFO cell.

Where a second change of the rule's size (about 60 gates, some of its nets
over ``ECO_BUFFER_SPAN``, 40 um) would not find its functions within the
ECO's buffer reach of 15 um:

- The egress FIFO: 95 to 100% of its cells, for every function. Its logic
  spreads over ``x`` 106 to 147 um, east of the grid's column at 117 um
  and up to the macro column. The nearest spare of a gate function lies 27
  to 31 um away on average and up to 46 to 65 um, and 80 um for
  ``AOI21x1``, ``OAI22x1`` and ``AO22x1``.
- The crossbar: 78 to 95% of its cells. Its gates lie 21 to 24 um away on
  average and up to 45 to 64 um, and the nearest buffer up to 72 um.
- The order queue: 57 to 62% of its cells for the grid's functions, and 97
  to 100% for ``AOI21x1``, ``OAI22x1``, ``AO22x1``, ``BUFx4`` and
  ``BUFx12f``.
- The top glue: the cells in the lane column's channels lie up to 140 um
  from any spare, beyond every reach.
- The read engine keeps 63 to 73% of its cells within 15 um of the grid's
  functions, and the register block about half of its cells, but none for
  ``OAI21x1``. There ``AOI21x1``, ``OAI22x1`` and ``AO22x1`` lie beyond
  15 um for 63 to 64% and 38 to 56% of the cells.

Nowhere in the top do the spares reach every cell: in every unit some cells
lie 34 um or more from the nearest gate of each function, so a gate bound
for them leaves a new net near or over 40 um. Such a net takes a buffer
within 15 um of the gate's spare, which the 27 um pitch of the grid makes
the cluster's own single ``BUFx2``. A change of the rule's size that lands
in the egress FIFO, the crossbar or the order queue should therefore expect
long nets without a spare buffer in reach, and map ``AOI21``, ``OAI22`` and
``AO22`` to NAND and NOR.


The discard ECO
===============

After netlist freeze one functional ECO is taken at the top. It adds the
discard bit (CONTROL bit 8, ``discard_enable`` in the RTL) and a discard rule
in the decision loop. The base revision has no such bit. There, bit 8 reads
0, writes to it are ignored, and every admitted packet is delivered. Both
revisions are delivered, because the lead customer has not yet approved the
rule.

The lanes' databases and the top clock tree are frozen. Up to 300 top cells
may be added or moved. New flip-flops join existing clock leaves and scan
chains. From release 1.3 the ECO is made in the metal and via layers alone,
on the base's spare cells, and adds, removes, resizes and moves none. The ECO is a script on the frozen top database, with its RTL change
as a patch in ``eco/``, and it is signed off by ``signoff/cib_eco.toml``.

The rule
--------

The register block writes ``discard_enable`` from ``wdata[8]`` when
``wstrb[1]`` is set. The read engine keeps a registered copy
(``discard_set``) beside the loop, to keep the wire from the register block
at the north edge out of the one-cycle decision. The copy follows the
register one ``clk`` edge later, so a new value governs the decisions from the
second edge after the register block takes the write. A ``clk`` reset clears
both.

At each decision the loop tests the error and truncated flags of the head
record. When ``discard_set`` is 1 and the head is flagged, the head is
released unread. Its queue entry and record are retired, its lane's free
pointer is set to the packet's end pointer and ``release_count`` counts it,
and no read and no record are sent for it. In the same decision the loop can
issue the entry behind the head, whose record is the second prefetch register
of the same lane or the first of another lane. If that packet is flagged too,
``hold`` stops the issue, so it becomes the head one cycle later and is
discarded by the next decision. One packet at most is discarded in a
decision.

A discard sends nothing to the egress FIFOs, so it needs no egress credit and
goes ahead while both streams are stalled. Only a decision discards, so a
packet whose first read has been sent is always read to its end.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic at a decision, bit set
     - What the loop does
   * - flagged head, unflagged packet behind it
     - discards the head and issues the packet behind it, in one decision if
       that packet's record is present, or else at a later decision
   * - unflagged head, flagged packet directly behind it
     - issues the head, then discards the flagged packet at the decision after
       the head's last read
   * - flagged packets back to back in one lane
     - discards one per decision. The next one is held for a cycle by the
       flag of the lane's second record, then discarded as the new head.
   * - flagged packets back to back across lanes
     - the same, with the hold taken from the next lane's first record
   * - flagged head, both streams stalled
     - discards the head, and the packet behind it waits for credit

The lanes count each packet on arrival, so a discarded packet still adds to
PACKETS and to ERRORS or TRUNCATED. No counter counts discards. A
discarded packet is not read, so it adds nothing to the ECC counters, and an
injection applied to one of its words is never seen. The interface
specification gives what you see at the ports in each case, including a
change of the bit in mid-traffic.

Gate estimate
-------------

The rule needs the logic below. The count uses two-input gates and 2:1
muxes.

================================================================  =====  =====  ============
Logic                                                             Gates  Flops  In the base
================================================================  =====  =====  ============
discard bit, write enable and read-back                           3      1      no
copy of the bit beside the read engine                            0      1      yes
flag test on the head record (4:1 select of 2 flags, OR, AND)     8             no
flag test on the next record                                      3             no
head and next entry on one lane (2-bit compare)                   3             yes
next packet ready (its record present, first or second)           8             yes
issue choice (head, or discard and next)                          5             yes
issue lane (2-bit 2:1)                                            2             yes
second record select, one control                                 2             yes
record retire counts, 0 to 2 for each lane                        16            yes
queue retire count, 0 to 2                                        2             yes
second release and free pointer select, each lane                 16            yes
buffers on the discard net                                        8             no
total                                                             76     2
================================================================  =====  =====  ============

The rule therefore takes about 80 gates and two flip-flops, well inside the
300-cell budget. In the metal-only ECO of release 1.3 they come from the
spare cells, and the budget is not drawn on.

What the base keeps
-------------------

The base does not discard, so it retires at most one record and one queue
entry and releases at most one packet in a cycle. Left alone, synthesis
would see those controls as constant and remove the logic behind them. The
ECO would then have to rebuild it, and the second record select alone is 114
bits of a 4:1 lane select and a 2:1 between first and second record, about
456 cells (DR-14).

The base RTL therefore contains the whole rule behind two controls,
``discard`` and ``hold``. Each is driven by a register (``discard_set``,
``hold_set``) that resets to 0 and is loaded from a ``cib_tie_low`` instance
(a kept ``TIELOx1_ASAP7_75t_R``). Synthesis cannot see through the tie cell,
so the second retire, second record and second release paths survive. The
registers keep those paths timed as well. With the tie cells on the controls
directly, static timing took both nets as constants, and about 5,100 cells of
decision logic behind them were neither timed nor sized.

The ECO loads ``discard_set`` from the new CONTROL bit, drives ``discard``
from ``discard_set`` and the head's flag test, and drives ``hold`` from
``discard`` and the next record's flag test. That is the "no" rows of the
table.

Metal-only edit
---------------

From release 1.3 the ECO is made in the metal and via layers alone, on the
spare cells of the base (see `Spare cells`_), so that it can follow the base
masks. ``eco/discard.tcl`` edits the routed base top:

1. The rule's changed cones are written at the base registers in
   ``eco/discard_cones.sv``. Their inputs are the registers' ``QN`` outputs
   and the old input of the read data register's bit 8, and their outputs
   replace the nets that the base holds at 0. Synthesis maps them with only
   the spare functions allowed, and asks the loop's outputs for more than
   they can reach, so that the loop's cones are built for delay
   (``eco/discard_cones.sdc``).
2. The CONTROL bit's register is the free spare flip-flop nearest to the
   read data register's bit 8. It is already on an ungated ``clk`` leaf and
   in a scan chain, so the clock tree and the chains stay as they are. It
   has no reset pin, and the cones clear it synchronously on the
   ``clk``-domain core reset, as the RTL does.
3. The gates in the fan-in of ``discard`` and ``hold`` are bound first,
   from the outputs back. Each takes the free spare of its function nearest
   to the one of its pins' places that lies nearest to all the others, so
   that a long wire between two groups of pins is driven once and not split
   by a gate halfway. It takes the nearest SLVT spare unless another is
   nearer by more than 4 um. The other gates take the spare nearest to the
   mean place of their pins, in rounds, so that gates fed only by new gates
   follow them. The spare's inputs then leave their tie cell for the cone's
   nets. Every cone gate is of a spare function exactly, so no used spare
   has an input left on its tie cell.
4. A new net that spans more than 40 um is driven by the strongest free
   spare buffer within 15 um of its driver, SLVT first on the loop, and is
   routed on M6 and M7.
5. ``discard_set`` and ``hold_set`` keep their places, clocks and scan
   paths. Their outputs move to new nets that keep only the scan path (and,
   for ``discard_set``, the cones' input), so the loop's loads keep their
   nets and wires and take the cones' outputs as new drivers. ``hold_set``
   and the two tie cells stay in place, disconnected from the rule.
6. The router routes the nets that the edit changed. No cell is added,
   removed, resized or moved, and no fill cell changes.
7. From here on the ECO times the extraction of the detailed routes, every
   net priced as the project's reports extract them
   (``extract_for_timing``), in the ``func`` and ``shift`` modes at SS and
   FF. The router's own timing after an edit prices only a selection of
   nets. Each end that the edit left under 5 ps of setup slack, and that
   the base's hold buffers stand in front of, takes the net in front of
   them where its hold slack covers 15 ps for each buffer and keeps 10 ps.
   The buffers stay in place with their outputs open, and the router takes
   the change.
8. Each end that then has less than 5 ps of hold slack in any of the four
   views gets the nearest free spare ``HB1xp67`` in front of it. The router
   takes the new nets, and the routes are extracted and timed again, for
   up to three rounds. The ECO then writes the worst setup and hold of each
   view, and every end still under 5 ps with the free delay cell nearest to
   it, to ``eco_figures.txt``. Nothing else pads hold, and no diode is
   added (the kit has no antenna rules). The margin of 5 ps is kept for the
   spread between this view and sign-off's. On paths of one clock it is
   small: at the release 1.3 ECO's worst hold end they read 2.2 and 2.4 ps
   (DR-44). On the ``lite_clk`` to ``clk`` crossings, whose clock paths
   share nothing, it is not: sign-off times ``clk``'s port and tree at FF
   9 ps later, and reads the CONTROL bit's spare flip-flop at 7.8 ps where
   the ECO reads 18.2 ps.

``build/cib_eco/eco_binding.txt`` lists each gate with the spare that it
took and the distance from the mean place of its pins, and
``build/cib_eco/eco_figures.txt`` the frozen counts, the nets rerouted and
the layers whose wiring changed. The frozen check of the sign-off keeps the
base layers (the same cells in the same places, fill included), the clock
tree, the pins, their order and the outline.

The placement ECO of releases 1.0 to 1.2 added and moved cells and swapped
threshold voltages, so it changed the base layers. A swap adds and moves no
cell, and the frozen check counts it as a resized cell. The limit of 300
counts cells added or moved, so resized cells do not count against it. The
frozen check of each release's ECO sign-off gave these counts.

=============================  =====  =======  =======  =====  ==============
Release                        Added  Removed  Resized  Moved  Added or moved
=============================  =====  =======  =======  =====  ==============
1.0 (c520490), 1.0 ns          78     8        14       3      81
1.1 (7d696e7), 1.0 ns          124    6        102      71     195
1.2 (0c73f5a), 0.909 ns        67     3        2,463    1      68
1.3 (6951198), 0.909 ns        0      0        0        0      0
=============================  =====  =======  =======  =====  ==============

Most of release 1.2's resized cells are threshold swaps, since its ECO top
has 1,832 more SLVT cells than the base. Release 1.3's ECO takes 59 spare
gates, 9 spare buffers and one spare flip-flop, and the router changed the
wiring of 373 nets on M2 to M7, 119 of them edited by the ECO. With the
hold repair of DR-44 on the same base, it also takes one spare
``HB1xp67``, in front of the scan input of ``u_read_engine.more``, and
edits 120 nets, and the router changes the wiring of 375.
``eco/README.rst`` gives the steps, ``runs/signoff/cib_eco.txt`` the
sign-off's figures for release 1.3, and run records 008, 010 and 012 those
of the earlier releases.


Verification plan
=================

The bench is a self-checking top-level testbench written from the interface
specification, apart from the RTL. It checks all ports against a
SystemVerilog reference model and runs once for each of the twelve runs
below. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Stimulus
     - Checks
   * - ``+test=workload``
     - 64-byte frames on all four ports, one every six cycles, ``tready`` high
       on both streams. Gives the activity for power.
     - ``line_rate_pct``, data, records, order
   * - ``+test=drain``
     - a backlog of single-beat packets built with both ``tready`` low, then
       ``tready`` high
     - ``drain_rate_pct``, order
   * - ``+test=latency``
     - one 64-byte frame into the idle block on each port in turn
     - ``idle_latency_cycles`` (the largest)
   * - ``+test=mixed``
     - frames of 64, 65, 96, 1518 and 9,000 bytes on all ports, random
       ``tready`` on both streams (also the lockstep stimulus)
     - data, records, order, AXI4-Stream rules
   * - ``+test=rules``
     - every stream rule break, inside and outside packets, on enabled and
       disabled ports, and several breaks in one episode
     - dropped beats, closed packets, ERRORS
   * - ``+test=admission``
     - enable and disable in mid-packet, a start on a disabled port enabled
       before the packet ends, a lane full of held packets, a packet of 8,192
       bytes and one of 9,000 bytes into an empty lane followed by normal
       traffic on that port
     - PACKETS, TRUNCATED, ERRORS, delivery, no count for a disabled port
   * - ``+test=ecc``
     - single and double injection on each lane, a second arm before the word
       is written, arms on two lanes, then bit upsets in the stored words of
       every lane's packet buffer: one data bit of every column in every
       group, one check bit in every group, and one or two bits (data, check,
       or one of each) in one group at a time and in several groups of a word
     - corrected data, ``tuser`` flag, ECC counters, exactly one word per arm,
       every upset word read once
   * - ``+test=registers``
     - every register, reset values, strobes, unused offsets, writes to
       read-only registers, a write and a read presented together, counter
       reads during traffic
     - read values, response timing, OKAY responses
   * - ``+test=reset_core``
     - ``rst_n`` in mid-traffic, a one-cycle pulse, transfers in flight, a
       transfer presented from the first cycle after the pulse, at both
       ``lite_clk`` phases
     - flush, counters cleared, ports disabled, streams restarted, the
       transfer taken once
   * - ``+test=reset_lite``
     - ``lite_rst_n`` alone in mid-traffic with transfers in flight, a
       transfer presented from the first cycle after
     - traffic, enables and counters kept, no response for a cut transfer
   * - ``+test=stalls``
     - independent random ``tready``, a long stall on one stream, record
       FIFO bypass and credit exhaustion cases
     - no loss, order, records paired with packets
   * - ``+test=zero``
     - zero-length and fully truncated packets, alone and between others,
       with an injection armed
     - empty beats, records, injection still armed afterwards

The model of ``fakeregfile_128x64`` lets the bench upset stored bits. Every
instance enrolls under its hierarchical name at time 0, and the bench marks
bits of a word of an instance, which then read inverted until the bench
clears them. The bench finds the packet buffer macros by the parts
``u_laneN`` and ``u_packet_buffer.g_macro[m]`` of their names, which the
synthesized and routed netlists keep in escaped names, so the same run works
on the RTL and on the netlists of both levels.

Figures
-------

The bench prints each figure as ``FIGURE name value``. The sign-off run reads
them as ``bench_name`` and holds them to the goals.

=========================  ==============================================================  ========  ========
Figure                     Definition                                                      Goal      Planned
=========================  ==============================================================  ========  ========
``line_rate_pct``          packets delivered intact as a percentage of the packets         >= 100    100
                           offered, in the workload run
``drain_rate_pct``         packet stream handshakes per cycle as a percentage, from the    >= 100    100
                           first handshake after ``tready`` rises to the last beat of
                           the backlog
``idle_latency_cycles``    as defined in the interface specification, the largest over     <= 13     12
                           the four ports
=========================  ==============================================================  ========  ========

A packet is delivered intact when its bytes, ``tkeep``, ``tlast``, ``tuser``
and record all match the reference model.

Mutants that survive
--------------------

The sign-off command's mutant draw caught 45 of 50 mutants at the top and
49 of 50 in the lane in release 1.3; with the register clock gates of
release 1.4 (`Register clock gates`_) it catches 46 of 50 at the top and 48
of 50 in the lane. The survivors below cannot be seen at the ports of the
base revision, and are listed rather than tested.

=======================================================  =====================================================
Survivor                                                 Why the ports cannot show it
=======================================================  =====================================================
order queue count, bit 5 stuck at 0 (``retire == 2``)    feeds only the second queue retire, which the
                                                         discard tie holds off in the base
prefetch ``spare_second`` bit 58, ``read_slot`` select   feed only the second record retire, held off alike
read engine ``next_ready`` select                        used only when a packet is discarded
egress FIFO write clock gate fed an inverted clock       writes half a cycle early with the same data, which
                                                         only a read of the same word at that edge could see,
                                                         and the FIFO never does that (a timing fault)
lane record FIFO ``stage_valid`` reset value             gives writes in reset to entries that are written
                                                         again before any read
lane packer store register bit inverted while it holds   changes only the packet buffer's write data between
                                                         writes, while its write enable and gated write clock
                                                         are off (equivalent; the prover takes the macro pins
                                                         for outputs)
=======================================================  =====================================================

The ECO revision's bench, with the discard bit set, catches the first three
when they are planted in the patched RTL. Its own draw catches 29 of 30
mutants and 20 of 20 in control logic, and leaves only the egress FIFO clock
gate above.

Lockstep comparison
-------------------

The first complete read engine, ``rtl/cib_read_engine.sv`` as committed in
aaecdf9, is kept unchanged in the repository's history as the lockstep
reference. Its only later change drives ``discard`` and ``hold`` from
registers held at 0 in place of the tie cells. The reference is that read
engine with the rest of the RTL, every module renamed, and it runs beside
the design under comparison on the same stimulus: ``+test=workload`` and
``+test=mixed`` with seeds 1 to 4. All output ports are compared in each
cycle. ``make lockstep`` compares the base RTL and the ECO revision's RTL
with the discard bit clear, and ``make lockstep-netlist`` their final
netlists. The result is a count of mismatching cycles, which must be 0, and
it is delivered with the hand-off.

A second comparison holds the design to release 1.3 as a whole: its
reference is every RTL file of commit 6951198, lanes included, renamed in the
same way, on the same tests and seeds, with all output ports compared in each
cycle. ``make lockstep-release`` compares the base RTL and the ECO revision's
RTL with the discard bit clear, and ``make lockstep-release-netlist`` the
final netlists of both revisions, named by ``LOCKSTEP_RELEASE_BASE_NETLIST``,
``LOCKSTEP_RELEASE_ECO_NETLIST`` and ``LOCKSTEP_RELEASE_LANE_NETLIST`` (by
default those of ``make lockstep-netlist``). It is the check that a change
made for power, such as a register that now holds where it used to load, is
invisible at the ports. ``make lockstep-release-case`` runs it against a
reference changed by ``tests/cases/lockstep_release.sed`` (one more byte of
``tkeep`` in the crossbar), where it must fail.

ECO revision
------------

The ECO's bench patch adds discard cases with the bit set:

* a flagged packet directly behind the head, and a flagged head with an
  unflagged packet behind it,
* flagged packets back to back in one lane, and across lanes with starts in
  the same cycle,
* flagged packets at the head while both streams are stalled, and truncated
  packets from a full buffer,
* the bit set and cleared while flagged packets wait and while a packet is
  being read, and a write with only one of ``wstrb[0]`` and ``wstrb[1]``,
* a ``clk`` reset with the bit set, and an injection armed ahead of a
  discarded packet.

A discarded packet must be absent from both streams, every other packet must
be delivered in order, and the counters must read as in the base revision,
apart from the ECC counts of discarded words. The register run must expect bit
8 of CONTROL to read back.

Protocol model
--------------

The record and release protocol between the lanes and the read engine
(admission, record FIFO and bypass, credits, order queue, decision, free
pointer) is model-checked cycle by cycle at the smallest size at which
requests collide, two lanes with a buffer of a few words. ``make model`` runs
it outside CI. It checks that each packet meets its record, that records
keep their order, that no word is written before it is freed, and that some
path from every state empties the block. Each counterexample becomes a bench
case.

Sign-off and other checks
-------------------------

The sign-off run checks the bench on the RTL and on the netlists, coverage
and mutants, equivalence, crossings, timing in both modes at the slow and
fast corners, the layout, the power grid, static IR drop, DRC and LVS. The
project's scripts add a scan shift simulation through each chain, a
short four-state simulation in which no control output is unknown after
reset, and flat timing across the hierarchy.

Signal integrity is not checked at either level. The router's crosstalk
repair is turned off in every layout run, and no run computes crosstalk
delays or noise, so the timing figures carry no crosstalk. At the top, that
repair put 32,396 buffers on 28,386 nets into or over the lanes and then
overflowed global routing. No limit and no sign-off check asks for it, and
the open flow for ASAP7 has no signal integrity analysis.
