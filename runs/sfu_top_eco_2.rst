sfu_top_eco_2: the top's next repair round, stopped in detailed routing
=======================================================================

Run: ``make top-eco PART_VIEWS_TARGET= NUM_CORES=6`` on the routed sixth build, with the edits of commit 3259f48 (the late port register's clock from a nearby leaf, ``eco/port_clock.tcl``; 32 ps more hold margin on paths from data inputs, ``eco/port_hold.tcl``). Its log and databases were lost with the build machine; the figures below are those read from the log at the time.

What the round did
------------------

- ``eco/clock_skew.tcl``: 28 delay stages on the register groups.
- ``eco/port_clock.tcl``: ``cfg_port.core.prm_rdata_q[255]`` moved to the leaf net ``clknet_4_4_0_clktop_group6_out``, 18.1 um away, whose registers stand 0.7 ps (SS) and 7.1 ps (FF) before the mean in the trial session. The round before had moved it up its own tree, which drew a long branch: that leaf's input slew rose to 214 ps and the group-5 east leaves came 50 ps late, leaving hold at -7.7 ps on ``u_part_5/prm_rdata[*]`` into ``cfg_port.core.prm_rdata_q[161..190]``.
- ``eco/pin_slew.tcl`` 9 resizes and 2 buffers, ``eco/hold_shift.tcl`` 1,011 endpoints, ``eco/port_hold.tcl`` 246 endpoints with 32 ps more margin, ``eco/hold_fix.tcl`` 270 buffers at 157 endpoints under 5 ps.
- 622 nets changed, 322 routed nets to route again.

Where it stopped
----------------

The detailed router's first iteration left 187 violations; in the second it stopped::

    [ERROR DRT-1231] Pin bcast_data_q\[313\]$_DFF_P_/SI does not have access point

``eco/round.tcl`` returned an error and no stamp was written, so the layout of record stayed the round before (``runs/sfu_top_eco_1``).

Diagnosis (from the pre-routing database, read in a session before the machine was lost): the register ``bcast_data_q[313]`` (an ``SDFHx1``) stood among nine new hold buffers within a micron of it in the neighbouring rows, and its scan input's net was driven by a new buffer. The new buffers from ``eco/port_hold.tcl`` and ``eco/hold_fix.tcl`` were packed around the broadcast registers, whose scan and data inputs come from data ports.

Fix for the next round
----------------------

- ``eco/round.tcl`` takes scripts of a level's own at three points (``ECO_HOOK_PLACE``, ``ECO_HOOK_PLACED``, ``ECO_HOOK_GLOBAL``); the partition sets none, so its round is unchanged.
- ``eco/pin_room.tcl`` (before placement): every new cell keeps one site free on each side (``ECO_PIN_ROOM``), so that no new cell abuts an existing cell's pin.
- ``eco/pin_check.tcl`` (after the incremental global route): pin access for the placed round, and every cell pin on a net routed again must have an access point, or the round stops with the pins named before the detailed router starts. On the top's global route of the rebuilt sixth build it took 976 s on one thread for 2,080 cell pins on 741 nets (one net in fifty), none without an access point; it fails on a net that is not in the block. Not yet seen: a failure on a pin without an access point, since no such input was made.

Not yet run: the round with these scripts. Whether one free site is enough is open until it routes.
