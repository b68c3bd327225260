Partition placement on the retimed lane
========================================

The lane's floating-point adders were restructured after the second run: one add path in place of a near and a far path, alignment of both operands in the first stage while they are compared, the leading zeros anticipated beside the add, and the rescale of an interleaved sum applied to the sum the adder returns, so that the accumulator loop holds only the adder's first stage. No external latency changed. The lane guides were matched by lane index, because the instance names now carry escaped brackets and slashes.

Results
-------

``make top-place NUM_CORES=8``, which runs ``part-place`` and ``part-abstract`` first, on the files of commit a00a51c:

.. code-block:: text

   synthesis: 82,934 cells, 4,946 of them buffers, 8,456 flip-flops, 12,196 um2
   placed standard cells 86011, 11232.1 um2
   macros 1685.4 um2, core 23393.8 um2
   utilization of the free core 51.7%
   threshold flavours L 32344 R 48324
   kit wires: setup WNS 17.4 ps, TNS 0.0 ps, hold WNS -11.9 ps
   update wires: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS -11.6 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Utilization
     - WNS kit wires (ps)
     - TNS (ps)
     - WNS update wires (ps)
     - SLVT
   * - with the guide
     - 80,470
     - 49.4%
     - +16.2
     - 0
     - +3.1
     - 0
   * - retimed lane
     - 82,934
     - 51.7%
     - +17.4
     - 0
     - +4.6
     - 0

All twenty of the worst paths start at ``scan_en`` and end on ``SE`` pins of the lane's slot merge, through five buffers of the enable's tree, at +17.4 to +18.7 ps. The flow's constraints leave ``scan_en`` free at speed so that its paths get buffered and hold-repaired, while sign-off holds it at 0 in ``func``, so the functional paths have at least +17.4 ps. Hold before repair is -11.9 ps. Twelve ``SE`` pins in lane 1's exp2 unit exceed the 320 ps slew limit by up to 4.4 ps, on the same enable tree, which the clock-tree stage's repair has to take up.

The partition is 82,934 cells after synthesis against the 72,000 that the locked 48,000 allows, buffers aside (77,988). The size check of a whole sign-off run will therefore fail until the lane shares more of its arithmetic. Two savings that keep every latency are known: the partition's lane combine can run on lane 0's slot merge, which is idle from e+23 until the next row end (about 5,000 cells), and the exp2 unit's linear product and the scale multiplier, which are used at the same pipeline ranks in exclusive modes, can share one partial-product array (about 1,500 cells per lane).

.. image:: images/sfu_part_place_3.png
   :width: 300

Not run: clock tree, routing, the fast corner's hold repair and any sign-off check on this layout.
