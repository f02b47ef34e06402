t30-c: hand-off SPEFs from sign-off's extraction, and a hold guard band in the timing models
=============================================================================================

Release 1.7 left two open items on the views (run t29-c). Timed from the hand-off SPEF, the 100 MHz base's mean
``pclk`` arrival at the slow corner came out about 78 ps earlier than sign-off's insertion delay, from which the port
budgets count. The 100 MHz models were also up to 8.7 ps more optimistic on hold than the flat timing, 1.3 ps inside the
context's 10 ps limit. This run traced the first and changed the views' extraction, which took the second over the
limit, and then gave the models a hold guard band. The figures come from runs on the development build of commits
26f243b (the SPEFs and their check) and 675c099 (the guard band). That build holds release 1.7's four layouts, whose
final DEFs equal run t29-r's (compared with ``cmp``), and sign-off's reports of them. No layout stage and no sign-off
was run.

The 78 ps
---------

Sign-off's timing reads a set's final DEF in OpenROAD with the platform's technology LEF, the merged cell LEF and the
memory's LEF. It sets the kit's resistance of each contact and via (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4
0.38 ohm), since the technology LEF gives them none, and extracts each corner with the kit's rules. The views instead
ran the router's own extraction on its routed database, which carries the flow's lower via resistances. Each step
between the two was timed on the 88.8 MHz base at the slow corner in functional mode.

.. list-table::
   :header-rows: 1

   * - parasitics
     - mean ``pclk`` arrival
     - against sign-off
   * - the router on its database, the database's via resistances (release 1.7's views)
     - 4.1007 ns
     - -71.9 ps
   * - the router on its database, the kit's via resistances
     - 4.1039 ns
     - -68.7 ps
   * - the router on the DEF and LEFs that sign-off reads, the kit's via resistances
     - 4.1039 ns
     - -68.7 ps
   * - as above, with other resistance and coupling thresholds
     - 4.1039 ns
     - -68.7 ps
   * - OpenROAD on the DEF, the kit's via resistances, as sign-off
     - 4.1726 ns
     - 0.0 ps

The router's extraction itself accounts for 68.7 ps and the via resistances for 3.2 ps, and reading the database
instead of the DEF makes no difference. The router builds 1,251,154 pieces of metal and 922,505 coupling capacitances
where OpenROAD builds 284,962 resistors and 569,097 couplings, with 2.7% more capacitance in all (more to ground, less
as coupling) and 2.6% less resistance. On one traced ``pclk`` path it gives most stages of the tree less load
(``clknet_leaf_1_pclk`` 0.1281 pF against 0.1392 pF), and that register's clock arrives 84 ps early. On the 100 MHz
base the router's SPEF puts ``pclk`` 78.3 ps and ``rclk`` 16.9 ps early.

Each view set now extracts its three SPEFs in OpenROAD, one run a corner, exactly as sign-off does
(``flow/extract_parasitics.tcl``), and the router reads them to write the models. The views still build before and
without a sign-off run. The router cannot give sign-off's figures even from the same inputs, so OpenROAD stands in for
this step. The context's insertion measurement times the shipped SPEFs instead of extracting its own.

``make spef-check`` times each hand-off SPEF in OpenROAD on the set's final DEF in functional mode and compares the
mean ``pclk`` and ``rclk`` arrivals at each corner with the figures in sign-off's report of the set, with a limit of
5 ps. It also fails where the report is of another configuration or names another version of the DEF by its checksum,
where a corner's table is missing, unreadable or malformed, where a clock is missing from a table and where a figure
is missing from the report. ``make signoff`` runs it after the sign-off runs, together with ``make spef-check-cases``.

All 12 SPEFs of the four release sets equal sign-off's byte for byte apart from the ``*DATE`` line. So do the six of
0x03 at 88.8 MHz and 0x04 at 100 MHz against the trial sign-off runs ``trial_fix`` and ``trial_eco_fix_100``. On the
four release sets the check passed 24 of 24 mean arrivals, the largest difference being 0.05 ps, which is the tables'
rounding. The figures of every set and corner equal those of run t29-c's table, which are sign-off's.

