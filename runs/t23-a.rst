t23-a: sign-off of the base revision with the gated memory clocks
==================================================================

The whole sign-off of ``signoff/hawkmoth.toml`` (``--record``, eight jobs) ran on the base of run record t23-c
(candidate c4), at the RTL with the gated memory clocks. Every check passed but ``goals``, which failed only on the
pending row of ``power_mw``: the goal was met, and the row was removed.

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row hawkmoth:goals:power_mw: remove the row
   figures: ... synth_cells=32078 ... power_mw=75.808 period_ns=11.26 setup_slack_ns=0.27885 hold_slack_ns=0.09551 ...
   SIGNOFF FAIL hawkmoth (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Why the memory clocks
---------------------

In release 1.0 (run t22-r) the memories' own internal power was 49.2 mW of 126.6 mW, 4.9 mW for each memory in
``power/instances.tsv``. Their timing view charges each edge of each port's clock whether or not the port is selected,
and both ports of all ten memories were clocked on every cycle. In the workload a memory is selected for reads on 594
and for writes on 512 of the 214,847 cycles. With each port's clock gated to its accesses, the edge after each and
reset, the memories' own power fell to 0.4 mW. The clock tree lost the memories' 20 clock pins as leaves of the trunk
and took 1.5 mW less. No other lever was used (design review row P6).

Lane 0's memory and its two gates in this run's ``power/instances.tsv`` (internal, switching, leakage and total, in
watts), where each memory drew about 4.9 mW before:

.. code-block:: text

   g_lane[0].u_lane.u_sram.u_macro              sky130_sram_2kbyte_1rw1r_32x512_8  2.58e-05  4.57e-08  1.77e-05  4.36e-05
   g_lane[0].u_lane.u_sram.u_read_gate.u_cell   sky130_fd_sc_hd__sdlclkp_1         2.44e-06  1.27e-08  1.42e-11  2.45e-06
   g_lane[0].u_lane.u_sram.u_write_gate.u_cell  sky130_fd_sc_hd__sdlclkp_4         2.46e-06  3.10e-08  1.32e-11  2.49e-06

Power at ``tt_025C_1v80`` on the workload, with the specification's 3 mW for each memory, which sign-off adds to the
memories' group. Both splits sum to ``power_mw``. The memory figures are estimates, from the memory's typical-only
view.

.. list-table::
   :header-rows: 1

   * - by kind (mW)
     - t22-r
     - t23-a
   * - internal
     - 77.13
     - 27.24
   * - switching
     - 19.34
     - 18.39
   * - leakage
     - 0.18
     - 0.18
   * - memories' access, 3 mW each
     - 30.00
     - 30.00
   * - total
     - 126.64
     - 75.81

.. list-table::
   :header-rows: 1

   * - by group (mW)
     - t22-r
     - t23-a
   * - clock
     - 17.33
     - 15.82
   * - sequential
     - 21.59
     - 21.87
   * - combinational
     - 8.49
     - 7.69
   * - memories, with their access
     - 79.23
     - 30.43
   * - total
     - 126.64
     - 75.81

By unit, from ``make power-units`` on each run's instance table and final netlist. Synthesized cells count in the unit
of the nearest named instance that they drive, and tree buffers as the clock tree. The memories' row holds the ten
macros and their tie cells.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - t22-r
     - t23-a
   * - ``u_checker``
     - 12.75
     - 12.27
   * - ``u_blend_predict``
     - 3.82
     - 3.78
   * - ``u_layer_input``
     - 2.13
     - 2.22
   * - ``u_verdict``
     - 1.81
     - 1.81
   * - ``u_window_decode``
     - 1.36
     - 1.38
   * - ``u_regs``, ``u_reg_port``, reset synchronizers
     - 0.87
     - 0.87
   * - lanes, all ten
     - 8.14
     - 7.99
   * - memories
     - 49.23
     - 0.43
   * - memory clock gates
     - none
     - 0.05
   * - clock tree
     - 16.53
     - 15.01
   * - memories' access, 3 mW each
     - 30.00
     - 30.00
   * - total
     - 126.64
     - 75.81

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - t22-r
     - t23-a
   * - worst setup, ``func`` at ss
     - +1.089 ns, ``tap_rgb[17]`` to ``u_checker.tap_sample[17]``
     - +0.279 ns, ``u_regs.decoded_index[4]`` to ``u_regs.access_rdata[20]``
   * - worst hold, ff
     - +0.096 ns, ``u_window_decode.plane_argb[35]`` to ``u_checker.g_plane[3].argb[35]``
     - +0.096 ns, ``reg_addr[12]`` to ``u_reg_port.hold_address[12]``
   * - worst setup, ``shift`` at ss
     - +2.023 ns
     - +1.231 ns
   * - ``pclk`` latency at ss, at ff
     - 4.67 ns, 1.71 ns
     - 3.75 ns, 1.40 ns
   * - ``pclk`` skew at ss
     - 0.56 ns
     - 0.56 ns
   * - skew at the port registers
     - 0.21 ns
     - 0.11 ns
   * - largest clock slew at a register, typical
     - 138 ps
     - 145 ps, against 150
   * - static IR drop, each rail
     - 4.2 mV (0.23%)
     - 1.6 mV (0.09%)

The worst setup path now runs through the register read multiplexer of the configuration registers, whose select
fans out over buffered wires of 70 to 155 fF at 0.8 to 1.1 ns a stage. It lies outside the memories and their lanes,
and its loss of 0.81 ns against release 1.0 comes from the new placement, not from the gates. The clock slew at the
registers is 5 ps under its limit.

Behind their gates the memories keep their pin timing. The enables of the memory gates meet their setup at ss by
1.97 ns or more (the read gate of lane 5) and their hold at ff by 0.29 ns or more (the write gate of lane 6). The
memories' input pins meet setup by 2.16 ns (2.48 in t22-r) and hold by 0.18 ns (0.17), the read registers take
``dout1`` with 4.18 ns to spare (4.19), and the slowest address edge is 0.34 ns at ss (0.35), against the flow's
0.5 ns and the design limit of 1.5 ns. The figures come from the sign-off timer's endpoint tables of both runs.

Function and checks
-------------------

The bench passed on the RTL and in gate-level simulation on the final netlist, coverage and equivalence passed, and
the mutants reached 93.3% (28 of 30) and 95% in control (19 of 20). The control survivor is new, and no functional
test can see it: the reset term of a read gate's enable stuck at 0 (``rtl/hm_sram.sv``, line 33). The memory clock
check (``make memory-clock-check``) fails on that mutant applied to the wrapper, with two misses in lane 3 in bench run
``reset_pclk``. The two older survivors are the never-reset flip-flops of release 1.0.

``make check-floorplan``, ``make check-final``, ``make read-registers`` and the scan shift through the final netlist
passed: 10,144 scan flip-flops on their chains, 1,436 or 1,437 on each ``pclk`` chain and 91 on the ``rclk`` chain,
and no read register farther than 23.4 um from its ``dout1`` pin.
