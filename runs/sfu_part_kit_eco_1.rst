Kit-update ECO on the partition, first trial
============================================

The kit-update round of ``eco/round.tcl`` was tried on the routed partition of ``runs/sfu_part_route_2``, before its closing repair, in a build folder of its own and with the settings that ``make part-kit-eco`` passes: the scaled layer estimates and extraction rules of ``runs/kit_update``, the banned masters added to the flow's barred cells, ``eco/replace_banned.tcl`` as the round's edit, and no gate cloning or buffer removal in repair. It was run by hand, with four threads, beside the partition's closing repair, because the closing database did not exist yet. It is not the ECO of record.

Timing at the update's capacitance
----------------------------------

Extraction with the scaled rules, in a session of its own, timed in the round's session with both corners loaded:

.. code-block:: text

   eco: before
   worst slack max 0.24
   worst slack min 2.80
   replace_banned: 0 instances of 123 banned masters replaced
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 185 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |   2.801 |   0.000 | seq_beat_q[4]$_DFF_P_/D
   final |       0 |       9 |            0 |    +0.1% |  10.002 |   0.000 | lanes[0].lane/first_adder/norm_exponent[0][14]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 348 nets changed, 0 routed nets to route again

.. list-table::
   :header-rows: 1

   * - Figure, SS with 5% OCV
     - Kit's capacitance
     - Update's capacitance
   * - Setup WNS, the round's session
     - +16.19 ps
     - +0.24 ps
   * - Hold WNS, the round's session
     - +0.09 ps
     - +2.80 ps
   * - Setup WNS, sign-off
     - +16.2 ps (``runs/sfu_part_route_2``)
     - not run

Setup holds at the raised capacitance without repair, because the frozen design was repaired against the raised layer estimates (``flow/common/rc_margin.tcl``). Slew and capacitance needed no buffer. The design holds no banned instance, as the frozen flow bars the same masters. Hold repair, with its 10 ps margin, added 9 buffers, and 348 nets changed in all (the resizer had already taken the wires off them, so the count of wires destroyed by the round reads 0).

Detailed routing
----------------

The run was stopped in the router's pin access, because the closing repair's router beside it had reached 27 GB and both would not have fitted in the machine's 47 GB. The router's first iteration covers the whole die even for a few hundred changed nets, and its memory is that of a full route, so rounds of the two levels must not run side by side with another detailed route.

Left open
---------

The ECO of record runs with ``make part-kit-eco`` on the partition's closing database, then ``make top-kit-eco`` on a signed-off top, each followed by ``make check-eco`` and a whole run of ``signoff/sfu_part_eco.toml`` and ``signoff/sfu_top_eco.toml``. None of these has been run.
