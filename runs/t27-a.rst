t27-a: the recorded sign-off of release 1.5
============================================

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 9a3539f placed beside the lock, with the locked
limits and testbench copied in unchanged (no file differed) and an empty build folder. It rebuilt both grades with
their spare banks (``SPARE_BANK_88.8`` and ``SPARE_BANK_100`` both 1): the base to detailed routing, the metal-only
stage's trial on the saved routed base, the comparison of the trial with the committed table, the spare step, the final
stage, and the metal-only ECO on the spare base. It then signed off the four configurations with ``--record`` and
without ``--release``, which renewed their rows of ``runs/signoff.csv`` (committed as 847a429), and ran every own check
on all four layouts; it ended with exit 0. The trial, the table, the spare step and the stage gave the figures of run
record t27-b line for line (265 and 268 trial cells, 661 and 663 spares and tie cells on their sites, 219 and 131 base
nets rerouted by the step, GO at both grades). The release rebuild t27-r builds the same layouts again and compares its
figures with this record.

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 30 passed; not applicable: frozen, levels, faults, record
   [100] SIGNOFF PASS hawkmoth_100: 30 passed; not applicable: frozen, levels, faults, record
   [88.8] SIGNOFF PASS hawkmoth_eco: 31 passed; not applicable: levels, faults, record
   [100] SIGNOFF PASS hawkmoth_eco_100: 31 passed; not applicable: levels, faults, record
   exit 0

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
     - +0.262 ns
     - +0.261 ns
     - +0.565 ns
     - +0.577 ns
   * - setup at ss, shift mode
     - +2.052 ns
     - +2.042 ns
     - +1.077 ns
     - +1.078 ns
   * - hold at ff
     - +0.093 ns
     - +0.093 ns
     - +0.071 ns
     - +0.071 ns
   * - workload power at typical; leakage
     - 76.57 mW; 0.177 mW
     - 76.65 mW; 0.177 mW
     - 85.43 mW; 0.177 mW
     - 85.51 mW; 0.177 mW
   * - cells at synthesis; placed cells with spares, taps and ties
     - 32,010; 40,680
     - 32,175; 40,680
     - 32,010; 41,000
     - 32,175; 41,000
   * - ECO cells added, removed, resized, moved; nets rerouted (sign-off's count)
     -
     - 0, 0, 0, 0; 1,260
     -
     - 0, 0, 0, 0; 1,143
   * - ``pclk`` mean arrival at ss, tt, ff
     - 4.173, 2.301, 1.537 ns
     - 4.191, 2.312, 1.543 ns
     - 3.509, 1.955, 1.313 ns
     - 3.514, 1.957, 1.314 ns
   * - ``rclk`` mean arrival at ss, tt, ff
     - 1.470, 0.786, 0.512 ns
     - the same
     - 1.643, 0.881, 0.584 ns
     - 1.644, 0.881, 0.584 ns
   * - largest clock slew at a register at tt; port skew
     - 134.2 ps; 0.250 ns
     - 134.2 ps; 0.243 ns
     - 133.3 ps; 0.196 ns
     - 133.3 ps; 0.196 ns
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

The ECO revision keeps its base's clock tree (sign-off's frozen check, ``clock_tree`` with no exception); its mean
``pclk`` arrivals differ from the base's by up to 18 ps on the extracted layout, a difference of parasitics that was
not traced further. The flow's own count of nets rerouted by the ECO (1,206 and 1,100, run record t27-b) counts the nets
whose routes the stage changed; sign-off's count compares the two routed layouts net by net.

Against release 1.4 (run t26-a), the 88.8 MHz base lost 0.247 ns of functional setup slack and the 100 MHz base 0.256
ns. The bases are new layouts: the bank's general set and spare flip-flops stand in the rows from global placement on,
so placement, the tree and repair all differ from release 1.4's, and the flow's repair at 88.8 MHz keeps 0.1 ns of
setup slack in hand with the bank, where release 1.4's layout without spares kept none (the flow's settings,
``flow/config.mk``). The loss was not traced path by path; the 88.8 MHz base's worst path moved from the checker's
colour difference to the register read multiplexer. Power moved by +0.73 mW at 88.8 MHz and -0.34 mW at 100 MHz,
within both goals; the 100 MHz ``pclk`` tree is 0.91 ns shallower at ss than release 1.4's and the 88.8 MHz tree 0.31
ns deeper.

Worst paths
-----------

At 88.8 MHz the worst functional setup path of both revisions runs through the register read multiplexer into
``access_rdata[20]``, a register that the ECO does not drive. At 100 MHz both revisions' worst runs from the
``pclk`` reset synchronizer to a memory's write clock gate. Hold is worst on a port input at 88.8 MHz and between two
lanes' return registers at 100 MHz.

.. code-block:: text

   88.8 base  setup func  +0.2619 ns  u_regs.decoded_index[2]$_DFF_P_ to u_regs.access_rdata[20]$_DFF_P_
   88.8 base  setup shift +2.0523 ns  prst_n to g_lane[1].u_lane.u_sram.u_read_gate.u_cell
   88.8 base  hold func   +0.0927 ns  layer_argb[81] to u_layer_input.input_argb[81]$_DFF_P_
   88.8 ECO   setup func  +0.2608 ns  u_regs.decoded_index[2]$_DFF_P_ to u_regs.access_rdata[20]$_DFF_P_
   100 base   setup func  +0.5650 ns  u_pclk_reset.second_stage$_DFF_PN0_ to g_lane[7].u_lane.u_sram.u_write_gate.u_cell
   100 base   hold func   +0.0708 ns  g_lane[4].u_lane.return_out_data[27]$_DFF_P_ to g_lane[5].u_lane.return_out_data[27]$_DFF_P_
   100 ECO    setup func  +0.5774 ns  u_pclk_reset.second_stage$_DFF_PN0_ to g_lane[7].u_lane.u_sram.u_write_gate.u_cell

Power by unit of the 88.8 MHz base (``make power-units``), in part: the checker 12.17 mW, the lanes 8.15 mW, the
clock tree 15.58 mW, and 1,262 other cells, among them the spares and their tie cells, 0.003 mW.

Own checks
----------

Every own check of ``make signoff`` passed on all four layouts; the release rebuild t27-r ran them again and lists them.
Their figures here: the endpoint comparison keeps every endpoint's loss plus 50 ps in both modes, with the ECO's own
worst setup +0.359 ns at ``local_fail[9]`` (88.8 MHz) and +1.162 ns at ``local_fail[0]`` (100 MHz), and every ECO
endpoint's hold slack at the fast corner at 0 or more (worst +0.084 ns and +0.057 ns on the timer's view); the GDS
comparison lists ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``, ``via3`` and ``met4`` at both grades and no
layer at or below ``li1``; the spare check finds 682 and 688 spares with 211 and 207 tie cells, 265 and 268 of them used
by the ECO and listed; chains of 1,437 and 1,438 flip-flops on ``pclk`` and 92 on ``rclk``, 10,152 in all with the
eight spare flip-flops; the strap reads 0x01 on each base and 0x02 on each ECO.
