t26-r: the release rebuild of release 1.4
==========================================

``make signoff`` in a clean checkout of commit 2985544, placed beside the lock, with the locked limits and testbench
copied in unchanged (no file differed). It rebuilt both grades of both revisions to GDS and their hand-off views, ran
the whole sign-off of all four configurations at the release bars, compared with the record of run t26-a, ran every own
check on all four layouts and ended with exit 0 after 70 minutes. The final DEFs of the 88.8 MHz base and the 100 MHz
ECO, compared without their comment lines, equal those that run t26-a signed off, and every sign-off figure below
equals t26-a's.

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz base
     - 88.8 MHz ECO
     - 100 MHz base
     - 100 MHz ECO
   * - setup at ss, hold at ff (sign-off)
     - +0.509, +0.084 ns
     - +0.487, +0.084 ns
     - +0.821, +0.088 ns
     - +0.816, +0.089 ns
   * - workload power at typical
     - 75.84 mW
     - 75.91 mW
     - 85.77 mW
     - 85.86 mW
   * - ECO cells added or moved (sign-off goal)
     -
     - 248
     -
     - 251
   * - strap value
     - 0x01
     - 0x02
     - 0x01
     - 0x02
   * - endpoint comparison, the ECO's own worst (functional mode)
     -
     - +0.822 ns at ``local_fail[12]``
     -
     - +1.190 ns at ``local_fail[0]``

Own checks
----------

Every own check passed on all four layouts: the scan shift simulation through each final netlist, the four-state reset
check on the RTL and both final netlists, the memory clock check on the RTL and both final netlists, the phase check at
100 MHz, the floorplan check (46.17% at the floorplan, cells and spares 46.17% against at most 47%), the floorplan,
grid, chain and lane check of each final layout (10,144 scan flip-flops, chains of 1,436, 1,437 and 91), the
read-register check, the equivalence of each ECO netlist with the patched RTL, the ECO's frozen exceptions (0 removed
cells), the cone and drop-in cases, the spare check (no spare, allowed) with its cases, the GDS comparison by layer and
its cases, the endpoint comparison in both modes and its cases, the strap check after synthesis, floorplan and
placement and on the final and ECO layouts with its cases, and the cases of the spare mix writer. Each check's bad
cases failed as they must.

.. code-block:: text

   [88.8] differing layers: diff.drawing 65/20, poly.drawing 66/20, licon1.drawing 66/44, li1.drawing 67/20,
     mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44,
     met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20, psdm.drawing 94/20, npc.drawing 95/20
   [88.8] func: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0
   [88.8] build/eco_flow/results/sky130hd/hawkmoth/base/6_final.def: strap PASS
   [100] build/eco_flow_100/results/sky130hd/hawkmoth/base/6_final.def: strap PASS

The 88.8 MHz grade's written constraints equal release 1.1's in both modes, 868 and 885 lines, with the reference
register of the mean clock arrival listed apart, since the new layout puts another register nearest that arrival.

.. code-block:: text

   [88.8] build/views/base/hawkmoth_func.sdc: equal to signoff/release-1.1/hawkmoth_func.sdc, 868 lines compared,
     reference registers apart
   [88.8]   reference register of pclk: another, released g_lane[8].u_lane.g_telltale[1].g_buffer[1].word[0]$_DFF_P_/CLK,
     written g_lane[4].u_lane.active_delay[5]$_DFF_PP0_/CLK
