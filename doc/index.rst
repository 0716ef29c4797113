Seosan-MTB documents
====================

* `Seosan-MTB specification <spec.rst>`_ gives the function, the pipeline, the memories, the
  clocks, resets and modes, and the floorplan.
* `Seosan-MTB interface <interface.rst>`_ gives the ports, both streams, the AXI4-Lite registers
  and the port timing.
* `Seosan-MTB design review <design_review.rst>`_ lists the review's findings and their fixes.
