t21-e: the layout ECO on the routed base
========================================

``make eco`` with the ECO scripts of commit a29158a, which the release commit 1da4070 keeps unchanged, took the routed
database of run t21-a and made the ECO revision on it. ``signoff run
signoff/hawkmoth_eco.toml --record`` then judged it and wrote the ECO's rows of ``runs/signoff.csv``.

What the ECO changed
--------------------

The exact comparison of the two synthesized netlists found 22 registers whose next state changed: the 20 mismatch
registers ``u_checker.local_fail`` and the read-data bits 8 and 9 of ``u_regs.access_rdata``. For each mismatch register
the patch keeps the old next state and adds the edge compare at twice the tolerance with the select of edge pixels.
Read-data bit 8 keeps its old cone with the ID select held, and bit 9 takes the old value or the ID read. Old cells
stayed locked, and no old cell moved.

.. code-block:: text

   [INFO FLW-0209] 37 new gates break a limit before repair
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0036] Found 27 capacitance violations.
   [INFO RSZ-0038] Inserted 41 buffers in 37 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0207] ECO: 22 registers, 346 cells added, 1 removed, 0 resized, 0 moved, 1298 nets rerouted

The stage's own count of added cells includes antenna diodes, which the sign-off command does not count, and it
counts the nets whose wires it destroyed, where sign-off counts every net whose routing differs from the start.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's frozen check)
     - value
   * - cells added
     - 341
   * - cells removed
     - 1 (``_25556_``, old read-data logic left driving nothing)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 1,377
   * - goal, cells added and moved
     - 341, at most 300: open in ``signoff/pending``

The frozen check found no change of ports, pins, pin order, outline, clock tree or the placement of any base cell
other than the one removed, which is listed under ``except`` in the configuration. ``make eco-frozen`` compares that
list with the stage's own list of removed cells and passed. The equivalence of the ECO's final netlist with the patched
RTL (``make eco-equivalence``) ended EQUIVALENT with exit 0, and sign-off's equiv and rtl checks passed. The
floorplan, chain and lane check of the ECO layout and the scan shift simulation through its eight chains passed
(``make eco``).

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, t21-a
     - ECO, t21-e
   * - setup slack at ss (ns)
     - +1.089
     - +1.088
   * - hold slack at ff (ns)
     - +0.096
     - +0.096
   * - ``pclk`` latency and skew at ss (ns)
     - 4.67, 0.56
     - 4.68, 0.61
   * - cell area (um²)
     - 520,328
     - 522,806
   * - wire length (um)
     - 3,616,927
     - 3,693,913
   * - power at tt (mW)
     - 126.6
     - 126.8

The worst paths are the same as the base's. The clock tree's cells and sinks are unchanged, and its arrivals differ
through the extraction of the rerouted neighbours.

Sign-off
--------

Every check passed but goals, which is open on the cell count alone.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hawkmoth_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Picture
-------

``runs/hawkmoth_eco.png`` shows the ECO's patch cells and their routed nets alone over the memories: the patch logic
stands in the checker in the logic block, and its select nets come from the class registers of the lanes along the
routing bands and the middle channel.

Worst paths
-----------

Setup in mode func at ss_100C_1v60: +1.0878 ns from ``tap_rgb[17]`` to ``u_checker.tap_sample[17]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                 7.3200   12.2316 v input external delay
                                           (clock tree, 18 stages)
        1    4.1699    0.0489    0.0316   12.2632 v tap_rgb[17] (in)
        1    3.1694    0.1088    1.1766   13.4397 v input298/X (sky130_fd_sc_hd__dlygate4sd3_1)
        1    4.2830    0.0497    0.2637   13.7034 v hold10139/X (sky130_fd_sc_hd__buf_2)
        1    3.1100    0.0535    0.1616   13.8650 v hold10799/X (sky130_fd_sc_hd__clkbuf_1)
                       0.0535    0.0001   13.8651 v u_checker.tap_sample[17]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          13.8651   data arrival time

                                11.2600   11.2600   clock pclk (rise edge)
                                 0.0000   11.2600   clock source latency
                                           (clock tree, 17 stages)
                       0.1393    0.0020   15.7172 ^ u_checker.tap_sample[17]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.3380   15.3792   clock uncertainty
                                 0.0000   15.3792   clock reconvergence pessimism
                                -0.4263   14.9529   library setup time
                                          14.9529   data required time
                                           1.0878   slack (MET)

