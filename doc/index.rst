zugspitze-MLU
=============

zugspitze-MLU lands multicast flits from a cluster router in the scratchpads of the cluster's eight cores.
It is built in ASAP7 at 1.0 GHz as eight hardened tiles and a flat spine.

* `Specification <spec.html>`_ covers the design, pipeline, sizes, floorplan, clocks, reset, test, power grid and budgets.
* `Interface <interface.html>`_ gives what is seen at the ports and registers.
* `Integration <integration.html>`_ tells chip integration how to connect, clock, reset, test and power the block.
* `Power grid <power_grid.html>`_ describes the grid by layer and owner, the bump table and the IR drop per instance.
* `Design review <design_review.html>`_ lists the faults found in the plan and the tests that cover them.
* `Protocol model <protocol_model.html>`_ describes the Murphi models of the credit and slot protocol.
* `Runs <runs.html>`_ records the implementation runs.
