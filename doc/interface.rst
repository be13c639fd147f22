================================
Dordogne-CIB ports and registers
================================

Dordogne-CIB takes four capture streams, one from each 100GbE port, and
delivers whole packets on one packet stream and their capture records on one
record stream, in the order in which the packets started. A 32-bit AXI4-Lite
port holds the port enables, the counters and an error injection control.

Everything here is seen at the pins of ``cib``. All ports except AXI4-Lite
are on ``clk``. A value on a pin in cycle n is sampled at the rising ``clk``
edge that ends cycle n, and that edge is called edge n. ``lite_clk`` is
``clk`` divided by two with rising edges aligned, so every rising
``lite_clk`` edge is also a rising ``clk`` edge.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 10 45

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.909 ns (1.1 GHz; 1.0 ns also met)
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, asynchronous, active low
   * - ``lite_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, twice the ``clk`` period (1.818 ns)
   * - ``lite_rst_n``
     - in
     - 1
     -
     - reset of the ``lite_clk`` domain, asynchronous, active low
   * - ``rxP_valid`` (P = 0 to 3)
     - in
     - 1
     - ``clk``
     - port P carries a beat this cycle
   * - ``rxP_data``
     - in
     - 128
     - ``clk``
     - byte b is bits [8b+7:8b], byte 0 first on the wire
   * - ``rxP_ctrl``
     - in
     - 16
     - ``clk``
     - bit b set: byte b is a command
   * - ``m_axis_pkt_tdata``
     - out
     - 512
     - ``clk``
     - packet bytes, byte b is bits [8b+7:8b]
   * - ``m_axis_pkt_tkeep``
     - out
     - 64
     - ``clk``
     - one bit per byte present, contiguous from bit 0
   * - ``m_axis_pkt_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a packet
   * - ``m_axis_pkt_tuser``
     - out
     - 3
     - ``clk``
     - {uncorrectable, port[1:0]}
   * - ``m_axis_pkt_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_pkt_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``m_axis_rec_tdata``
     - out
     - 128
     - ``clk``
     - one record a beat
   * - ``m_axis_rec_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_rec_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - ``lite_clk``
     - byte address, bits [1:0] ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``lite_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``lite_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``lite_clk``
     - bytes with strobe 0 keep their value
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``lite_clk``
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ``lite_clk``
     - always OKAY (00)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``lite_clk``
     -
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``lite_clk``
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``lite_clk``
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``lite_clk``
     - always OKAY (00)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``lite_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 29
     -
     - scan chains, see the specification

The ingress has no backpressure. The AXI4-Lite port has no ``prot`` signals.


Ingress stream
==============

Each byte of a beat is data when its ``ctrl`` bit is 0 and a command when it
is 1. The commands follow the byte-coded stream of the "Liberouter packet
FIFO" page (section "Data Stream Format"), with the codes and beats defined
here; the record command stands for that page's start of control. Unlike the
page, whose "Additional Rules for Data Stream Format" fill a start or
control word with idle after its command, a start beat carries data in bytes
1 to 15 and the record beat carries the id and timestamp, so a start beat
followed by idle is a malformed start. These beats carry 64-byte frames at
line rate. A stream built to the page's rules has no well-formed start
beat, and none of its packets is admitted.

=============  ==========  =========================================
Command        Byte        Where it may stand
=============  ==========  =========================================
start          ``0xFB``    byte 0 of a beat
terminate      ``0xFD``    any byte, the rest of the beat idle
record         ``0x5C``    byte 0 of a beat
idle           ``0x07``    between packets, and after a terminate
=============  ==========  =========================================

Any other command byte breaks the rules. A cycle with ``rxP_valid`` low
carries nothing, and ``rxP_data`` and ``rxP_ctrl`` are then ignored. Valid may
be low anywhere, also inside a packet.

A packet is a start beat (start in byte 0, then data bytes), any number of
data beats, and a terminate in any byte of a later beat or in byte 1 or later
of the start beat, with idle in the rest of that beat. Its record follows as
one beat. Between a terminate and its record, and between a record and the
next start, only all-idle beats may appear. The length of a packet is its
number of data bytes.

The record beat:

=========  ======  ==========================================================
Bytes      ctrl    Content
=========  ======  ==========================================================
0          1       record (``0x5C``)
1 to 2     0       id, byte 1 is id[7:0]
3 to 10    0       timestamp, byte 3 is timestamp[7:0]
11         1       terminate (``0xFD``)
12 to 15   1       idle (``0x07``)
=========  ======  ==========================================================