Setup in mode shift at ss_100C_1v60: +2.0226 ns from ``prst_n`` to ``u_regs.g_telltale[9].u_colour_gate.u_cell``, path group ``path delay``.

.. code-block:: text

                                 0.0000    0.0000 ^ input external delay
        1   10.0063    0.0954    0.0705    0.0705 ^ prst_n (in)
        1   68.4119    0.1391    0.2513    0.3218 ^ load_slew370/X (sky130_fd_sc_hd__buf_12)
                                           (17 stages, 3.9657 ns)
        3   49.1370    0.2270    0.3744    4.6619 ^ load_slew9462/X (sky130_fd_sc_hd__buf_4)
        2   43.2407    0.2020    0.4015    5.0634 ^ load_slew9644/X (sky130_fd_sc_hd__buf_4)
        3   25.0738    0.2042    0.3780    5.4414 ^ load_slew9669/X (sky130_fd_sc_hd__buf_2)
        1   27.3548    0.2206    0.3880    5.8293 ^ load_slew9482/X (sky130_fd_sc_hd__buf_2)
       44  287.3212    0.5074    0.5675    6.3968 ^ load_slew3337/X (sky130_fd_sc_hd__buf_12)
       18  100.5189    0.4390    0.7638    7.1606 ^ load_slew7583/X (sky130_fd_sc_hd__buf_4)
       15   80.8465    0.3581    0.6056    7.7662 ^ load_slew3299/X (sky130_fd_sc_hd__buf_4)
        1    2.3232    0.1545    0.2312    7.9974 v _24602_/Y (sky130_fd_sc_hd__o21ai_1)
        2   55.0396    0.6158    0.6485    8.6459 v load_slew7651/X (sky130_fd_sc_hd__buf_1)
                       0.6159    0.0041    8.6500 v u_regs.g_telltale[9].u_colour_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                           8.6500   data arrival time

                                11.2600   11.2600   max_delay
                                -0.5874   10.6726   library setup time
                                          10.6726   data required time
                                           2.0226   slack (MET)

Hold in mode func at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0672    0.0015    1.6285 ^ u_window_decode.plane_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.2527    0.0389    0.1927    1.8212 ^ u_window_decode.plane_argb[35]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0389    0.0001    1.8213 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.8213   data arrival time

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0691    0.0101    1.8187 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8687   clock uncertainty
                                -0.1038    1.7649   clock reconvergence pessimism
                                -0.0394    1.7256   library hold time
                                           1.7256   data required time
                                           0.0957   slack (MET)

Hold in mode shift at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0672    0.0015    1.6285 ^ u_window_decode.plane_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.2527    0.0389    0.1927    1.8212 ^ u_window_decode.plane_argb[35]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0389    0.0001    1.8213 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.8213   data arrival time

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0691    0.0101    1.8187 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8687   clock uncertainty
                                -0.1038    1.7649   clock reconvergence pessimism
                                -0.0394    1.7256   library hold time
                                           1.7256   data required time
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
     - 4.678
     - 0.607
     - 1.713
     - 0.192
   * - ``rclk``
     - func
     - 0.857
     - 0.020
     - 0.307
     - 0.018
   * - ``pclk``
     - shift
     - 4.678
     - 0.607
     - 1.713
     - 0.192
   * - ``rclk``
     - shift
     - 0.857
     - 0.020
     - 0.307
     - 0.018

