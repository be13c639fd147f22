============
Dordogne-CIB
============

Dordogne-CIB is the four-port packet capture ingress buffer of a 4x100GbE
network monitoring adapter, built in ASAP7 at 1.1 GHz. Its documents are
these:

* `Specification <specification.rst>`_, how the block is built and verified,
  with its floorplan and clocking
* `Ports and registers <interface.rst>`_, what you see at the pins of ``cib``
* `Integration notes <integration.rst>`_, what you need to place, connect and
  time the block
* `Design review <design_review.rst>`_, the faults found in the plan and how
  each is covered
