t23-e: the ECO on the re-laid base, and its sign-off
====================================================

``make eco`` ran the ECO stage on the routed base of run t23-a, and the whole sign-off of
``signoff/hawkmoth_eco.toml`` (``--record``, six jobs) ran on its result. The patch and the stage are those of release
1.0. Only the base under them changed.

Counts
------

.. list-table::
   :header-rows: 1

   * - figure
     - t22-e, release 1.0
     - t23-e
   * - registers changed
     - 22
     - 22
   * - cells added, stage (with antenna diodes)
     - 283
     - 261
   * - cells added, sign-off
     - 274
     - 260
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - cells removed
     - 1
     - 11
   * - nets rerouted, sign-off
     - 1,106
     - 1,204
   * - goal ``eco_cells_added_or_moved``, at most 300
     - 274
     - 260

The eleven removed cells are the old logic of the ID word's revision bits and its buffers. On this base the stage
rebuilds ``access_rdata[8]`` from the old cone with one net held at 1 and ``access_rdata[9]`` as a constant 1 under its
four select inputs, where on the base of release 1.0 one cell went. The stage had also listed the two antenna diodes
of the removed nets, and the sign-off run failed its frozen check on them alone:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 190 s
           fail listed: 2 frozen.except names that match no change: ANTENNA_160, ANTENNA_328
           note: placement: frozen.except allows 11 changes
   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row hawkmoth_eco:goals:power_mw: remove the row
   figures: ... synth_cells=32269 ... power_mw=75.887 ... setup_slack_ns=0.26396 hold_slack_ns=0.09551 ... eco_cells_added_or_moved=260
   SIGNOFF FAIL hawkmoth_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record

The stage now leaves antenna diodes out of the list of removed cells, as sign-off does, and the configuration lists
the eleven. ``make eco`` then passed with that list, and ``signoff run --only frozen,goals`` passed the frozen check
and the ECO's goal of cells (260), while its other goals had no figures in so short a run and stood as errors. The
power goal was met in the whole run, and the pending row was removed. Every other check of the whole run passed.

Power and timing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - t22-e
     - t23-e
   * - power
     - 126.73 mW
     - 75.89 mW
   * - by kind: internal, switching, leakage, memories' access
     - 77.14, 19.41, 0.18, 30.00 mW
     - 27.25, 18.46, 0.18, 30.00 mW
   * - by group: clock, sequential, combinational, memories
     - 17.36, 21.59, 8.54, 79.23 mW
     - 15.85, 21.87, 7.74, 30.43 mW
   * - worst setup, ``func`` at ss
     - +0.844 ns, ``u_regs.g_telltale[8].tolerance[0]`` to ``u_checker.local_fail[8]``
     - +0.264 ns, ``u_regs.decoded_index[4]`` to ``u_regs.access_rdata[20]``
   * - worst hold, ff
     - +0.096 ns
     - +0.096 ns, ``reg_addr[12]`` to ``u_reg_port.hold_address[12]``
   * - ``pclk`` latency and skew at ss
     - 4.67 ns, 0.59 ns
     - 3.76 ns, 0.56 ns
   * - skew at the port registers, largest clock slew
     - 0.21 ns, 138 ps
     - 0.11 ns, 145 ps
   * - static IR drop, each rail
     - 4.2 mV (0.23%)
     - 1.6 mV (0.09%)

By unit (``make power-units``) the ECO revision differs from the base of run t23-a only in the checker (12.32 against
12.27 mW), the clock tree (15.04 against 15.01 mW) and the lanes (8.00 against 7.99 mW). The worst setup path is the
base's, 15 ps slower under the ECO's loads, and the ECO's own compare chain is no longer the worst.

The bench, with run eco, passed on the patched RTL and on both netlists, equivalence with the patched RTL passed
(``make eco-equivalence`` and sign-off's equiv and rtl checks), and the mutants reached 93.3% and 95% with the survivors
of run t23-a.
