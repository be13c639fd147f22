Discard ECO
===========

The ECO revision adds the discard bit (CONTROL bit 8) and drives the read
engine's ``discard`` and ``hold`` nets from it in place of the two
``cib_tie_low`` cells of the base. While the bit is set, a packet whose record
has the error or truncated flag is released unread and the next packet issues
in the same decision. The frozen RTL stays as it is. The change is the patch
``discard.patch``, which is applied to a copy of the checkout.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/cib_registers.sv``
     - CONTROL bit 8 (``discard_enable``), written with ``wstrb[1]``, read
       back, cleared by a ``clk`` reset
   * - ``rtl/cib_control.sv``, ``rtl/cib.sv``
     - carry ``discard_enable`` to ``u_read_engine``
   * - ``rtl/cib_read_engine.sv``
     - registered copy ``discard_set`` beside the loop, ``discard`` set when
       the head record is flagged, ``hold`` set when the packet behind a
       discarded one is flagged too

A flagged packet behind a discarded one is held for one cycle, so only one
packet is dropped in a decision. It is dropped at the next decision as the new
head.

Applying the patch
------------------

Copy the checkout and apply the patch from its root::

   patch -p1 < eco/discard.patch

The Makefile has no ECO target yet. The copy builds and synthesizes with the
same targets as the base, for example ``make synth-top``.

Trial ECO
---------

Both tops were synthesized with the project's synthesis script and settings
of ``make synth-top`` (two threads), with the lane as a black box timed by its
routed slow view.

=================================  ==========  ==========  ==========
Figure                             Base        Patched     Difference
=================================  ==========  ==========  ==========
cells                              33,739      30,170      -3,569
registers                          9,582       9,584       +2
area (um\ :sup:`2`)                26,284.8    26,131.8    -153.0
worst slack at synthesis (ps)      -199.3      -140.1      +59.2
=================================  ==========  ==========  ==========

The whole-top difference is not the ECO's size. A new synthesis restructures
the whole top (about 3,400 fewer inverters and 1,200 fewer AO221 cells, for
example), so the ECO must be made as an edit of the frozen netlist and not by
synthesizing the patched RTL again.

The ECO's own logic was counted in the patched netlist instead. The cells whose
inputs are only the record flag registers, the queue head and next ports and
``discard_set`` number 26, against 8 inverters in the base, which gives 18
cells for the flag tests, ``discard`` and ``hold``. The register side adds 4
cells for the write of the bit and 1 in the read-back of bit 8, and the copy
register 1 for its reset. That is about 24 cells and two flip-flops, in place
of two tie cells, against the specification's estimate of 22 gates and two
flip-flops for the new logic. In the base netlist the tie outputs drive the
second retire and second record select (``u_discard_tie`` 2 loads,
``u_hold_tie`` 1 load), so the two-at-a-time paths were kept.

Both worst paths are in the order queue's write side (``bank_port`` in the
base, ``write_row`` in the patched top), and no read engine path is among the
20 worst of either run. The decision loop's own slack after the ECO was not
measured.

Simulation
----------

The twelve runs of the testbench were run on the patched RTL with the bit
clear. Eleven pass unchanged. ``+test=registers`` fails two checks, because
CONTROL now reads back bit 8: after all ones are written it reads 0x10F where
the bench expects 0xF, and it still reads 0x10F after the write with no
strobe. The bench's expected values must change with the ECO.

A directed test with the bit set (kept outside the repository) sent error
packets back to back on one port and on all ports in the same cycles, packets
truncated at a full buffer, about 170 words of error packets followed by 120 words
of good ones on one port with ``tready`` low, and a backlog of single-beat
packets each behind an error packet. It passed. No flagged packet or record
left, 286 packets were discarded, the good packets left intact and in order,
and the backlog drained at one beat a cycle (96 beats in 96 ready cycles).