Example: a 64-byte frame
------------------------

The frame's bytes are d0 to d63, here with di equal to i. The id is
``0x0A0B`` and the timestamp ``0x0000_0123_4567_89AB``. The frame takes six
beats, so a port can carry one every six cycles.

=====  ============  =============================================  ==========================
Beat   ``rx_ctrl``   ``rx_data`` (byte 15 first)                    Content
=====  ============  =============================================  ==========================
0      ``0x0001``    ``0E0D0C0B_0A090807_06050403_020100FB``        start, d0 to d14
1      ``0x0000``    ``1E1D1C1B_1A191817_16151413_1211100F``        d15 to d30
2      ``0x0000``    ``2E2D2C2B_2A292827_26252423_2221201F``        d31 to d46
3      ``0x0000``    ``3E3D3C3B_3A393837_36353433_3231302F``        d47 to d62
4      ``0xFFFE``    ``07070707_07070707_07070707_0707FD3F``        d63, terminate, idle
5      ``0xF801``    ``07070707_FD000001_23456789_AB0A0B5C``        record
=====  ============  =============================================  ==========================

If the frame arrives on port 2, it leaves as one packet beat with
``tdata`` bytes 0 to 63 equal to d0 to d63
(``0x3F3E3D...020100``), ``tkeep`` all ones, ``tlast`` 1 and ``tuser``
``0b010``. Its record beat is ``0x00000002_00400000_01234567_89AB0A0B``
(port 2, length 64, timestamp, id).

A zero-length packet is one beat with start in byte 0, terminate in byte 1
and idle in bytes 2 to 15 (``rx_ctrl`` ``0xFFFF``), followed by its record.


Stream rule breaks
==================

Each row is a break. The beat that breaks a rule is called the breaking beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Break
     - Example
   * - an unknown command byte
     - ``0x9C`` with its ``ctrl`` bit set
   * - start or record outside byte 0
     - start in byte 4 of a data beat
   * - start or record where it is not expected
     - a record beat inside a packet, a start while the record is awaited
   * - idle inside data
     - data, idle, data in one beat, or an all-idle beat inside a packet
   * - a missing terminate
     - a new start beat while a packet is in progress
   * - a malformed record beat
     - terminate in byte 10, or a data byte in byte 12
   * - anything but idle or a start between packets
     - a data beat after a record
   * - a malformed start beat
     - a start beat whose bytes after byte 0 are not data, then optionally a
       terminate, then idle

The outcome is the same for all breaks. The breaking beat is dropped whole,
and the beats after it are dropped up to the next well-formed start beat,
which starts a packet as usual. A malformed start beat is dropped with them
and adds nothing. Further breaks in the dropped beats have no effect.
Together this is one break episode.

If an admitted packet was in progress (in data or awaiting its record), it is
closed at once with the error flag. It keeps the bytes of the beats before
the breaking beat, and its record has id 0 and timestamp 0. It is delivered
and counted like any other packet, and the episode adds 1 to ERRORS.

If no admitted packet was in progress, the episode adds 1 to ERRORS when the
port is enabled in the cycle of the breaking beat, and changes no counter
otherwise.

Note that the start beat that shows a missing terminate is itself the
breaking beat. The packet that it starts is lost too, and the port recovers
at the start after it.


Admission and storage
=====================

A packet is admitted at its start beat when its port is enabled and the lane
of that port holds fewer than ``LANE_PACKETS`` packets. ``LANE_PACKETS`` is
``ORDER_DEPTH``/4, and CONFIG reports ``ORDER_DEPTH``. A lane holds a packet
from its admission until the read engine has sent its last read. An admitted
packet gets exactly one place in the delivery order and exactly one record.

A packet that finds its port enabled but its lane holding ``LANE_PACKETS``
packets is refused. It is dropped whole, adds 1 to TRUNCATED and is not
counted in PACKETS.

Each lane stores packets in 128 words of 64 bytes. Each packet starts on a
new word, and byte i of a packet goes into byte (i mod 64) of its word (i div
64). When a packet needs a new word and all 128 words are held, it is
truncated there. That word and the rest of the packet are not
stored, and its record has the truncated flag and the length stored (a
multiple of 64, possibly 0). A packet is truncated only by a full buffer.
Words are freed when their packet has been read.

