t24-a: sign-off of the 100 MHz base
===================================

The whole sign-off of ``signoff/hawkmoth_100.toml`` (``--record``) ran on the base that run record t24-c built as
candidate c3, laid out by the flow of commit 4ecd6cf with ``GRADE=100`` (``pclk`` at 10.0 ns). Every check passed.
Figures are sign-off's own unless a paragraph says otherwise. Paths that touch a memory rest on its typical-only view,
and the memories' power and IR drop on the specification's allowance, so these are estimates.

.. code-block:: text

   SIGNOFF PASS hawkmoth_100: 30 passed; not applicable: frozen, levels, faults, record
   slack    setup/func/ss_100C_1v60: 0.36896 ns (at least 0), u_regs.decoded_index[1]$_DFF_P_/Q to u_regs.access_rdata[4]$_DFF_P_/D
   slack    setup/shift/ss_100C_1v60: 0.92395 ns (at least 0), prst_n to g_lane[6].u_lane.u_sram.u_read_gate.u_cell/GATE
   slack    hold/func/ff_n40C_1v95: 0.078083 ns (at least 0), layer_argb[35] to u_layer_input.input_argb[35]$_DFF_P_/D
   goals    power_mw: 87.521 (at most 95)
   rebuilt  signoff/release-1.1/hawkmoth_dropin.lef: equals build/views/base_100/hawkmoth_dropin.lef

The last line is the drop-in check, which found this layout's abstract, without the antenna figures that follow the
routing, equal to release 1.1's. The record check wrote 18 figures to ``runs/signoff.csv`` and compared none.

From release 1.1's layout to this one
-------------------------------------

Run t24-s timed release 1.1's layout at 10 ns. The table gives its figures and endpoints beside this layout's. An
endpoint's slack is its worst over all startpoints, from sign-off's endpoint tables of ``func`` at ss unless the row
says otherwise, and the startpoint is named where it is not run t24-s's.

