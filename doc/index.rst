Seosan-MTB documents
====================

* `Seosan-MTB specification <spec.rst>`_ gives the function, the pipeline and its slot schedule,
  the memories, the clocks, resets and modes, and the floorplan.
* `Seosan-MTB interface <interface.rst>`_ gives the ports, both streams, the AXI4-Lite registers
  and the port timing.
* `Seosan-MTB integration <integration.rst>`_ gives what the chip top needs from the block: the
  hand-off views, clock and phase connection, insertion delay, scan, power, resets and, for
  releases 2.3 to 2.5, the spare cells and the spares that ECOs 2 and 3 use.
* `Seosan-MTB design review <design_review.rst>`_ lists the review's findings and their fixes.
* `Seosan-MTB releases <release.rst>`_ gives releases 2.5, 2.4, 2.3, 2.2, 2.1, 2.0, 1.1 and 1.0, their sign-off verdicts,
  figures, views and known limitations.
