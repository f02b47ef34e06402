t24-e: the 100 MHz ECO and its sign-off
=======================================

The ECO stage of the flow of commit 4ecd6cf ran with ``GRADE=100`` on the routed base of run t24-a, and the whole
sign-off of ``signoff/hawkmoth_eco_100.toml`` (``--record``) ran on its result. The patch and the stage are those of
release 1.1. Every check passed, the frozen check and the ECO's goal of cells among them.

.. code-block:: text

   SIGNOFF PASS hawkmoth_eco_100: 31 passed; not applicable: levels, faults, record
   frozen   placement: 0 changes
   frozen   listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 1 changes
   goals    eco_cells_added_or_moved: 269 (at most 300)
   goals    power_mw: 87.603 (at most 95)

Counts
------

The stage's own report counts 22 registers changed, 281 cells added, 1 removed, none resized or moved and 1,147 nets
rerouted. Its count of added cells takes in the antenna diodes, and sign-off's does not. A comparison by hand of the
instance lists that the frozen check wrote for the start and final layouts finds 269 cells added besides 12 antenna
diodes, the 281 of the stage. The 88.8 MHz column is release 1.1's ECO (run t23-e).

.. list-table::
   :header-rows: 1

   * - figure
     - t23-e
     - t24-e
   * - registers changed
     - 22
     - 22
   * - cells added, stage (with antenna diodes)
     - 261
     - 281
   * - cells added, sign-off
     - 260
     - 269
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - cells removed
     - 11
     - 1
   * - nets rerouted, sign-off
     - 1,204
     - 1,198
   * - goal ``eco_cells_added_or_moved``, at most 300
     - 260
     - 269

The configuration's frozen table lists one cell under ``except``, ``_25358_``. It is the ``a22o_1`` that drives
``u_regs.access_rdata[8]`` in the base, by the timer's path report of run t24-a, and it is the only old cell that the
ECO removes from this base, where release 1.1's ECO removed eleven. The frozen check found the ports, pins, pin order,
outline, clock tree and placement of every other old cell unchanged.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - t24-a
     - t24-e
   * - worst setup, ``func`` at ss
     - +0.369 ns
     - +0.354 ns, the same path, ``u_regs.decoded_index[1]`` to ``u_regs.access_rdata[4]``
   * - worst setup, ``shift`` at ss
     - +0.924 ns
     - +0.918 ns, the same path, ``prst_n`` to lane 6's read clock gate
   * - setup at tt and at ff, ``func``
     - +2.054, +2.483 ns
     - +2.048, +2.480 ns
   * - worst hold at ff, ``func`` and ``shift``
     - +0.078, +0.097 ns
     - +0.079, +0.097 ns, the same paths
   * - ``u_checker.local_fail``, worst
     - +3.787 ns (``local_fail[9]``)
     - +1.052 ns (``local_fail[13]``)
   * - ``u_checker.local_fail[9]``
     - +3.787 ns
     - +1.414 ns
   * - ``u_regs.access_rdata[8]``
     - +0.672 ns
     - +0.425 ns
   * - ``u_regs.access_rdata[9]``
     - +1.753 ns
     - +1.040 ns
   * - ``pclk`` insertion delay at ss, tt and ff
     - 4.178, 2.267, 1.495 ns
     - 4.181, 2.269, 1.496 ns
   * - ``pclk`` skew at ss, port skew, clock slew at tt
     - 0.562 ns, 0.139 ns, 133.4 ps
     - 0.562 ns, 0.138 ns, 133.5 ps

The worst setup path is the base's, 15 ps slower under the ECO's loads. The ECO's own edge compare, the chain of
majority gates from a telltale's ``tolerance`` to ``u_checker.local_fail``, meets setup by 1.052 ns at worst. On
release 1.1's layout at 10 ns it met by only 0.103 ns (run t24-s). The paths below come from the timer, run by hand on
sign-off's database and SPEF of this run, whose worst slacks equal sign-off's. The chain to ``local_fail[9]`` from
``tolerance[0]`` now passes seven ``maj3_2`` of 0.65 to 0.75 ns, where run t24-s found ``maj3_1`` of 0.85 to 0.87 ns, and
its data takes 7.614 ns against 9.180 ns. The stage's timing repair found that endpoint short of the stage's 0.2 ns
margin and resized 104 cells, all of them new ones, since sign-off counts no old cell resized. Among the 269 added
cells are 70 ``maj3_2``, 58 ``maj3_1`` and 7 ``maj3_4``. The worst chain, to ``local_fail[13]``, keeps six ``maj3_1`` of
0.81 to 0.95 ns and ends in a ``maj3_4`` on 137 fF (0.99 ns).