When both ``tready`` are low, at most 64 FIFO words plus three output entries
wait on each stream, so at most 67 single-beat packets can have been
released from their lanes. A bench
that fills a lane should check the identity below rather than the exact
point at which refusals begin.

For each port, once traffic has settled, PACKETS plus the refused packets
equals the packets started while the port was enabled, and the packets
delivered from that port equal PACKETS.

Port enable changes
-------------------

A write to CONTROL whose handshake is sampled at ``lite_clk`` edge E applies
the new enables to the ingress beats sampled at ``clk`` edge E+2 and later.
Beats sampled up to edge E+1 see the old enables.

When a port is disabled while one of its admitted packets is in progress (in
data or awaiting its record), the packet is closed at once with the error
flag. It keeps the bytes of the beats sampled before the new enable applies,
and its record has id 0 and timestamp 0. The rest of it is dropped up to the
next well-formed start beat, which starts a packet even where the record was
still awaited. Breaks in the rest add nothing. All of this adds 1 to ERRORS
(and 1 to PACKETS, since a record is written).

A packet whose start beat was sampled while its port was disabled is never
admitted, even if the port is enabled before the packet ends. It changes no
counter, and the next start is admitted as usual.

Traffic on a disabled port
--------------------------

The lane follows the stream of a disabled port, so it knows where the next
packet starts. Nothing from a disabled port is stored or delivered, no
packet that starts on it changes any counter, and rule breaks outside an
admitted packet change no counter while it is disabled.


Egress streams
==============

Packets leave in the order of their start beats, across all ports. Start
beats sampled at the same edge leave lowest port first. Only admitted
packets leave, and each leaves as:

* max(1, ceil(length/64)) beats on the packet stream, and
* exactly one beat on the record stream,

in the same order on both streams. A packet that started earlier holds back
all later packets until its record has arrived.

Beat k of a packet carries its bytes 64k to 64k+63. ``tkeep`` has one bit set
for each byte present, contiguous from bit 0, and bytes not present are 0.
``tlast`` is 1 on the last beat. A zero-length or fully truncated packet is
one beat with ``tkeep`` 0, ``tdata`` 0 and ``tlast`` 1. A packet closed with
the error flag or truncated is still delivered, with its stored bytes and its
record flags.

``tuser`` is {uncorrectable, port}. The uncorrectable bit is 1 when a
double-bit error was found in any 64-bit group of that beat's word.

Record beat (``m_axis_rec_tdata``):

===========  ==============================================
Bits         Field
===========  ==============================================
[15:0]       id
[79:16]      timestamp
[95:80]      length (bytes stored)
[97:96]      port
[98]         error
[99]         truncated
[127:100]    0
===========  ==============================================

Both streams follow the AXI4-Stream rules. ``tvalid`` does not fall without a
handshake, and the beat is stable while ``tvalid`` is high and ``tready`` is
low. The only exception is the ``clk`` reset (see `Resets`_). While
``tvalid`` is low the other signals of a stream carry no beat. Release 1.4
drives them in every cycle exactly as release 1.3 does, which the lockstep
comparison against release 1.3 checks on every port (DR-59).

Each stream has a separate ``tready`` and FIFO, so the two can be stalled
independently. While one stream is stalled the other keeps moving until the
stalled stream's FIFO and output stage are full (67 entries), and decisions
then stop until it moves again. Nothing is lost or reordered. Which stream
shows a given packet first is free.

With ``tready`` high, the block delivers one packet decision and one 512-bit
beat a cycle, which carries 64-byte frames at line rate on all four ports.


ECC and error injection
=======================

Each stored word is protected by SEC-DED over each of its eight 64-bit
groups (group g is bytes 8g to 8g+7). A single-bit error in a group is
corrected. A double-bit error is flagged on that beat's ``tuser``, and the
present bytes of that group are then undefined, and bytes not present stay
0. Each word read adds at most 1 to ECC_CORRECTED and at most 1 to
ECC_UNCORRECTABLE of its port, whatever the number of groups.

Error injection lets you test correction and detection. Write INJECT with the
lane in [1:0], double in [4], and 1 in bit 8 (with ``wstrb[1]`` set) to arm
one injection. The arm takes the lane and double fields that INJECT holds
after the write, so an arm written with ``wstrb[1]`` alone uses the fields
written before. The armed lane flips data bit 0 (single) or data bits 0 and
1 (double) of group 0 of the next word that it starts to write after the arm
reaches it (``clk`` edge E+3, for a handshake sampled at edge E), after
encoding. That is bit 0, or bits 0 and 1, of byte 64k of the packet whose
word k it is. An arm that reaches the lane while its port carries
a packet hits a word of that packet or of a later one, and which one is
free.

