Kit update, derived from the platform
=====================================

The late kit update bans every xp33 cell and every buffer and inverter above x10, and raises wire capacitance by 10% on M1 to M3 and by 15% on M4 to M7. ``make kit-update`` derives it from the installed ASAP7 platform on each run with ``eco/kit_update.py`` and writes it under ``build/kit_update``: the banned masters found in the Liberty files that the platform lists, the platform's layer estimates with the capacitance scaled per layer, and the extraction rules with every capacitance table of M1 to M7 scaled. ``make kit-update-check`` extracts one routed net mostly on M2 and one mostly on M5 with the kit's rules and with the scaled ones, and compares their wire capacitance. Both were run on the routed partition of ``runs/sfu_part_route_2``.

Derivation
----------

.. code-block:: text

   liberty: 45 files, 606 cells
   banned xp33    90  e.g. A2O1A1Ixp33_ASAP7_75t_L A2O1A1Ixp33_ASAP7_75t_R A2O1A1Ixp33_ASAP7_75t_SL
   banned CKINV   15  e.g. CKINVDCx11_ASAP7_75t_L CKINVDCx11_ASAP7_75t_R CKINVDCx11_ASAP7_75t_SL
   banned BUF     12  e.g. BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_SL
   banned INV      6  e.g. INVx11_ASAP7_75t_L INVx11_ASAP7_75t_R INVx11_ASAP7_75t_SL
   banned total 123, 12 dont_use patterns
   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.029962E-01
   set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.973319E-01
   Metal 2 M2   sum of table caps x1.100000 (factor 1.10)
   Metal 5 M5   sum of table caps x1.150000 (factor 1.15)
   Metal 8 M8   sum of table caps x1.000000 (factor 1.00)

The banned buffer and inverter families equal the list that the frozen flow already bars (``DONT_USE`` in the Makefile), and the scaled layer estimates equal ``flow/common/rc_margin.tcl``, with which the frozen design was repaired. The placement estimates ``set_wire_rc`` are scaled as well, signal wires by 1.125 (the mean of both factors) and clock wires by 1.15. Via capacitance is not scaled, since the rules have none and the vias carry resistance only.

Check on the routed partition
-----------------------------

.. code-block:: text

   M2 net net5473: 78.498 um (M2 65.664 M3 12.834), 0.0% outside the M2 band
     wire cap 9.1529 fF kit, 10.0682 fF scaled, ratio 1.1000 against 1.1000 +-1.0%: pass
   M5 net prm_addr[2]: 128.238 um (M3 0.015 M4 0.171 M5 128.052), 0.0% outside the M5 band
     wire cap 16.2570 fF kit, 18.6689 fF scaled, ratio 1.1484 against 1.1500 +-1.0%: pass

Pin capacitance is left out: the check sessions load no Liberty, the SPEF header must say ``PIN_CAP NONE``, and each net's total must equal the sum of its ground and coupling capacitances. The M5 net's ratio is a little under 1.15 because its via landings on M3 couple with the factor of M3.

The same check with the M5 factor given as 1.20 fails:

.. code-block:: text

   wire cap 16.2570 fF kit, 18.6689 fF scaled, ratio 1.1484 against 1.2000 +-1.0%: FAIL
   exit 1

The derivation also fails, as seen on test inputs, on a truncated or unbalanced Liberty file, on Liberty lists without a banned cell, on a misspelt or missing line of the layer estimates, on a rules file with a section or a table row missing or a row of the wrong width, and the check on a missing or unrouted database and on a SPEF whose totals disagree with its entries.