The ECO rebuilds two read bits of the ``ID`` word. Bit 8 loses 0.247 ns. Its path leaves the base's cone after
``remap15915`` and passes five new cells, a ``buf_4`` on 77 fF (0.58 ns) among them, to a new ``a22o_1`` in place of
``_25358_``. Bit 9 loses 0.713 ns, because the ECO adds an ``a21o_2`` (0.56 ns) behind the base's ``nand2_4``, whose
load rises from 13.6 to 38.4 fF. On release 1.1's layout the ECO cost bit 9 0.503 ns and gained bit 8 0.271 ns (run
t24-s). The other read bits lose 2 to 23 ps. Run record t24-a lists all 32 bits of both revisions.

Power and size
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - t24-a
     - t24-e
   * - power
     - 87.52 mW
     - 87.60 mW
   * - by kind: internal, switching, leakage, memories' access
     - 31.93, 21.42, 0.18, 34.00 mW
     - 31.94, 21.48, 0.18, 34.00 mW
   * - by group: clock, sequential, combinational, memories
     - 19.35, 24.59, 9.13, 34.45 mW
     - 19.37, 24.59, 9.19, 34.45 mW
   * - static IR drop, VDD and VSS
     - 1.84, 1.75 mV
     - 1.84, 1.75 mV
   * - cell area, without fill
     - 526,067 um²
     - 528,584 um²
   * - placed instances
     - 43,505
     - 43,785
   * - wire length
     - 3,497,596 um
     - 3,552,978 um

By unit (``make power-units GRADE=100`` on the ECO's instance table and final netlist) the ECO revision differs from the base of run
t24-a in the checker (13.93 against 13.88 mW), the clock tree (18.44 against 18.42 mW) and by a few microwatts in the
lanes and ``u_verdict``. The wire length grows by 55 mm, as it grew by 52 mm from base to ECO in release 1.1 (run
t23-r).

Worst paths
-----------

From ``make excerpts GRADE=100 SIGNOFF_OUT=build/signoff/eco_100``. The setup path is run t24-a's, cell for cell.

.. code-block:: text

                       0.1150    0.0007    4.4851 ^ u_regs.decoded_index[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        1    5.1861    0.1006    0.7072    5.1923 ^ u_regs.decoded_index[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                                           (6 stages, 1.5024 ns)
       23  136.3578    0.2130    0.4759    8.1281 v rebuffer4818/X (sky130_fd_sc_hd__buf_6)
        1   78.5790    0.5664    0.5473    9.5473 ^ rebuffer17181/Y (sky130_fd_sc_hd__inv_2)
        2   84.4136    0.3823    0.5679   10.1152 v rebuffer17182/Y (sky130_fd_sc_hd__inv_2)
        1    2.8970    0.1785    1.2844   11.3996 v _25085_/X (sky130_fd_sc_hd__or4_1)
        1   82.4904    0.6311    0.7414   12.5873 ^ load_slew2605/X (sky130_fd_sc_hd__buf_2)
        1   11.2366    0.2686    0.4530   13.0403 v _25088_/Y (sky130_fd_sc_hd__nand2_1)
                                          13.0413   data arrival time
                       0.1127    0.0031   14.0052 ^ u_regs.access_rdata[4]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.3000   13.7052   clock uncertainty
                                 0.2065   13.9116   clock reconvergence pessimism
                                -0.5167   13.3949   library setup time
                                           0.3536   slack (MET)

.. code-block:: text

                                 0.0000    1.4215 v input external delay
        2   19.8144    0.0417    0.0356    1.4571 v layer_argb[35] (in)
        1    2.2922    0.0168    0.0560    1.5131 v hold10698/X (sky130_fd_sc_hd__clkbuf_1)
        1   18.4071    0.0758    0.0921    1.6053 v input176/X (sky130_fd_sc_hd__buf_1)
                                           1.6069   data arrival time
                       0.0751    0.0017    1.5792 ^ u_layer_input.input_argb[35]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.6292   clock uncertainty
                                -0.1011    1.5281   library hold time
                                           0.0788   slack (MET)

Function and checks
-------------------

The bench, with its ECO run, passed on the patched RTL and in gate-level simulation on both netlists. Equivalence passed
with scan held off, and the RTL check passed with 138 of its 31,098 compare points resting on 20,000 random cycles
rather than a proof. The mutants reached 93.3% and 95% in control with the survivors of run t24-a. DRC, LVS and
antennas passed, with the memories as black boxes. As in run t24-a, the project's own scripts of ``make signoff`` are
not reported here.