===================  ========================================  ====================  ==========================
Injection            Data delivered                            ``tuser`` bit 2       Counter, when read
===================  ========================================  ====================  ==========================
single               correct                                   0                     ECC_CORRECTED +1
double               present bytes of 0 to 7 undefined         1                     ECC_UNCORRECTABLE +1
===================  ========================================  ====================  ==========================

Arm an injection while its port carries no packet, to know which word it
hits. Zero-length and fully truncated packets write no word and leave it
armed, and so do refused packets and traffic on a disabled port. A ``clk``
reset clears it. Bit 8 of INJECT always reads 0, so a pending injection
cannot be read back.

A second arm of the same lane before the first word is written leaves exactly
one injection pending in that lane, with the double setting of the later arm.
Arms of different lanes are independent, and each lane holds at most one. An
arm that reaches a lane in the cycle in which its pending injection is
applied stays pending for the following word.


Registers
=========

All registers are 32 bits wide and live in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - VERSION
     - RO
     - 0x0001_0000
     -
   * - 0x04
     - CONFIG
     - RO
     - ``ORDER_DEPTH``
     - [15:0] ``ORDER_DEPTH``, other bits 0
   * - 0x08
     - CONTROL
     - RW
     - 0
     - [3:0] enable of port 0 to 3, [8] DISCARD (ECO revision only, see
       `ECO revision`_). Other bits read 0.
   * - 0x0C
     - INJECT
     - RW
     - 0
     - [1:0] lane, [4] double, [8] arm (write 1, reads 0). Other bits read 0.
   * - 0x10 + 4p
     - PACKETS[p]
     - RO
     - 0
     - admitted packets of port p whose record was written
   * - 0x20 + 4p
     - TRUNCATED[p]
     - RO
     - 0
     - admitted packets truncated, plus packets refused for room; counted
       with the record of an admitted packet, and at the start beat of a
       refused one
   * - 0x30 + 4p
     - ERRORS[p]
     - RO
     - 0
     - packets closed with the error flag, plus break episodes outside
       admitted packets while the port is enabled
   * - 0x40 + 4p
     - ECC_CORRECTED[p]
     - RO
     - 0
     - words of lane p read with at least one corrected group
   * - 0x50 + 4p
     - ECC_UNCORRECTABLE[p]
     - RO
     - 0
     - words of lane p read with at least one uncorrectable group

Counters are 32 bits and wrap. Only the ``clk`` reset clears them. A packet
can count in several counters, for example a truncated packet that is later
closed with the error flag adds 1 to PACKETS, TRUNCATED and ERRORS.

Other offsets read 0. Writes to them and to read-only registers are ignored.
All responses are OKAY. Only bytes whose ``wstrb`` bit is set are written, so
the port enables need ``wstrb[0]``, and DISCARD and an arm need ``wstrb[1]``.


AXI4-Lite timing
================

Cycles in this section are ``lite_clk`` cycles. The slave handles one
transfer at a time.

When ``awvalid`` and ``wvalid`` are both high in a cycle and the slave is idle
and not in reset, it raises ``awready`` and ``wready`` together in the next
cycle, for one cycle. That cycle is the handshake cycle H. A read is accepted
the same way through ``arready``. ``bvalid`` (or ``rvalid``) is first high in
cycle H+3 and stays high until ``bready`` (or ``rready``). A transfer that is
already waiting when a response handshake is sampled has its ready high in
the next cycle, which is its cycle H.

=======  ===========================================  ===================================
Cycle    Write                                        Read
=======  ===========================================  ===================================
H-1      ``awvalid`` and ``wvalid`` high              ``arvalid`` high
H        ``awready`` and ``wready`` high              ``arready`` high
H+3      ``bvalid`` high                              ``rvalid`` high, ``rdata`` valid
=======  ===========================================  ===================================

