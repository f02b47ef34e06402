t22-e: the layout ECO with functions from the patched RTL
===========================================================

``make eco`` in a checkout of commit d6c60b9 took the routed database of run t21-a, which the release rebuild t21-r
reproduced, and made the ECO revision on it with the patch, placement and cone steps of runs t22-x2 to t22-x4.
``signoff run signoff/hawkmoth_eco.toml --record`` then judged it and wrote the ECO's rows of ``runs/signoff.csv``.

What the ECO changed
--------------------

The exact comparison of the two synthesized netlists found the same 22 registers as in run t21-e: the 20 mismatch
registers ``u_checker.local_fail`` and the read-data bits 8 and 9 of ``u_regs.access_rdata``. Each mismatch register
keeps its old next state and takes, for a hit of an edge pixel, the patched RTL's edge compare, which synthesis for area
built as a chain of seven majority gates on the old compare's inverted differences for 19 of the 20 telltales. The 20
choice patches took their function from the RTL's cones. Read-data bit 8 keeps its old cone with the ID select held,
and bit 9 takes the old value or the ID read. The patch logic is 236 cells: 10 to 13 for each telltale and 10 for the
two read-data bits. Old cells stayed locked, and no old cell moved.

.. code-block:: text

   [INFO FLW-0208] u_checker.local_fail[3]$_DFF_P_: 3 inputs fixed, function from the RTL
   [INFO FLW-0210] new cells placed in 3 rounds
   [INFO FLW-0209] 39 new gates break a limit before repair
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0038] Inserted 34 buffers in 32 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO ANT-9403] In place of many diodes: 0 repeaters, 1 gates with an open output.
   [INFO ANT-9403] In place of many diodes: 3 repeaters, 0 gates with an open output.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0207] ECO: 22 registers, 283 cells added, 1 removed, 0 resized, 0 moved, 1064 nets rerouted

The stage's own count of added cells includes antenna diodes, which the sign-off command does not count, and it
counts the nets whose wires it destroyed, where sign-off counts every net whose routing differs from the start. The
274 cells that sign-off counts are the 236 of the patch logic, 34 repair buffers, 3 antenna repeaters and one antenna
load gate. Of the 34 buffers, 11 are on choice wires from the lanes, 12 on compare results that run from the
tolerance registers to the mismatch registers, and 11 on old nets read far from their driver.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's frozen check)
     - value
   * - cells added
     - 274
   * - cells removed
     - 1 (``_25556_``, old read-data logic left driving nothing)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 1,106
   * - goal, cells added and moved
     - 274, at most 300: passed

The frozen check found no change of ports, pins, pin order, outline, clock tree or the placement of any base cell
other than the one removed, which is listed under ``except`` in the configuration. ``make eco-frozen`` compares that
list with the stage's own list of removed cells and passed. The equivalence of the ECO's final netlist with the patched
RTL (``make eco-equivalence``) ended EQUIVALENT with exit 0, and sign-off's equiv and rtl checks passed. The cone
check on its small case, the floorplan, chain and lane check of the ECO layout and the scan shift simulation through
its eight chains passed (``make eco``).

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, t21-a
     - ECO, t21-e
     - ECO, t22-e
   * - setup slack at ss (ns)
     - +1.089
     - +1.088
     - +0.844
   * - hold slack at ff (ns)
     - +0.096
     - +0.096
     - +0.096
   * - ``pclk`` latency and skew at ss (ns)
     - 4.67, 0.56
     - 4.68, 0.61
     - 4.67, 0.59
   * - cell area (um²)
     - 520,328
     - 522,806
     - 522,789
   * - wire length (um)
     - 3,616,927
     - 3,693,913
     - 3,677,310
   * - power at tt (mW)
     - 126.6
     - 126.8
     - 126.7

