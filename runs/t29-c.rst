t29-c: insertion delays measured in both modes, and the 100 MHz models' optimism traced
=====================================================================================

Release 1.6 left two open items on the views. The chip context took the functional mean insertion delays in scan shift
as well, where they had not been measured, and the 100 MHz models were up to 8.7 ps more optimistic than the flat timing
(``layer_argb[1]`` hold, slow corner, run t28-a) for a cause not traced. This run measured and traced both on release
1.6's four layouts, as the development build holds them, equal to run t28-r's.

Insertion delays
----------------

``flow/insertion_delay.tcl`` extracts a set's final DEF in OpenROAD with the kit's via resistances, reads the mode's
constraints, finds the clock of each scan chain from the first register that its ``scan_in`` reaches, and writes the
mean arrival of each chain clock at the corner. The context (``make context-timing``) now runs it at each corner in both
modes before its sessions, and ``constraints/context.sdc`` takes both modes' figures from its tables instead of typed
ones. The extraction is OpenROAD's, as sign-off's is: the router's extraction of the 100 MHz base at the slow corner
held 2.7% more capacitance and 2.6% less resistance and gave a mean ``pclk`` arrival of 3.4350 ns against 3.5094 ns.

.. list-table::
   :header-rows: 1

   * - set
     - ss ``pclk``
     - ss ``rclk``
     - tt ``pclk``
     - tt ``rclk``
     - ff ``pclk``
     - ff ``rclk``
   * - base
     - 4.1726 ns
     - 1.4701 ns
     - 2.3014 ns
     - 0.7864 ns
     - 1.5367 ns
     - 0.5116 ns
   * - eco
     - 4.1910 ns
     - 1.4701 ns
     - 2.3122 ns
     - 0.7864 ns
     - 1.5433 ns
     - 0.5116 ns
   * - base_100
     - 3.5094 ns
     - 1.6434 ns
     - 1.9553 ns
     - 0.8809 ns
     - 1.3133 ns
     - 0.5841 ns
   * - eco_100
     - 3.5138 ns
     - 1.6441 ns
     - 1.9572 ns
     - 0.8811 ns
     - 1.3144 ns
     - 0.5841 ns

``pclk`` is averaged over the 10,060 registers of chains 0 to 6 and ``rclk`` over the 92 of chain 7. Scan shift gives
the functional figures at every corner, and all 24 lie within 0.05 ps of the arrivals in sign-off's report of run
t28-r and within 0.4 ps of the figures that the context had typed. Every comparison of the four sets passed again, and
shift slacks moved by at most 0.5 ps. ``make context-insertion-cases`` shows the measurement stopping on a DEF whose
``scan_in[0]`` is cut from its buffer and the context stopping on a table without ``rclk``.

The 100 MHz optimism
--------------------

The cause is the port net of ``layer_argb[1]``. At 100 MHz its pin stands at y = 454.58 um and its first buffer,
``antbuf12900``, at (7.82, 884.00) um, beside the register ``u_layer_input.input_argb[1]`` at (21.16, 889.44) um. The
430 um of wire hold 78.7 fF and 581 ohm. The model shows them as a lumped pin capacitance of 0.0820 pF, with checks
characterized from an ideal ramp at the pin, while the flat timing drives the real network from the context's
``buf_2``.

.. list-table::
   :header-rows: 1

   * - part of the model's slack minus the flat slack
     - hold
     - setup
   * - driver into the lumped capacitance (0.2770 against 0.2701 ns in hold, 0.3062 against 0.2985 ns in setup)
     - +6.9 ps
     - -7.7 ps
   * - ramp at the buffer, 0.381 ns in the model against 0.357 ns flat
     - +5.4 ps
     - -11.9 ps
   * - table lookup at the model's clock slew (0.2300 against 0.2259 ns)
     - -2.0 ps
     - +1.8 ps
   * - table itself
     - -1.2 ps
     - +7.3 ps
   * - clock pin arrival
     - -0.4 ps
     - +0.3 ps
   * - total
     - +8.7 ps
     - -10.2 ps

Both timers derate the driver by 5%. The hold tables equal the flat timing at their own slew points. The setup tables
are 5.95 to 6.00 ps optimistic even there, which equals the port wire's late delay less its early delay with the
derate, so the model writer leaves that wire's derate out of the check. Other ports (``tap_rgb[3]``, ``layer_argb[26]``,
``reg_wdata[3]``) match within 0.1 ps. Neither the views nor the context are at fault, so nothing was changed. The cure
would be the input buffer beside the pin, a placement change that a metal-only release cannot make. Other long port
nets show the same pattern: ``layer_argb[11]`` (82 fF) and ``layer_argb[17]`` (72 fF) at 100 MHz, ``scan_in[6]`` at
100 MHz (49 fF, not traced) and ``layer_argb[22]`` at 88.8 MHz (112 fF). At 88.8 MHz the buffer of ``layer_argb[1]``
stands beside its pin, and its register 690 um away.

Found on the way
----------------

The hand-off SPEFs and models are extracted by the router with the database's via resistances (via3 0.377 ohm and via4
0.0058 ohm against the kit's 3.41 and 0.38 ohm), while sign-off extracts in OpenROAD with the kit's. The views' slow
SPEF of the 100 MHz base puts the mean ``pclk`` arrival at 3.4315 ns against sign-off's 3.5094 ns. The via resistances
account for about 3.5 ps of the 78 ps and the extractor for the rest. This does not touch the comparison of models and
flat timing, which read the same SPEF, but a chip that times the block from the hand-off SPEF sees a tree about 78 ps
shorter than the published insertion delay. The views were not extracted again.

Not run: sign-off and any layout stage. The measurement takes about 50 s a corner, so a set's context now takes about
three minutes instead of six seconds.