.. list-table::
   :header-rows: 1

   * - figure
     - t24-s
     - t24-a
   * - worst setup, ``func`` at ss
     - -0.943 ns, ``u_regs.decoded_index[4]`` to ``u_regs.access_rdata[20]``
     - +0.369 ns, ``u_regs.decoded_index[1]`` to ``u_regs.access_rdata[4]``
   * - TNS and failing endpoints, ``func`` at ss
     - -114.40 ns, 350
     - 0, none
   * - worst setup, ``shift`` at ss
     - -0.029 ns, ``prst_n`` to lane 8's ``g_origin[0]`` clock gate
     - +0.924 ns, ``prst_n`` to lane 6's read clock gate
   * - lane 8's ``g_origin[0]`` clock gate from ``prst_n``, ``shift`` at ss
     - -0.029 ns
     - +2.009 ns
   * - setup at tt and at ff, ``func``
     - +2.005, +2.460 ns
     - +2.054, +2.483 ns
   * - setup at tt and at ff, ``shift``
     - +4.552, +6.451 ns
     - +5.149, +6.816 ns
   * - worst hold at ff, ``func`` and ``shift``
     - +0.096, +0.100 ns
     - +0.078, +0.097 ns
   * - ``u_regs.access_rdata``, worst bit and failing bits
     - -0.943 ns (bit 20), 23 of 32
     - +0.369 ns (bit 4), none
   * - ``u_regs.access_rdata[20]``
     - -0.943 ns
     - +1.049 ns, from ``u_regs.decoded_register_select[1]``
   * - ``u_checker.upper_difference`` and ``lower_difference``, worst and failing
     - -0.780 ns, 278
     - +0.603 ns (``lower_difference[105]``), none
   * - ``u_checker.upper_difference[0]``
     - -0.780 ns
     - +0.954 ns
   * - lanes' ``g_match[N].u_match.last``, worst and failing
     - -0.830 ns (lane 8), 16
     - +0.666 ns (lane 4), none
   * - lane 8's ``g_match[0].u_match.last``
     - -0.830 ns
     - +1.351 ns, from ``position_y[0]``
   * - lanes' ``class_stage``, worst and failing
     - -0.420 ns (lane 5), 5
     - +0.871 ns (lane 2), none
   * - blend predictor's products, worst and failing
     - -0.333 ns (``u_level2.source_product[14]``), 26
     - +0.754 ns (``u_level1.dest_product[31]``), none
   * - ``u_blend_predict.u_level2.source_product[14]``
     - -0.333 ns
     - +1.331 ns, from ``g_level2[5].word[27]``
   * - ``u_verdict.pixel_count[31]``
     - -0.083 ns
     - +1.592 ns
   * - ECO revision, ``u_checker.local_fail[9]``
     - +0.103 ns (release 1.1's ECO)
     - +1.414 ns (run t24-e)
   * - ``pclk`` insertion delay at ss
     - 3.746 ns
     - 4.178 ns

Every ``access_rdata`` endpoint at ss, bits 0 to 31, in this base and in its ECO (run t24-e):

.. code-block:: text

   t24-a  +1.105 +1.415 +1.040 +1.897 +0.369 +1.285 +1.542 +0.677 +0.672 +1.753 +1.600 +1.337 +0.629 +1.430 +1.673 +0.628
          +1.721 +0.831 +1.244 +1.357 +1.049 +1.165 +0.961 +0.915 +1.773 +0.899 +1.821 +1.075 +0.573 +1.291 +1.126 +1.576
   t24-e  +1.088 +1.396 +1.017 +1.887 +0.354 +1.269 +1.527 +0.662 +0.425 +1.040 +1.587 +1.327 +0.619 +1.414 +1.663 +0.612
          +1.709 +0.818 +1.237 +1.354 +1.045 +1.152 +0.958 +0.913 +1.770 +0.892 +1.811 +1.061 +0.560 +1.283 +1.115 +1.557

The ECO rebuilds bits 8 and 9, which lose 0.247 and 0.713 ns and keep 0.425 and 1.040 ns. The other bits lose 2 to
23 ps. Run record t24-e gives the two bits' paths.

Where the time went
-------------------

Five of run t24-s's paths were timed again with the same startpoint and endpoint. These figures come from the timer,
run by hand on sign-off's own database and SPEF of this run (and of run t24-e for the ECO's path) with the same
constraints. The timer's worst slacks equal sign-off's, +0.369 ns in ``func`` and +0.924 ns in ``shift`` here, and
+0.354 and +0.918 ns in run t24-e. As in run t24-s, launch and capture are the clock arrivals at the two registers at ss with the 5%
derate, credit is the reconvergence credit, and data runs from the launch register's clock to its endpoint. The last
column is the same path with every derate at 1. Figures in ns.

===========================================================  =======  =======  ======  =======  ======  ======  =========
path                                                         run      slack    launch  capture  credit  data    no derate
===========================================================  =======  =======  ======  =======  ======  ======  =========
read mux, ``decoded_index[4]`` to ``access_rdata[20]``       t24-s    -0.943   3.876   3.574    0.232   10.121  -0.321
\                                                            t24-a    +1.189   4.468   4.003    0.206   7.790   +1.777
lane 8 match, ``position_x[0]`` to ``g_match[0].last``       t24-s    -0.830   4.064   3.382    0.121   9.552   -0.125
\                                                            t24-a    +1.378   4.552   4.138    0.405   8.028   +1.789
checker, ``g_telltale[0].plane[0]`` to ``upper[0]``          t24-s    -0.780   4.012   3.591    0.181   9.701   not run
\                                                            t24-a    +0.954   4.501   4.042    0.186   7.973   not run
blend level 2, ``word[26]`` to ``source_product[14]``        t24-s    -0.333   3.802   3.451    0.276   9.499   not run
\                                                            t24-a    +1.340   4.252   3.871    0.328   7.948   not run
ECO edge compare, ``tolerance[0]`` to ``local_fail[9]``      t24-s    +0.103   4.065   3.769    0.126   9.180   +0.805
\                                                            t24-e    +1.414   4.508   4.026    0.103   7.614   +2.101
===========================================================  =======  =======  ======  =======  ======  ======  =========

