Top placement with the registered tile start
============================================

The first top runs failed on paths from the ``in_valid`` pin, after its 420 ps budget, to the enables of the 40 active-set registers, because the sequencer decided the copy of the pending set at the edge that sampled the tile's first beat. The copy now happens one edge later from the sample register, and the first beat's mode comes from the pending set through the spine mux, so the behaviour at the ports is unchanged (the mixed-mode bench run passes). The top was placed with views written from the placed partition of :doc:`sfu_part_place_3`, one corner a session.

Results
-------

``make top-place NUM_CORES=8`` on the files of commit a00a51c, with the scan port constraints as they stood before the next commit, which only adds port delays on ``scan_in`` and ``scan_out`` bits:

.. code-block:: text

   placed standard cells 25822, 3412.3 um2
   macros 192819.9 um2, core 232770.3 um2
   utilization of the free core 8.5%
   threshold flavours L 7831 R 16900
   kit wires: setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 15.3 ps
   update wires: setup WNS -13.0 ps, TNS -24.4 ps, hold WNS 15.3 ps

.. list-table::
   :header-rows: 1

   * - Run
     - WNS kit wires (ps)
     - TNS (ps)
     - WNS update wires (ps)
     - Worst path
   * - :doc:`sfu_top_place_1`, with guides
     - -96.1
     - -3,504
     - -134.9
     - ``in_valid`` to ``seq.mode_active``
   * - registered tile start
     - +17.2
     - 0
     - -13.0
     - ``scan_en`` to ``u_part_0/scan_en``

The worst path runs from the ``scan_en`` pin to partition 0's ``scan_en`` pin through five buffers, and the next from ``in_data[144]`` (lane 9, for K) to ``seq.sample_k[0]`` at +17.9 ps, 4 cells deep after the 420 ps budget. The crossings all end on synchronizer first stages, with at least 353 ps of slack on the 937 ps bound. The partitions' own paths are inside their views and are not seen here.

The picture shows the compute block above the keep-out, between it and the north strip, and nothing below it. The sequencer's guide did not hold it below the keep-out, beside its stream pins, so the ``in_valid`` and ``in_data[144]`` nets climb past the keep-out. This should be fixed in the floorplan before the clock tree.

.. image:: images/sfu_top_place_2.png
   :width: 800

Not run: clock tree, routing and any sign-off check on this layout. The figures at the partition pins rest on the partition's placement-stage views.
