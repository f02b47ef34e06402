t27-r: the release rebuild of release 1.5
==========================================

``make signoff`` in a clean checkout of commit 847a429, placed beside the lock, with the locked limits and testbench
copied in unchanged (no file differed) and an empty build folder. It rebuilt both grades with their spare banks to GDS
and their hand-off views: at each grade the base to detailed routing, the metal-only stage's trial on the saved routed
base, the comparison of the trial with the committed table, the spare step with its check, the final stage, the
metal-only ECO on the spare base and the views of both revisions. It then ran the whole sign-off of all four
configurations at the release bars, compared with the record of run t27-a, ran every own check on all four layouts and
ended with exit 0 after 71 minutes. The final DEFs of all four layouts, compared without their comment lines, and the
final netlists of the 88.8 MHz base and the 100 MHz ECO equal those that run t27-a signed off, and every sign-off figure
equals t27-a's.

.. code-block:: text

   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz base
     - 88.8 MHz ECO
     - 100 MHz base
     - 100 MHz ECO
   * - setup at ss, hold at ff (sign-off)
     - +0.262, +0.093 ns
     - +0.261, +0.093 ns
     - +0.565, +0.071 ns
     - +0.577, +0.071 ns
   * - workload power at typical
     - 76.57 mW
     - 76.65 mW
     - 85.43 mW
     - 85.51 mW
   * - trial cells; spares used by the ECO (the stage's report)
     - 265
     - 265
     - 268
     - 268
   * - ECO cells added, removed, resized, moved; nets rerouted (the stage's count)
     -
     - 0, 0, 0, 0; 1,206
     -
     - 0, 0, 0, 0; 1,100
   * - utilization with the bank (floorplan check on the final layout)
     - 46.91%
     -
     - 46.98%
     -
   * - strap value
     - 0x01
     - 0x02
     - 0x01
     - 0x02
   * - endpoint comparison, the ECO's own worst setup and hold (functional mode)
     -
     - +0.359 ns at ``local_fail[9]``; +0.084 ns
     -
     - +1.162 ns at ``local_fail[0]``; +0.057 ns

Own checks
----------

Every own check passed on all four layouts: the scan shift simulation through each final netlist, the four-state
reset check on the RTL and both final netlists, the memory clock check on the RTL and both final netlists, the phase
check at 100 MHz, the floorplan check (46.17% at the floorplan, cells and bank 46.91% and 46.98% on the final layouts
against at most 47%), the floorplan, grid, chain and lane check of each final layout (10,152 scan flip-flops with the
eight spares, chains of 1,437, 1,438 and 92), the read-register check, the equivalence of each ECO netlist with the
patched RTL, the ECO's frozen exceptions (0 removed cells), the cone and drop-in cases, the spare check of both
layouts with its cases (682 and 688 spares, 265 and 268 used and listed), the cases of the mix writer and of the spare
step's check, the GDS comparison by layer and its cases, the endpoint comparison in both modes with hold at the fast
corner and its cases, and the strap check after synthesis, floorplan and placement and on the final and ECO layouts
with its cases. Each check's bad cases failed as they must. The spare step's own check passed in the build at both
grades, with 219 and 131 base nets rerouted.

.. code-block:: text

   [88.8] differing layers: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20,
     via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
   [100] differing layers: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20,
     via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
   [88.8] func: PASS  every endpoint keeps its loss plus 50 ps and every changed endpoint keeps 0
   [100] func hold: PASS  every endpoint of the ECO keeps a hold slack of 0
   [88.8] [INFO FLW-0279] ECO on spares: 20 registers, 265 spares used, 0 cells added, 0 removed, 0 resized, 0 moved,
     1206 nets rerouted
   [100] [INFO FLW-0279] ECO on spares: 20 registers, 268 spares used, 0 cells added, 0 removed, 0 resized, 0 moved,
     1100 nets rerouted
   [100] frozen except list matches the 0 removed cells

The 88.8 MHz grade's written constraints equal release 1.1's in both modes, 868 and 885 lines, with the reference
register of the mean clock arrival listed apart, since the new layout puts another register nearest that arrival.

.. code-block:: text

   [88.8] build/views/base/hawkmoth_func.sdc: equal to signoff/release-1.1/hawkmoth_func.sdc, 868 lines compared,
     reference registers apart
   [88.8]   reference register of pclk: another, released g_lane[8].u_lane.g_telltale[1].g_buffer[1].word[0]$_DFF_P_/CLK,
     written g_lane[8].u_lane.read_word[0]$_DFF_P_/CLK

Each view session of the four sets printed only the timing model's warning that it leaves out path exceptions given
with -through or -to, and no view file is empty.
