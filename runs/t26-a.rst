t26-a: the recorded sign-off of release 1.4
============================================

The layouts of release 1.4 were built by ``make signoff`` in a clean checkout of commit 34ff582 placed beside the
lock. That run's sign-off stopped at once, since the sign-off command refuses ``--record`` beside ``--release``: a
release compares its figures with the record and may not write it. The own checks of that run all passed but the
comparison of written constraints, which failed on the name of the reference register alone (commit 67dbf60 sets that
name apart; Hawkmoth-TTV integration notes, section Port timing, gives the new mean arrivals). The sign-off of each of
the four configurations then ran on those layouts with ``--record`` and without ``--release``, two at a time at seven
threads each, the 88.8 MHz pair in that checkout and the 100 MHz pair in a second clean checkout of the same commit
that read the same layouts, and each pair renewed its configurations' rows of ``runs/signoff.csv``; the committed file
takes each configuration's rows from the run that recorded them (commit 2985544). The release rebuild t26-r builds the same layouts
again and compares its figures with this record.

.. code-block:: text

   SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS hawkmoth_100: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS hawkmoth_eco_100: 31 passed; not applicable: levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz base
     - 88.8 MHz ECO
     - 100 MHz base
     - 100 MHz ECO
   * - setup at ss, functional mode
     - +0.509 ns
     - +0.487 ns
     - +0.821 ns
     - +0.816 ns
   * - setup at ss, shift mode
     - +0.892 ns
     - +0.888 ns
     - +1.510 ns
     - +1.505 ns
   * - hold at ff
     - +0.084 ns
     - +0.084 ns
     - +0.088 ns
     - +0.089 ns
   * - workload power at typical
     - 75.84 mW
     - 75.91 mW
     - 85.77 mW
     - 85.86 mW
   * - cells at synthesis
     - 32,010
     - 32,175
     - 32,010
     - 32,175
   * - ECO cells added, removed, moved; nets rerouted
     -
     - 248, 0, 0; 978
     -
     - 251, 0, 0; 1,003
   * - ``pclk`` mean arrival at ss, tt, ff
     - 3.858, 2.147, 1.441 ns
     - tree unchanged
     - 4.415, 2.428, 1.614 ns
     - tree unchanged
   * - ``rclk`` mean arrival at ss, tt, ff
     - 0.792, 0.435, 0.293 ns
     - tree unchanged
     - 0.962, 0.528, 0.347 ns
     - tree unchanged
   * - largest clock slew at a register at tt
     - 133.7 ps
     - 133.7 ps
     - 131.3 ps
     - 131.7 ps
   * - static IR drop, VDD
     - 0.090% (1.62 mV)
     - 0.090%
     - 0.102% (1.84 mV)
     - 0.102%
   * - coverage of lines and branches
     - 99.7%, 97.8%
     - 99.7%, 97.8%
     - 99.7%, 97.8%
     - 99.7%, 97.8%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The worst functional setup path of the 88.8 MHz base and ECO runs from ``u_checker.g_plane[8].argb[40]`` to
``u_checker.lower_difference[128]``, in the checker's colour difference, where release 1.2's ran through the register
read multiplexer. At 100 MHz the base's runs from ``u_regs.g_telltale[15].plane[0]`` to
``u_checker.lower_difference[123]`` and the ECO's from ``g_lane[4].u_lane.column_delay[20]`` to
``g_lane[4].u_lane.class_stage[0]``. Hold is worst on the register port's write data at 88.8 MHz and on a scan path
into a lane at 100 MHz.

.. code-block:: text

   slack setup/func/ss_100C_1v60 0.50926 ns (at least 0), u_checker.g_plane[8].argb[40]$_DFF_P_/Q to
     u_checker.lower_difference[128]$_DFF_P_/D
   slack hold/func/ff_n40C_1v95 0.083579 ns (at least 0), reg_wdata[6] to u_reg_port.hold_wdata[6]$_DFF_P_/D
   frozen placement 0 changes
   goals eco_cells_added_or_moved 248 (at most 300)
   slack setup/func/ss_100C_1v60 0.81618 ns (at least 0), g_lane[4].u_lane.column_delay[20]$_DFF_P_/Q to
     g_lane[4].u_lane.class_stage[0]$_DFF_PP0_/D
   goals eco_cells_added_or_moved 251 (at most 300)