.. list-table::
   :header-rows: 1

   * - set, slow corner
     - clock
     - sign-off
     - router's SPEF
     - hand-off SPEF now
   * - base
     - ``pclk``
     - 4.1726 ns
     - -71.9 ps
     - +0.0 ps
   * - base
     - ``rclk``
     - 1.4701 ns
     - -38.4 ps
     - +0.0 ps
   * - base_100
     - ``pclk``
     - 3.5094 ns
     - -78.3 ps
     - +0.0 ps
   * - base_100
     - ``rclk``
     - 1.6434 ns
     - -16.9 ps
     - +0.0 ps

The bad cases failed as they must at both grades. At 88.8 MHz they gave these lines, and at 100 MHz the router's SPEF
gave 3.4311 ns against 3.5094 ns, -78.3 ps.

.. code-block:: text

   FAIL  set base corner slow (ss_100C_1v60) mode func pclk: hand-off SPEF 4.1007 ns, sign-off 4.1726 ns, difference -71.9 ps
   FAIL  set base corner slow (ss_100C_1v60) mode func rclk: hand-off SPEF 1.4317 ns, sign-off 1.4701 ns, difference -38.4 ps
   compare_insertion: build/cases/spef/no_rclk.json: no figure clock_arrival_rclk_func_ss_100C_1v60_ns

The check times functional mode alone. The SPEF does not depend on the mode, and sign-off's scan shift figures equal
the functional ones on all four sets. It times the final DEF, not the hand-off netlist, whose pairing with the SPEF the
context's flat runs exercise. Its 5 ps would not catch a wrong via table alone (3.2 ps), and that table is written out
in ``flow/extract_parasitics.tcl`` rather than read from sign-off. The router's extraction is not repeatable, since the
bad case's SPEF differs from release 1.7's in 44,420 coupling lines with the same ``pclk`` figure.

The 100 MHz models' hold optimism
---------------------------------

On the new SPEFs the context comparison failed at 100 MHz at the slow corner, on base_100 and eco_100, against 8.7 and
8.3 ps on the router's SPEF before. base_100 gave 10.5 ps for ``layer_argb[1]`` (flat 0.8762, model 0.8867 ns) and
13.2 ps for ``scan_in[6]`` in scan shift (flat 2.7723, model 2.7855 ns), and eco_100 gave these lines.

.. code-block:: text

   FAIL  layer_argb[1] hold: model optimistic by 0.0105 ns (flat 0.8759, model 0.8864)
   FAIL  scan_in[6] hold: model optimistic by 0.0132 ns (flat 2.7760, model 2.7892)

The port net of ``layer_argb[1]`` holds 600.7 ohm and 80.8 fF on the new SPEF. The full paths of each port at the slow
corner at 100 MHz, clocks included, split the optimism as below.

.. list-table::
   :header-rows: 1

   * - part
     - flat
     - model
     - optimism
   * - ``layer_argb[1]`` functional hold: the context's ``buf_2`` driving the port net (0.0841 pF)
     - 0.2745 ns into the wire network, slew 0.3643 ns
     - 0.2831 ns into 0.0841 pF at the pin
     - +8.6 ps
   * - the block's own check, with the port wire's 19.8 ps
     - 2.6860 ns
     - 2.6843 ns
     - +1.7 ps
   * - clock pin arrival
     - 0.1717 ns
     - 0.1715 ns
     - +0.2 ps
   * - ``scan_in[6]`` scan shift hold: the driver into the port net (0.0622 pF)
     - 0.3223 ns
     - 0.3286 ns
     - +6.3 ps
   * - the block's own check
     - 0.8384 ns
     - 0.8311 ns
     - +7.3 ps
   * - clock pin arrival
     - 0.1710 ns
     - 0.1715 ns
     - -0.5 ps

The model shows a port net as a capacitance at its pin, so the chip's driver sees no wire resistance and is timed
slower. That makes hold optimistic and setup pessimistic by about the same amount (``layer_argb[1]`` setup is 12.1 ps
pessimistic). The model's check tables also have no slew point between 0.2236 and 0.6300 ns, where the chip's drivers
put these ports (0.36 to 0.48 ns). Interpolated in a straight line at 0.4835 ns they give about 0.829 ns where the flat
timing gives 0.838 ns, and the router offers no way to choose the slew points. The port net's RC does not predict
the optimism (``scan_in[6]`` has an RC of 16 ps, and ``layer_argb[22]`` at 88.8 MHz 73 ps with 6.5 ps of optimism), so
the guard band covers every input.