Most of the gain is in the data paths, which are 1.5 to 2.3 ns shorter. Launch and capture arrive 0.3 to 0.8 ns later
than in run t24-s, and the net clock term (launch less capture less credit) grew on the read multiplexer from 0.070 to
0.259 ns and on the ECO's compare from 0.170 to 0.379 ns. It moved by less than 35 ps on the checker and the blend
predictor, and fell only on the lane match, from 0.561 to 0.009 ns, where the credit rose from 0.121 to 0.405 ns. That
path owes 0.55 ns of its 2.21 ns to the clocks.

Along the read multiplexer the select now leaves ``decoded_index[4]`` through a ``buf_6`` and an ``inv_8`` with 7 loads
on 113 fF (0.27 ns), where run t24-s found an ``inv_4`` on 157 fF (0.53 ns). The mux ends in an ``a22o_2`` on 79 fF
(0.92 ns), an ``and3_4``, a ``nand4_4`` and an ``a22o_4`` on 197 fF (0.89 ns), where it ended in an ``a22o_1`` and a
``buf_2`` of 1.10 and 1.13 ns. Its slowest stages are now a ``clkbuf_1`` and a ``clkbuf_8`` with 19 loads on 174 fF,
0.82 and 0.81 ns.

The flow's own logs show how much more the repair did. The table compares the repair steps of this layout with those
of release 1.1 as rebuilt in run t23-r. Repair after placement keeps no margin in either grade, and the repairs after
the tree and after global routing keep 0.4 ns in hand in the 100 MHz grade alone. The early repair of the floorplan
step keeps it too, and resized 900 cells against 881 in run t23-r.

.. list-table::
   :header-rows: 1

   * - repair step
     - t23-r, 11.26 ns
     - t24-a, 10 ns
   * - after placement, endpoints failing at its start
     - 70
     - 485
   * - after placement, cells resized, buffers added, logic cones rebuilt
     - 6,705, 1,600, none
     - 11,648, 2,645, 1,270
   * - after the tree, endpoints short of the margin
     - none
     - 132
   * - after the tree, cells resized, buffers added
     - 3,468, 743
     - 1,563, none
   * - after global routing, endpoints short of the margin
     - none
     - 142
   * - after global routing, cells resized, logic cones rebuilt
     - none kept
     - 5,414, 1,542
   * - after the antenna repair, endpoints short of the margin
     - none
     - 3
   * - after the antenna repair, cells resized, buffers added
     - none
     - 5,401, 309