The worst setup path is now the ECO's own: the seven majority gates of telltale 8's edge compare, 0.85 ns each at the
slow corner, and a buffer on the compare result to the mismatch register. It meets the clock by 0.84 ns. The worst hold
path is the base's. The clock tree's cells and sinks are unchanged, and its arrivals differ through the extraction of
the rerouted neighbours.

Sign-off
--------

Every check but goals passed, and goals failed on one item alone: the pending row of the cell goal, which the sign-off
command refuses once nothing fails under it. The row was removed from ``signoff/pending`` after this run.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  frozen       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        5 of 6 items passed
           fail pending/eco_cells_added_or_moved: nothing fails under the pending row hawkmoth_eco:goals:eco_cells_added_or_moved: remove the row
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hawkmoth_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Picture
-------

``runs/hawkmoth_eco.png`` shows the ECO's patch cells and their routed nets alone over the memories: the compares stand
beside the tolerance and difference registers in the logic block, and the choice wires come from the class registers
of the lanes along the routing bands and the middle channel.

Worst paths
-----------

Setup in mode func at ss_100C_1v60: +0.8441 ns from ``u_regs.g_telltale[8].tolerance[0]$_DFF_PP0_`` to ``u_checker.local_fail[8]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.1931    0.0027    5.1807 ^ u_regs.g_telltale[8].tolerance[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        4   39.1828    0.3908    1.0458    6.2265 v u_regs.g_telltale[8].tolerance[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
        1    4.2846    0.1545    0.9345    7.1610 v eco__244_/X (sky130_fd_sc_hd__maj3_1)
        1    4.8564    0.1595    0.8629    8.0239 v eco__245_/X (sky130_fd_sc_hd__maj3_1)
        1    3.6282    0.1444    0.8449    8.8688 v eco__246_/X (sky130_fd_sc_hd__maj3_1)
        1    4.1598    0.1522    0.8493    9.7181 v eco__247_/X (sky130_fd_sc_hd__maj3_1)
        1    5.7552    0.1670    0.8485   10.5666 v eco__248_/X (sky130_fd_sc_hd__maj3_1)
        1    3.9887    0.1497    0.8544   11.4210 v eco__249_/X (sky130_fd_sc_hd__maj3_1)
        1    4.6418    0.1581    0.8584   12.2794 v eco__250_/X (sky130_fd_sc_hd__maj3_1)
        1    4.9603    0.1994    0.2724   12.5518 ^ eco__251_/Y (sky130_fd_sc_hd__nor2b_1)
        1  280.2392    1.2124    0.9653   13.5171 ^ load_slew11834/X (sky130_fd_sc_hd__buf_4)
        1    5.9948    0.1146    0.9003   14.4174 ^ eco__253_/X (sky130_fd_sc_hd__a21o_1)
                       0.1146    0.0003   14.4177 ^ u_checker.local_fail[8]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          14.4177   data arrival time

                                11.2600   11.2600   clock pclk (rise edge)
                                 0.0000   11.2600   clock source latency
                                           (clock tree, 18 stages)
                       0.1685    0.0035   15.6361 ^ u_checker.local_fail[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.3380   15.2981   clock uncertainty
                                 0.2066   15.5046   clock reconvergence pessimism
                                -0.2428   15.2618   library setup time
                                          15.2618   data required time
                                           0.8441   slack (MET)

Setup in mode shift at ss_100C_1v60: +2.0060 ns from ``prst_n`` to ``u_regs.g_telltale[9].u_colour_gate.u_cell``, path group ``path delay``.

.. code-block:: text

                                 0.0000    0.0000 ^ input external delay
        1   10.0063    0.0954    0.0705    0.0705 ^ prst_n (in)
        1   67.9706    0.1384    0.2508    0.3213 ^ load_slew370/X (sky130_fd_sc_hd__buf_12)
                                           (17 stages, 3.9743 ns)
        3   48.7225    0.2253    0.3731    4.6686 ^ load_slew9462/X (sky130_fd_sc_hd__buf_4)
        2   45.2607    0.2103    0.4065    5.0751 ^ load_slew9644/X (sky130_fd_sc_hd__buf_4)
        3   25.0738    0.2042    0.3830    5.4581 ^ load_slew9669/X (sky130_fd_sc_hd__buf_2)
        1   27.3767    0.2208    0.3881    5.8462 ^ load_slew9482/X (sky130_fd_sc_hd__buf_2)
       44  286.6051    0.5061    0.5669    6.4130 ^ load_slew3337/X (sky130_fd_sc_hd__buf_12)
       18  100.6493    0.4396    0.7633    7.1764 ^ load_slew7583/X (sky130_fd_sc_hd__buf_4)
       15   80.9184    0.3584    0.6061    7.7825 ^ load_slew3299/X (sky130_fd_sc_hd__buf_4)
        1    2.3232    0.1543    0.2313    8.0138 v _24602_/Y (sky130_fd_sc_hd__o21ai_1)
        2   55.0661    0.6161    0.6486    8.6624 v load_slew7651/X (sky130_fd_sc_hd__buf_1)
                       0.6162    0.0041    8.6665 v u_regs.g_telltale[9].u_colour_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                           8.6665   data arrival time

                                11.2600   11.2600   max_delay
                                -0.5875   10.6725   library setup time
                                          10.6725   data required time
                                           2.0060   slack (MET)

Hold in mode func at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0672    0.0015    1.6270 ^ u_window_decode.plane_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.2527    0.0389    0.1927    1.8197 ^ u_window_decode.plane_argb[35]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0389    0.0001    1.8198 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.8198   data arrival time

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0691    0.0101    1.8170 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8670   clock uncertainty
                                -0.1036    1.7634   clock reconvergence pessimism
                                -0.0394    1.7240   library hold time
                                           1.7240   data required time
                                           0.0957   slack (MET)

Hold in mode shift at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0672    0.0015    1.6270 ^ u_window_decode.plane_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.2527    0.0389    0.1927    1.8197 ^ u_window_decode.plane_argb[35]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0389    0.0001    1.8198 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.8198   data arrival time

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0691    0.0101    1.8170 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8670   clock uncertainty
                                -0.1036    1.7634   clock reconvergence pessimism
                                -0.0394    1.7240   library hold time
                                           1.7240   data required time
                                           0.0957   slack (MET)

Memory pin slew
---------------

Worst slew at the memories' address and mask pins at ss_100C_1v60. The flow holds these pins to 0.5 ns, and sign-off to the design limit.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - worst pin
     - slew (ns)
     - flow limit (ns)
     - sign-off limit (ns)
   * - func
     - addr
     - ``g_lane[5].u_lane.u_sram.u_macro/addr1[1]``
     - 0.348
     - 0.5
     - 1.5
   * - func
     - wmask
     - ``g_lane[8].u_lane.u_sram.u_macro/wmask0[1]``
     - 0.102
     - 0.5
     - 1.5
   * - shift
     - addr
     - ``g_lane[5].u_lane.u_sram.u_macro/addr1[1]``
     - 0.348
     - 0.5
     - 1.5
   * - shift
     - wmask
     - ``g_lane[8].u_lane.u_sram.u_macro/wmask0[1]``
     - 0.102
     - 0.5
     - 1.5

Clocks
------

Latency is the mean arrival at the registers' clock pins, and skew the spread of those arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - latency at ss_100C_1v60 (ns)
     - skew at ss_100C_1v60 (ns)
     - latency at ff_n40C_1v95 (ns)
     - skew at ff_n40C_1v95 (ns)
   * - ``pclk``
     - func
     - 4.673
     - 0.593
     - 1.712
     - 0.187
   * - ``rclk``
     - func
     - 0.857
     - 0.020
     - 0.307
     - 0.018
   * - ``pclk``
     - shift
     - 4.673
     - 0.593
     - 1.712
     - 0.187
   * - ``rclk``
     - shift
     - 0.857
     - 0.020
     - 0.307
     - 0.018