``flow/views.tcl`` now writes every hold constraint of every model 10 ps larger, by editing the model file once it is
written. It stops when the hold tables are not in the form that it expects, and it was seen to stop once on a model of
another format.

.. list-table::
   :header-rows: 1

   * - set
     - corner
     - mode
     - worst optimism, before and after
     - worst pessimism, before and after
   * - base_100
     - slow
     - functional
     - 10.5 to 2.5 ps (``fail_vec[3]`` earliest)
     - 12.1 to 12.4 ps (``tap_rgb[1]`` hold)
   * - base_100
     - slow
     - scan shift
     - 13.2 to 3.2 ps (``scan_in[6]`` hold)
     - 10.6 to 12.4 ps (``scan_in[0]`` hold)
   * - base_100
     - typical
     - functional
     - 7.5 to 0.9 ps (``tap_rgb[3]`` setup)
     - 8.5 to 11.0 ps (``tap_rgb[1]`` hold)
   * - base_100
     - typical
     - scan shift
     - 6.4 to 0.9 ps (``scan_in[0]`` setup)
     - 7.3 to 11.0 ps (``scan_in[0]`` hold)
   * - base_100
     - fast
     - functional
     - 2.0 to 0.8 ps (``layer_argb[11]`` setup)
     - 5.6 to 10.8 ps (``tap_rgb[3]`` hold)
   * - base_100
     - fast
     - scan shift
     - 2.7 to 0.7 ps (``scan_in[0]`` setup)
     - 5.3 to 10.8 ps (``scan_in[0]`` hold)
   * - base
     - slow
     - functional
     - 6.5 to 4.0 ps (``tap_rgb[2]`` setup)
     - 7.2 to 14.5 ps (``tap_rgb[1]`` hold)
   * - base
     - slow
     - scan shift
     - 5.1 to 4.2 ps (``scan_in[0]`` setup)
     - 8.9 to 14.6 ps (``scan_in[0]`` hold)
   * - base
     - typical
     - functional
     - 5.4 to 2.2 ps (``tap_rgb[1]`` setup)
     - 3.3 to 12.5 ps (``layer_argb[55]`` hold)
   * - base
     - typical
     - scan shift
     - 2.3 to 2.3 ps (``scan_in[0]`` setup)
     - 4.0 to 12.5 ps (``scan_in[0]`` hold)
   * - base
     - fast
     - functional
     - 4.9 to 0.9 ps (``layer_argb[22]`` setup)
     - 2.3 to 11.0 ps (``tap_rgb[9]`` hold)
   * - base
     - fast
     - scan shift
     - 0.9 to 0.9 ps (``scan_in[0]`` setup)
     - 3.0 to 10.9 ps (``scan_in[0]`` hold)

The ports are those of the figures after the guard band. Both sets passed at every corner in both modes, and no port is
more than 50 ps more pessimistic in the model. The hold of ``layer_argb[1]`` is now 0.5 ps optimistic. The smallest
slack with the models fell from 0.1285 to 0.1185 ns on base_100 (``reg_wdata[22]`` hold, fast corner) and from 0.1264 to
0.1164 ns on base (``reg_addr[4]`` hold, fast corner). The guard band adds 10 ps of hold pessimism to every input at
every corner, the register port included.

Not run
-------

The views of eco and eco_100 were not written again with the guard band, and their contexts ran only before it, where
eco_100 failed as above and eco passed with at most 6.5 ps of optimism (``layer_argb[22]`` hold, slow corner). The
SPEFs of 0x03 at 100 MHz and 0x04 at 88.8 MHz were not compared with sign-off's. The SPEF check of 0x03 at 88.8 MHz and
0x04 at 100 MHz timed their tables but gave no verdict, since the build holds only trial sign-off runs of those
configurations, and no fix set was timed in the context. The guard band's stop on a model of another format is not
kept as a bad case. These are left to the release rebuild, run t30-r.
