t21-a: base revision with the enable rule for short frames
==========================================================

The RTL change of commit e15299c (a frame start that follows an earlier one within 12 edges keeps the enables of the
frame before, design review row S6) was synthesized and laid out with the flow unchanged since run t20-x, by
``make final``. ``signoff run signoff/hawkmoth.toml --record`` then judged the layout with the testbench of commit
b1b09e9 (the short-frame run, every ``pclk`` output checked to the edge, and the ECO run's revision handling), and
renewed ``runs/signoff.csv``. The project's own checks were not run in this record. They run on the same layout in the
release rebuild.

Layout
------

The netlist has 32,058 cells after synthesis, 305 more than in run t20-x, of which the enable rule itself takes a few
gates. Global routing left more overflow within the detailed router's share than in t20-x, and no gcell edge over its
tracks.

.. code-block:: text

   [INFO GRT-9038] Overflow: 336 tracks on 310 gcell edges, 0 edges short of tracks.
   router violations: 0
   slow setup wns 0.944 tns 0.000
   fast hold wns 0.095 tns 0.000

Sign-off
--------

Every check passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawkmoth: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - t20-x
     - t21-a
   * - setup slack at ss, both modes (ns)
     - +0.892
     - +1.089
   * - hold slack at ff, both modes (ns)
     - +0.091
     - +0.096
   * - cells after synthesis
     - 31,753
     - 32,058
   * - cell area (um²)
     - 521,659
     - 520,328
   * - wire length (um)
     - 3,496,210
     - 3,616,927
   * - power at tt (mW)
     - 126.1
     - 126.6
   * - static IR drop, worst rail
     - 0.23%
     - 0.23% (4.2 mV)
   * - clock slew at tt (ps)
     - 140
     - 138
   * - ``pclk`` latency and skew at ss (ns)
     - 4.58, 0.53
     - 4.67, 0.56
   * - port skew (ns)
     - 0.22
     - 0.21
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.7%, 97.7%
     - 99.7%, 97.7%

The class mutant of lane 6 that survived in t20-x is now proved equivalent by the sign-off command and replaced in the
draw, since under the enable rule a lane and the counters always hold the same enables. The two survivors are the
never-reset flip-flops of earlier runs.

Worst paths (make excerpts)
---------------------------

Setup in mode func at ss_100C_1v60: +1.0892 ns from ``tap_rgb[17]`` to ``u_checker.tap_sample[17]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                 7.3200   12.2195 v input external delay
                                           (clock tree, 19 stages)
        1    4.1699    0.0489    0.0316   12.2511 v tap_rgb[17] (in)
        1    3.1694    0.1088    1.1766   13.4277 v input298/X (sky130_fd_sc_hd__dlygate4sd3_1)
        1    4.2830    0.0497    0.2637   13.6913 v hold10139/X (sky130_fd_sc_hd__buf_2)
        1    3.1100    0.0535    0.1616   13.8530 v hold10799/X (sky130_fd_sc_hd__clkbuf_1)
                       0.0535    0.0001   13.8531 v u_checker.tap_sample[17]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          13.8531   data arrival time

                                11.2600   11.2600   clock pclk (rise edge)
                                 0.0000   11.2600   clock source latency
                                           (clock tree, 17 stages)
                       0.1393    0.0020   15.7066 ^ u_checker.tap_sample[17]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.3380   15.3686   clock uncertainty
                                 0.0000   15.3686   clock reconvergence pessimism
                                -0.4263   14.9423   library setup time
                                          14.9423   data required time
                                           1.0892   slack (MET)

Setup in mode shift at ss_100C_1v60: +2.0226 ns from ``prst_n`` to ``u_regs.g_telltale[9].u_colour_gate.u_cell``, path group ``path delay``.

.. code-block:: text

                                 0.0000    0.0000 ^ input external delay
        1   10.0063    0.0954    0.0705    0.0705 ^ prst_n (in)
        1   67.4682    0.1375    0.2503    0.3208 ^ load_slew370/X (sky130_fd_sc_hd__buf_12)
                                           (17 stages, 3.9613 ns)
        3   48.7225    0.2253    0.3731    4.6550 ^ load_slew9462/X (sky130_fd_sc_hd__buf_4)
        2   45.2607    0.2103    0.4065    5.0616 ^ load_slew9644/X (sky130_fd_sc_hd__buf_4)
        3   25.0738    0.2042    0.3830    5.4445 ^ load_slew9669/X (sky130_fd_sc_hd__buf_2)
        1   27.5157    0.2218    0.3888    5.8334 ^ load_slew9482/X (sky130_fd_sc_hd__buf_2)
       44  285.4502    0.5042    0.5660    6.3993 ^ load_slew3337/X (sky130_fd_sc_hd__buf_12)
       18  100.5061    0.4390    0.7620    7.1613 ^ load_slew7583/X (sky130_fd_sc_hd__buf_4)
       15   80.7666    0.3578    0.6054    7.7667 ^ load_slew3299/X (sky130_fd_sc_hd__buf_4)
        1    2.3232    0.1538    0.2311    7.9977 v _24602_/Y (sky130_fd_sc_hd__o21ai_1)
        2   55.0396    0.6158    0.6482    8.6459 v load_slew7651/X (sky130_fd_sc_hd__buf_1)
                       0.6159    0.0041    8.6500 v u_regs.g_telltale[9].u_colour_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                           8.6500   data arrival time

                                11.2600   11.2600   max_delay
                                -0.5875   10.6725   library setup time
                                          10.6725   data required time
                                           2.0226   slack (MET)

Hold in mode func at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0672    0.0015    1.6257 ^ u_window_decode.plane_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.2527    0.0389    0.1927    1.8184 ^ u_window_decode.plane_argb[35]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0389    0.0001    1.8185 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.8185   data arrival time

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0691    0.0101    1.8156 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8656   clock uncertainty
                                -0.1035    1.7621   clock reconvergence pessimism
                                -0.0394    1.7228   library hold time
                                           1.7228   data required time
                                           0.0957   slack (MET)

Hold in mode shift at ff_n40C_1v95: +0.0957 ns from ``u_window_decode.plane_argb[35]$_DFF_P_`` to ``u_checker.g_plane[3].argb[35]$_DFF_P_``, path group ``pclk``.

.. code-block:: text

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0672    0.0015    1.6257 ^ u_window_decode.plane_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    4.2527    0.0389    0.1927    1.8184 ^ u_window_decode.plane_argb[35]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0389    0.0001    1.8185 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.8185   data arrival time

                                 0.0000    0.0000   clock pclk (rise edge)
                                 0.0000    0.0000   clock source latency
                                           (clock tree, 17 stages)
                       0.0691    0.0101    1.8156 ^ u_checker.g_plane[3].argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8656   clock uncertainty
                                -0.1035    1.7621   clock reconvergence pessimism
                                -0.0394    1.7228   library hold time
                                           1.7228   data required time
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
     - 4.666
     - 0.563
     - 1.710
     - 0.176
   * - ``rclk``
     - func
     - 0.857
     - 0.020
     - 0.307
     - 0.018
   * - ``pclk``
     - shift
     - 4.666
     - 0.563
     - 1.710
     - 0.176
   * - ``rclk``
     - shift
     - 0.857
     - 0.020
     - 0.307
     - 0.018