Let E be the ``lite_clk`` edge that ends cycle H. The register block takes
the request at ``clk`` edge E+1, and only then. A write takes effect at that
edge, and a read returns the register's value at that edge.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a write and a read presented in the same cycle
     - The write is accepted first. The read is accepted after the write's
       response handshake and returns the written value. A write is
       presented only when ``awvalid`` and ``wvalid`` are both high. A read
       presented while only one of them is high is accepted.
   * - a counter read in the cycle of an increment
     - The read returns the value before the increment, and the next read
       includes it. All 32 bits come from one edge.
   * - an enable written during a packet
     - As in `Port enable changes`_. A record beat sampled at edge E+2 or
       later on a port being disabled does not complete its packet, which is
       closed with the error flag.
   * - a second arm while an injection is armed
     - Exactly one injection stays pending in that lane (see `ECC and error
       injection`_).
   * - two ports starting in the same cycle
     - The lower port's packet leaves first.
   * - a packet's beats and its record
     - They leave on separate streams, and which leaves first is free.
   * - the two egress streams stalled independently
     - Each holds its beats. The other keeps moving until the stalled
       stream's 67 entries are full.
   * - a transfer in progress at a reset
     - See `Resets`_.
   * - a DISCARD write while packets are held (ECO revision)
     - See `Changing DISCARD in mid-traffic`_.


Resets
======

Each reset can be applied alone and at any time. Hold ``rst_n`` low for at
least seven ``clk`` edges and ``lite_rst_n`` for at least four ``lite_clk``
edges. A shorter pulse can leave ``tvalid``, ``bvalid`` or ``rvalid`` high
after the pin rises. The edges below assume that the pin changes just after
a ``clk`` edge. Edge 1 is the first edge that samples the new level.

``clk`` reset alone
-------------------

Asserting ``rst_n`` flushes every lane and the order queue, clears every
counter, disables all ports (CONTROL 0), clears INJECT and any pending
injection, and resets both egress streams. Packets in progress and packets
waiting are lost. ``lite_clk`` logic is not reset.

============================  =========================================================
Edge after ``rst_n`` falls    At the ports
============================  =========================================================
up to 5                       a transfer may still complete its handshake, and is answered
                              (the reset then clears the registers)
after 5                       no transfer is accepted
7                             both ``tvalid`` are low from the next cycle, and ``tready``
                              is ignored
============================  =========================================================

A pulse that is sampled low by at least one ``clk`` edge gives a reset of at
least four cycles at the top and the lanes. Both ``tvalid`` are low at the
first edge after the pin rises only with the seven edges above.

============================  =========================================================
Edge after ``rst_n`` rises    At the ports
============================  =========================================================
10                            the block runs, every port is disabled, counters read 0
first ``lite_clk`` edge at    ``awready`` or ``arready`` is high in the cycle that
or after 10                   starts here, if a transfer is waiting
============================  =========================================================

A beat sampled at edge 10 after ``rst_n`` rises changes nothing. From edge 11
on, the lane drops every beat up to the first well-formed start beat, and
those beats change no counter, also once the port is enabled. ``tvalid`` stays
low until a packet is admitted after a port is enabled. A transfer presented
from the first cycle after ``rst_n`` rises is accepted once, when ready rises,
and answered normally.

``rst_n`` is also the reset of both egress streams. A beat or record that was
handed over just before the reset may have lost its partner, so the DMA
engine must be reset with ``rst_n``.

``lite_clk`` reset alone
------------------------

Asserting ``lite_rst_n`` ends any AXI4-Lite transfer in progress without a
response. Traffic, enables, DISCARD, counters and a pending injection are
kept.
Counting ``lite_clk`` edges from L1, the first that samples the pin low:

* a transfer can still complete its handshake at L3 or earlier, and a
  transfer whose handshake has completed is carried out, but its response can
  be lost,
* after L3 no transfer is accepted,
* ``bvalid`` and ``rvalid`` are low from the cycle after L4.

For the release, L1 is the first ``lite_clk`` edge that samples the pin high,
and the ready signals are high, for a waiting transfer, in the cycle that
starts at L4. A transfer presented from the first cycle after ``lite_rst_n``
rises is accepted once and answered normally.

Neither port accepts a transfer while the logic behind it is in reset.


Latency
=======

Latency is counted at the ports with the block idle: no packet held, both
egress FIFOs empty, ``tready`` high on both streams and the port enabled.
Let the record beat of a packet be sampled at edge 0. If that packet's first
beat is on the packet stream with ``tvalid`` high when edge n samples it,
its latency is n cycles. ``FIGURE idle_latency_cycles`` is the largest n over
one 64-byte frame on each port in turn. The limit and the planned figure are
in the specification.


ECO revision
============

