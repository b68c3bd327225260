Partition placement, first run on the full RTL
==============================================

The first synthesis of ``sfu_part`` gave 86,335 cells and 10,920 um2 of standard cells (12,608 um2
with the two SRAMs), against the 24,000 cells and 3,360 um2 of the planning estimate. Each lane is
about 36,000 cells, mostly the floating-point adders (six in a lane, about 2,300 cells each), the two
multipliers with their carry-save trees and the exp2 polynomial. There are 8,750 flip-flops.

The outline was therefore derived again from the measured area. With the scan flops the cells take
11,520 um2, which at 54% needs 21,340 um2 of free core. The SRAM column and its halos add 1,960 um2.
A height of twice the width keeps eight partitions in a row on a 4:1 die, which gives a die of
108.864 x 221.4 um and a core inset by 1.08 um on each side. The column, the pin sides and the chain
band are as planned.

Results
-------

``make part-place`` (8 threads), then ``make part-report``:

.. code-block:: text

   placed standard cells 92062, 11814.3 um2
   utilization of the free core 54.4%
   threshold flavours L 32096 R 55579
   kit wires: setup WNS -54.7 ps, TNS -449.3 ps, hold WNS -10.7 ps
   update wires: setup WNS -63.2 ps, TNS -1062.5 ps, hold WNS -10.5 ps

Setup repair after global placement, which sees the update's wire capacitance, started from
-106 ps and 4,223 failing endpoints and stopped at -62 ps with 74.

Every path of the worst twenty is inside one floating-point adder. The worst ten run in the
``center`` adder of a lane, from the alignment shift register to the far-path normalizer:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Start
     - End
   * - -54.7
     - 21
     - ``lanes[0].lane/center/align_shift[6]``
     - ``lanes[0].lane/center/norm_far[35]``
   * - -43.4
     - 23
     - ``lanes[1].lane/center/align_shift[6]``
     - ``lanes[1].lane/center/norm_far[33]``
   * - -10.4
     - 20
     - ``hop.merge.low_adder.adder/align_a_larger``
     - ``hop.merge.low_adder.adder/norm_far[26]``
   * - -5.6
     - 22
     - ``lanes[0].lane/output_adder.adder/align_shift[6]``
     - ``lanes[0].lane/output_adder.adder/norm_far[23]``

The worst path is 940 ps of gates with almost no wire: 21 cells of AND, OR and AO/OA types, each
30 to 55 ps at the slow corner. The adder's stage from the shift amount to the far-path result
holds the shift, the add and part of the normalization, and needs to be split or shortened in the
RTL. The flow cannot recover this with placement.

The picture of the placed partition showed the two lanes interleaved: parts of lane 0 at the north,
the east and the south, and lane 1 wrapped around them. The placer has no soft region, so a guide
was added (next run).

Unchecked
---------

No hold repair runs before the clock tree, so the hold figures above are for information only.
