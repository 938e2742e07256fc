Vicosa-VMU documents
====================

Vicosa-VMU is the vector load/store unit of the application processor's
vector core, closed in ASAP7 at 800 MHz for the automotive grade.

* `Vicosa-VMU interface <interface.rst>`_ gives the ports, registers and
  outcomes, which are the contract to verify against.
* `Vicosa-VMU specification <specification.rst>`_ gives the design, its sizes,
  floorplan, clocking and timing budget, and the protocol model results.
* `Vicosa-VMU design review <design_review.rst>`_ lists the review findings and
  the runs that cover them.
* `Vicosa-VMU integration notes <integration.rst>`_ tell the chip level what
  it must provide.