How much of the gain the 0.4 ns margin gave cannot be read from these reports alone. Candidate c2 of run t24-c had the
same placement and was repaired without the margin, and it ended at +0.111 ns in the flow's own timing against c3's
+0.365 ns. The tree did not get shorter. It has 1,342 buffers on 14 to 17 levels against 1,118 on 11 to 15 levels in
run t23-r, by the tree step's log, and its mean insertion delay at ss is 4.178 ns against 3.746 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - figure
     - t24-s (release 1.1's layout)
     - t24-a
   * - ``pclk`` insertion delay at ss, tt and ff
     - 3.746, 2.086, 1.399 ns
     - 4.178, 2.267, 1.495 ns
   * - ``pclk`` arrivals at the registers at ss
     - 3.560 to 4.119 ns
     - 3.930 to 4.493 ns
   * - ``pclk`` skew at ss, at ff
     - 0.559 ns, not read
     - 0.562 ns, 0.154 ns
   * - skew at the port registers
     - 0.109 ns
     - 0.139 ns
   * - ``rclk`` insertion delay at ss
     - 0.727 ns
     - 0.869 ns
   * - largest clock slew at a register at tt, at ss, at ff
     - 144.8, 220, 102 ps
     - 133.4, 212.9, 95.7 ps

Insertion delay is the mean arrival at the registers' clock pins. Sign-off holds the clock slew to 150 ps at the typical
corner, where the largest is at ``u_regs.written_background[2]``. The slews at ss and ff, and the spread of arrivals,
are read from sign-off's endpoint tables. The slowest memory address edge is 0.386 ns at ss (lane 3, ``addr1[8]``),
against the flow's 0.5 ns and the design limit of 1.5 ns.

Power
-----

Power at ``tt_025C_1v80`` on the workload at 10 ns, with the 100 MHz grade's 3.4 mW for each memory's access, which
sign-off adds to the memories' group. Both splits sum to ``power_mw``, against the goal of 95 mW. The 88.8 MHz column
is release 1.1's base (run t23-a).

.. list-table::
   :header-rows: 1

   * - by kind (mW)
     - t23-a
     - t24-a
   * - internal
     - 27.24
     - 31.93
   * - switching
     - 18.39
     - 21.42
   * - leakage
     - 0.18
     - 0.18
   * - memories' access
     - 30.00
     - 34.00
   * - total
     - 75.81
     - 87.52

.. list-table::
   :header-rows: 1

   * - by group (mW)
     - t23-a
     - t24-a
   * - clock
     - 15.82
     - 19.35
   * - sequential
     - 21.87
     - 24.59
   * - combinational
     - 7.69
     - 9.13
   * - memories, with their access
     - 30.43
     - 34.45
   * - total
     - 75.81
     - 87.52

By unit, from ``make power-units GRADE=100`` on this run's instance table and final netlist. Synthesized cells count in
the unit of the nearest named instance that they drive, and tree buffers as the clock tree.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - t23-a
     - t24-a
   * - ``u_checker``
     - 12.27
     - 13.88
   * - ``u_blend_predict``
     - 3.78
     - 4.30
   * - ``u_layer_input``
     - 2.22
     - 2.51
   * - ``u_verdict``
     - 1.81
     - 2.04
   * - ``u_window_decode``
     - 1.38
     - 1.63
   * - ``u_regs``, ``u_reg_port``, reset synchronizers
     - 0.87
     - 0.96
   * - lanes, all ten
     - 7.99
     - 9.29
   * - memories
     - 0.43
     - 0.45
   * - memory clock gates
     - 0.05
     - 0.06
   * - clock tree
     - 15.01
     - 18.42
   * - memories' access
     - 30.00
     - 34.00
   * - total
     - 75.81
     - 87.52

The clock is 12.6% faster than in run t23-a. Without the memories' access the block draws 53.52 mW against 45.81 mW,
16.8% more, and the clock tree grows most, by 22.7%. The static IR drop is 1.84 mV (0.102%) on VDD and 1.75 mV (0.097%)
on VSS, both at memory macros, against 1.6 mV (0.09%) in run t23-a and the limit of 3%.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - t23-r
     - t24-a
   * - die
     - 2,846.02 by 1,778.88 um
     - 2,846.02 by 1,778.88 um
   * - cell area, without fill
     - 506,168 um²
     - 526,067 um²
   * - placed instances
     - 39,367
     - 43,505
   * - wire length
     - 3,502,543 um
     - 3,497,596 um
   * - vias
     - 389,360
     - 409,000
   * - router violations, DRC
     - 0, 0
     - 0, 0

The cell area is 19,899 um² (3.9%) larger than that of release 1.1 as rebuilt in run t23-r.

Worst paths
-----------

From ``make excerpts GRADE=100``. The worst setup path is a bit of the register read multiplexer, whose select fans
out over rebuffers of 64 and 136 fF before an ``or4_1`` of 1.28 ns and a ``buf_2`` on 82 fF. Its launch register's
clock arrives 0.47 ns after the capture register's. Without derates the timer by hand gives it +0.993 ns.

.. code-block:: text

                       0.1150    0.0007    4.4751 ^ u_regs.decoded_index[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        1    5.1861    0.1006    0.7072    5.1823 ^ u_regs.decoded_index[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                                           (6 stages, 1.5011 ns)
        2   26.5477    0.0955    0.4835    7.1669 v _24657_/X (sky130_fd_sc_hd__and2_4)
        9   64.4568    0.2822    0.4739    7.6408 v rebuffer4817/X (sky130_fd_sc_hd__buf_2)
       23  136.3578    0.2130    0.4759    8.1168 v rebuffer4818/X (sky130_fd_sc_hd__buf_6)
        1    8.4136    0.4004    0.4937    8.6105 ^ _25069_/Y (sky130_fd_sc_hd__a22oi_1)
        1    4.5978    0.2367    0.3783    8.9888 v _25070_/Y (sky130_fd_sc_hd__nand4_1)
        1   78.5793    0.5664    0.5473    9.5360 ^ rebuffer17181/Y (sky130_fd_sc_hd__inv_2)
        2   84.3251    0.3820    0.5676   10.1037 v rebuffer17182/Y (sky130_fd_sc_hd__inv_2)
        1    2.8970    0.1784    1.2842   11.3879 v _25085_/X (sky130_fd_sc_hd__or4_1)
        1    2.7201    0.3249    0.4463   11.8342 ^ _25086_/Y (sky130_fd_sc_hd__o31ai_1)
        1   81.9474    0.6271    0.7384   12.5726 ^ load_slew2605/X (sky130_fd_sc_hd__buf_2)
        1   11.1860    0.2671    0.4505   13.0231 v _25088_/Y (sky130_fd_sc_hd__nand2_1)
                                          13.0241   data arrival time
                       0.1124    0.0031   14.0029 ^ u_regs.access_rdata[4]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.3000   13.7029   clock uncertainty
                                 0.2064   13.9093   clock reconvergence pessimism
                                -0.5163   13.3930   library setup time
                                           0.3690   slack (MET)

The worst hold path runs from a layer bus pin through a hold buffer and the input buffer to its register.

.. code-block:: text

                                 0.0000    1.4206 v input external delay
        2   19.8144    0.0417    0.0356    1.4562 v layer_argb[35] (in)
        1    2.2922    0.0168    0.0560    1.5122 v hold10698/X (sky130_fd_sc_hd__clkbuf_1)
        1   18.4071    0.0758    0.0921    1.6043 v input176/X (sky130_fd_sc_hd__buf_1)
                                           1.6060   data arrival time
                       0.0751    0.0017    1.5791 ^ u_layer_input.input_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6291   clock uncertainty
                                -0.1011    1.5279   library hold time
                                           0.0781   slack (MET)

In ``shift`` the worst path is the reset from ``prst_n`` to lane 6's read clock gate, which arrives at 8.60 ns against
the 10.0 ns maximum delay less the gate's setup time of 0.48 ns. Its ``or3_1`` at the gate takes 0.99 ns. Lane 8's
origin gate, run t24-s's worst, now arrives at 7.67 ns through 28 cells, where it took 35 cells and 9.77 ns.

Function and checks
-------------------

The bench passed on the RTL at the 10 ns period and in gate-level simulation on the synthesized and final netlists (11
runs, each from four start states). Coverage reached 99.7% of lines and 97.7% of branches, and the mutants 93.3% (28 of 30) and 95%
in control (19 of 20), with the survivors of run t23-a. Equivalence of the final netlist with the synthesized one passed
with scan held off. The RTL check passed, though 136 of its 31,098 compare points rest on 20,000 random cycles rather
than a proof. DRC, LVS and antennas passed, with the memories as black boxes.

This record covers the sign-off command and ``make power-units`` and ``make excerpts``. The project's own scripts of
``make signoff`` (scan shift, memory clock, phase, floorplan and final checks) are not reported here.
