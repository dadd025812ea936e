===========================
Southport-FSA documentation
===========================

Southport-FSA is the fabric spray and reorder adapter of a switch line card, built in ASAP7 at
1.0625 GHz. These documents specify it.

`Specification <specification.html>`_
   The design, its data flow and special cases, floorplan, power grid, latency, bandwidth and
   area budgets, and the protocol models.

`Interface <interface.html>`_
   Ports of all levels, protocols, register map, the exact spray and reorder rules, the
   outcome of requests that meet, and resets.

`Integration notes <integration.html>`_
   Views handed to chip integration, outline and pins, clocks, resets, budgets at the pins,
   power, scan and routing layers.

`Design review <design_review.html>`_
   The faults found in the plan and in later changes, their fixes and the runs that cover them.

Each document builds to HTML with docutils, for example
``python3 -m docutils doc/interface.rst interface.html``.
