Floorplan check on a wrong pin side
===================================

``scripts/check_floorplan.tcl`` holds a placed database to the block's floorplan settings in
``flow/BLOCK/floorplan.tcl``: utilization of the free core, pin sides, the chain band, macro
orientation and status, the keep-out, routing and pin layers, and the scan chains traced from each
``scan_in`` to its ``scan_out``. It was run on the partition after global placement, once with the
settings as committed and once with a copy that puts ``clk_core`` on the south edge (given through
``CHECK_SETTINGS``):

.. code-block:: text

   CHECK_ODB=3_3_place_gp.odb make ... RUN_SCRIPT=scripts/check_floorplan.tcl run

.. list-table::
   :header-rows: 1

   * - Settings
     - Exit code
     - Result
   * - as committed
     - 0
     - all checks passed, 8,186 flops on four chains of 2,046 to 2,047
   * - ``clk_core`` set to the south edge
     - 2
     - ``FAIL pin sides: 390 ports on their edges, wrong: {clk_core (expected south, at 44.976 221.100)}``

A missing database or settings file stops the script with a Tcl error, so the target fails then too.

The first run of the scan check found no flops on any chain: the check followed the chain net
directly, while placement had put buffers between a flop and its successor and a port buffer behind
each ``scan_in``. The walk now passes buffers and inverters, and takes only ``SI`` pins and
``scan_out`` ports as the next link.
