Partition placement with the lane guide
=======================================

The first run placed the lanes interleaved (lane 0 at the north, the east and the south, lane 1
around it). Global placement in this OpenROAD treats a region as a hard fence, and two fences that
held both lanes left too little room for the shared logic outside them (GPL-0301, 176% in a trial).
The guide is therefore used for one placement only: the placement that orders the scan chains runs
with each lane held to its half of the logic area below a northern band, the regions are then
removed, and the timing-driven placement starts from that arrangement (``-skip_initial_place``)
and is free to leave it.

The RTL changed between the two runs (80,470 cells after synthesis against 86,335, and the
``center`` adder restructured), so the gain is not the guide's alone.

Results
-------

``make part-place`` (4 threads, 34 minutes):

.. code-block:: text

   placed standard cells 82599, 10728.2 um2
   utilization of the free core 49.4%
   threshold flavours L 30275 R 46914
   kit wires: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS -10.5 ps
   update wires: setup WNS 3.1 ps, TNS 0.0 ps, hold WNS -10.2 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Utilization
     - WNS kit wires (ps)
     - TNS (ps)
     - WNS update wires (ps)
     - SLVT
   * - first
     - 86,335
     - 54.4%
     - -54.7
     - -449.3
     - -63.2
     - 0
   * - with the guide
     - 80,470
     - 49.4%
     - +16.2
     - 0
     - +3.1
     - 0

Setup repair after global placement started at -104.8 ps on 5,121 endpoints, most of them ``SE``
pins fed from ``scan_en``, and ended at +1.1 ps with none failing. The worst functional path is now
``lanes[0].lane/element[0][75]`` to ``lanes[0].lane/center/add_smaller[8]``, 16 cells, +16.2 ps.
The other nineteen of the worst twenty end on ``SE`` pins of the chain hop and the lane combine,
at +17 to +20 ps.

The picture shows lane 0 (blue) in the west and lane 1 (orange) in the east with one tongue of
lane 1 reaching west at mid height, the chain hop (green) in the north-east below the chain pins,
and the SRAM column along the east edge.

Unchecked
---------

The ``scan_en`` paths are timed at the functional period in the flow only. They cost buffers and
upsizing on a net that sign-off holds at 0 in ``func``; a smaller flow budget on ``scan_en`` would
save them. Hold is not repaired before the clock tree.
