t25-r: release rebuild of release 1.3
=====================================

``make signoff`` ran in a clean clone of commit 642cc04, placed beside the specification's lock so that sign-off
compared the locked files, with ``build`` a link to an empty folder and an empty home folder. Both grades have
``SPARE_BANK`` at 0, so it rebuilt the layouts of release 1.2 for both grades of both revisions from the RTL to GDS and
their hand-off views, the two grades side by side, ran the whole sign-off of all four configurations at the release
bars, and every own check on all four layouts, the spare, mask and endpoint checks of release 1.3 included. It took
76 minutes on the machine's 15 cores and ended with exit 0.

Sign-off
--------

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

Each configuration's record check found its figures within the bars of ``runs/signoff.csv``, and each rebuilt check
found the layout's drop-in abstract equal to release 1.1's. The final DEF of each of the four layouts equals that of
release 1.2's rebuild (run t24-r), so the figures of runs t23-a, t23-e, t24-a and t24-e stand.

Own checks
----------

Every own check passed on all four layouts: the scan shift through each final netlist, the four-state reset check on
the RTL and both final netlists, the memory clock check on the RTL and both final netlists, the phase check of the
100 MHz grade, the floorplan check with its cases, the floorplan, grid, chain and lane check of each final layout, the
read-register check of each, the equivalence of each ECO netlist with the patched RTL (``EQUIVALENT``), the frozen
exceptions (11 removed cells at 88.8 MHz, 1 at 100 MHz), the cone check, the drop-in case, and the comparison of the
88.8 MHz grade's written constraints with release 1.1's. The checks new in release 1.3 gave the following.

- Spare check (``make check-spares``, ``eco-check-spares``): no spare in any of the four netlists, which the setting
  allows. Its cases refused each bad netlist.
- Spare fit (``make spare-fit-cases``): the patch without enough ``maj3`` spares was refused and the kind barred.
- GDS comparison by layer (``make mask-diff``): at both grades 25 layers differ between base and ECO, the drawn layers
  ``diff``, ``poly``, ``licon1``, ``li1``, ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3``, ``met4``,
  ``psdm`` and ``npc`` among them, since the ECO adds cells. Its cases refused the truncated layout, the layout without
  the top cell, the added poly shape and the added placement, and passed the added met2 shape as metal alone.
- Endpoint comparison (``make endpoint-compare``), both modes:

.. code-block:: text

   [88.8] func: endpoints with a loss: 12893
   [88.8] func: worst ECO slack 0.6775 ns at u_regs.access_rdata[8]$_DFF_P_/D
   [88.8] func: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0
   [88.8] shift: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0
   [100] func: endpoints with a loss: 12810
   [100] func: worst ECO slack 0.4162 ns at u_regs.access_rdata[8]$_DFF_P_/D
   [100] func: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0
   [100] shift: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0

The largest losses that release 1.2's ECO costs an endpoint it does not drive are 619 ps on the scan input of
``u_regs.last_count[204]`` at 88.8 MHz and 819 ps on ``u_checker.prediction_checked[7]`` at 100 MHz, both on endpoints
with more than 6 ns of slack.

The floorplan check's cases, the misplaced macros and the misplaced lane, are run without the floorplan's cell area and
so also print a failing ``utilization_spares`` line beside the item that they must fail on. The check of the real
layouts passes it, at 46.16% with no spares.
