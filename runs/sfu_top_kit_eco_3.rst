Kit-update ECO on the top: third round
======================================

.. image:: images/sfu_top_kit_eco_3.png
   :width: 100%
   :alt: Final database of the top's third kit-update round: the eight partitions hatched, the keep-out red, the evaluator orange, the sequencer blue, the broadcast spine green, the control port purple, other cells grey

The picture is drawn from the round's final database by ``flow/common/layout_boxes.tcl`` and ``flow/common/layout_image.py``, with the groups and width of ``make image-top`` (``IMAGE_ODB`` set to ``build/sfu_top_eco/results/asap7/sfu_top/base/6_final.odb``). No change of the three rounds shows at this scale.

``make top-kit-eco NUM_CORES=6`` from commit a58767c runs a third round on the second round's routed database (``runs/sfu_top_kit_eco_2``), kept as ``5_4_eco_round2.odb``. Its edits are the hold repair of the second round, which found nothing to mend, and ``eco/kit_round3.tcl``: the repeaters of ``eco/kit_repeat.tcl`` for endpoints under 20 ps at SS whose worst path has a wire of 40 ps or more, and for pins over 310 ps. A trial session on the start (not saved) chose the same 16 nets as the round.

The round
---------

Extraction and hold timing from 09:33, the round until 10:23 (about 50 minutes on six threads, beside a CI run), then fill, GDS and the views:

.. code-block:: text

   eco: before
   worst slack max -13.80
   worst slack min 11.82
   hold_fix: 6 tables, 15195 endpoints read, 0 under 5 ps given 0 buffers
   kit_repeat: 0 pins over 310 ps, 19 endpoints under 20 ps at the slow corner
   kit_repeat: place10992/A, wire 89.7 ps on the path into prm_wdata_q[253]$_DFF_P_/D (setup -13.8 ps): ... a repeater halfway for 1 of its 2 loads
   kit_repeat: place10736/A, wire 68.8 ps on the path into cfg_port.core.access_rdata[22]$_DFFE_PP_/D (setup -3.5 ps): ...
   kit_repeat: place11132/A, wire 68.7 ps on the path into prm_wdata_q[235]$_DFF_P_/D (setup -0.2 ps): ...
   (13 more, down to prm_wdata_q[252] at 19.7 ps; 3 endpoints had no wire of 40 ps)
   kit_repeat: 16 repeaters
   eco: 307 cells within 1.5 um of 16 new or moved cells add 442 signal nets
   eco: 474 nets changed, 458 routed nets to route again
   [INFO DRT-0199]   Number of violations = 3349.  162.  64.  16.  10.  ...  0.
   eco: 0 routing violations after detailed routing
   eco: after
   worst slack max -8.97
   worst slack min 12.20

``make check-eco-top``: 935 of 36,925 instances changed (2.53%, limit 5%): 536 added, 301 resized, 118 moved; no banned instance; SRAMs and outline unchanged.

Sign-off of the slack, clocks and electrical checks
---------------------------------------------------

``signoff run signoff/sfu_top_eco.toml --only slack,clocks,electrical -j 8 --out build/signoff/top_eco3_probe`` on the round's final database (SIGNOFF PARTIAL by design of ``--only``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.008968 ns (at least 0), cfg_port.core.prm_wdata[11]$_DFFE_PP_/QN to prm_wdata_q[235]$_DFF_P_/D; 4 of 10615 endpoints miss, by 0.02124 ns in all
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.937 setup_slack_ns=-0.008968 hold_slack_ns=0.012198

Port registers, clock slew, slew, capacitance and hold (+12.2 ps) pass; setup misses at SS on four spine registers: ``prm_wdata_q[235]`` -9.0 ps, ``prm_addr_q[70]`` -6.0 ps, ``prm_wdata_q[252]`` -3.7 ps, ``prm_wdata_q[220]`` -2.6 ps (``sta.tsv`` of the probe). ``prm_wdata_q[253]`` went from -13.8 to +4.6 ps and ``cfg_port.core.access_rdata[22]`` passes, but the repeater on the wire into ``prm_wdata_q[235]`` made that path slower: the two halves now take 61.1 and 65.6 ps with the repeater, against 68.7 ps for the whole wire and the next cell before, and the endpoint went from -0.2 to -9.0 ps. The rule of ``eco/kit_repeat.tcl`` that halving a wire takes about half its delay holds for the long, slow wires of the second round (slew 392.5 ps fixed) and not for wires of 45 to 90 ps from a strong driver, where the repeater's own delay is about what it saves; and routing the changed nets and their neighbours again moves the misses each round (4 endpoints at -35.8 ps, 3 at -13.8 ps, 4 at -9.0 ps). The rounds are not converging on setup, so no fourth round of the same kind was started. What could: clock stages of their own for the capture registers (``eco/kit_skew.tcl``, +0.55 ps in a trial on the first round), which move no data wire, or sizing the spine's drivers, timed after routing.

Flat timing of this round (``make flat-sta-func.slow`` with ``FLAT_TOP_OUT=build/signoff/top_eco3_probe``, func at SS only; FF and shift were not run): setup -9.0 ps on the same four endpoints (total -21.2 ps), hold +17.1 ps, and the partitions' port registers within 34.3 ps of their mean against 30 (mean 966.3 ps; ``u_part_4`` 932.0 ps the earliest, 946.9 ps after the second round, so routing the third round's nets again moved the trunk to it as well). The partitions' clock pins are not converging either: 36.5 ps after the first round, 32.5 after the second, 34.3 after the third.

The whole run (``make signoff-top-eco``, about 1 h 46 min) was not started on this round: the probe shows it would fail setup, and it would not have ended inside this session.
