Advection-TSI
=============

Advection-TSI is the ODU multicast time-slot interchange of the OTN switch chip, closed on ASAP7 at 1.06 GHz.

- `Specification <specification.rst>`_: levels, units, read pipeline, resets, memories, floorplan, clocking and budgets
- `Interface <interface.rst>`_: ports, registers and behaviour, the contract for verification
- `Design review <design_review.rst>`_: faults found by review, their fixes and the runs that cover them
- `Integration notes <integration.rst>`_: what the chip provides, hand-off views and programming sequences
- `Memory release note <memory_release.rst>`_: macro count, area, power and read latency against the former plan