The ECO revision differs from the base only in CONTROL bit 8 (DISCARD) and
the discard rule that it enables. In the base revision bit 8 always reads 0,
writes to it are ignored, and every admitted packet is delivered as described
above. In the ECO revision DISCARD is RW and resets to 0, and with DISCARD at
0 every port behaves exactly as in the base revision, in every cycle.

DISCARD is written only when ``wstrb[1]`` is set. A CONTROL write with
``wstrb[0]`` alone changes the enables and keeps DISCARD, and one with
``wstrb[1]`` alone changes DISCARD and keeps the enables.

Discard rule
------------

A packet is flagged when its record has the error or the truncated flag. The
block decides on packets in the order of `Egress streams`_, and a packet's
decision is the ``clk`` edge at which it is taken for delivery or discarded.
At one edge at most one packet is discarded and one taken. While DISCARD is
set, a flagged packet is discarded at its decision. Neither its beats nor its
record appear on the egress streams, and its words are freed at once. Every
other packet is delivered whole, in the same order as in the base revision,
so the record stream still carries exactly one beat for each packet on the
packet stream.

A packet is decided only after every earlier packet has been discarded or
read out of its lane in full, and at least four edges after its record beat
is sampled. A packet that is being delivered is therefore never cut, whatever
happens to DISCARD.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case, DISCARD set
     - What you see at the ports
   * - a flagged packet directly behind an unflagged one
     - The first packet is delivered whole, and the flagged one is absent.
       The packet behind the flagged one can start on the packet stream in
       the cycle after the first packet's last beat.
   * - flagged packets back to back in one lane
     - All are absent. At most one is discarded per edge, so n flagged
       packets that are all waiting take n edges, and the next unflagged
       packet can be taken at the last of them.
   * - flagged packets back to back across lanes, also with starts in the
       same cycle
     - As in one lane, in the delivery order (lowest port first for starts in
       the same cycle).
   * - a flagged packet next in line while both streams are stalled
     - It is discarded even though neither ``tready`` is high, because a
       discard takes no egress entry. Its words and its place in the lane are
       freed at once, so the lane can admit and store more. The packets
       behind it wait for ``tready`` as usual.
   * - a packet truncated by a full buffer
     - It is discarded like one with the error flag, and so is a fully
       truncated packet of length 0.
   * - an injection armed ahead of a flagged packet
     - If the injection falls in a word of the discarded packet, it is used up
       and never seen. No ECC counter changes and no ``tuser`` bit is set.
   * - a backlog in which each unflagged packet follows a flagged one of its
       own lane
     - Each decision takes two records of that lane, which receives one record
       a cycle, so once its eight prefetched records are used at most one
       unflagged packet is taken every second cycle. Where flagged and
       unflagged packets alternate between lanes, the backlog drains at one
       beat a cycle.

Counters
--------

The counters see a packet when it arrives, not when it leaves. A discarded
packet therefore still adds 1 to PACKETS, and to ERRORS or TRUNCATED as its
flags say, exactly as in the base revision. No counter counts discards, so
once traffic has settled the discards of port p are PACKETS[p] minus the
packets delivered from port p. A discarded packet is not read, so it adds
nothing to ECC_CORRECTED or ECC_UNCORRECTABLE.

Changing DISCARD in mid-traffic
-------------------------------

Let the handshake of a CONTROL write be sampled at ``lite_clk`` edge E. The
register reads the new value from ``clk`` edge E+1, and the rule applies it to
decisions from ``clk`` edge E+3 on.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Packet at the change
     - Outcome
   * - being delivered, or decided at E+2 or earlier
     - follows the old setting (a packet already being delivered always
       leaves whole)
   * - flagged and decided at E+3 or later
     - discarded if the new setting is 1, delivered if it is 0
   * - flagged, record beat sampled at ``clk`` edge E-1 or later
     - follows the new setting, since its decision is E+3 or later
   * - unflagged
     - delivered under either setting

The decision of a packet that was already waiting at E depends on ``tready``
and on the packets ahead, so a bench without a cycle-accurate model of the
decisions should accept either outcome for a flagged packet held at E, and
check that it is either delivered whole or entirely absent. To know every
outcome in advance, change DISCARD while no flagged packet is held.

DISCARD at a reset
------------------

A ``clk`` reset clears DISCARD with the rest of CONTROL, so after it every
packet is delivered until DISCARD is written again. A ``lite_clk`` reset alone
keeps DISCARD.
