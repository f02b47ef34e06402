t30-a: the watchdog release on a second set of base masks, first attempt at each grade
======================================================================================

Release 1.7's metal-only fix missed at both grades (run record t29-b), so revision 0x03 is now made by the stage that
adds cells, on the final layout of 0x01, with base layers of its own. Revision 0x04 is the edge rule made in metal on
the final layout of 0x03, with the edge rule's own trial listing and spare table. ``make eco-fix-layout FIX=1`` built
both at each grade, and every check of the fix layouts was then run on them, each even where one before had failed
(ECO revision, section Watchdog release). Both grades ran side by side with four threads each. 0x03 took about a
minute and a half from its reference to its GDS and 0x04 under 40 s, by the times of their files, and the checks took
about ten minutes more.

Both revisions gave GO at both grades at the first attempt, and every check passed. Before the last run, 0x03 was
built three times more at 88.8 MHz and twice more at 100 MHz, and 0x04 once more at 88.8 MHz, on states of the scripts
before their commits (that 0x04 build had no table of the trial's nets). Each gave the figures below. The layouts in
the build folders come from the last run.

Layouts
-------

The register comparisons list 40 changed registers for 0x03 against 0x01, ``u_verdict.active[0]`` to ``[19]`` and
``frame_active[0]`` and ``[1]`` of each lane, and 20 for 0x04 against 0x03, ``u_checker.local_fail[0]`` to ``[19]``. The
strap moves are bit 1 from ``LO`` to ``HI`` for 0x03, and bits 0 and 1 from ``HI`` to ``LO`` and bit 2 from ``LO`` to
``HI`` for 0x04. The gated cut of 0x03 gates input ``B1`` of the gate before each verdict bit and ``A1`` of the gate
before each lane bit, and synthesis built it in 19 cells at 88.8 MHz and 20 at 100 MHz.

.. code-block:: text

   [INFO FLW-0209] 3 new gates break a limit before repair
   [INFO FLW-0214] 51 cells and nets renamed with prefix wdr_
   [INFO FLW-0207] ECO: 40 registers, 27 cells added, 0 removed, 0 resized, 0 moved, 74 nets rerouted
   changed registers     40 registers, worst setup slack 3.152 ns, margin 0.075 ns
   changed registers     40 registers, worst hold slack 0.294 ns
   slew, load and fanout violations 0
   antenna violations 0
   cells added and moved 27 of 300
   GO

That is 0x03 at 88.8 MHz (``eco.log`` and ``eco_go.rpt``). Its 27 cells are the 19 of the patch, five buffers that
repair put on the patch's own nets (``wdr_load_slew``) and three antenna diodes. At 100 MHz they are 20, five and two.
``eco.rpt`` lists no base net buffered at either grade. 0x04 at 88.8 MHz gave the lines below, and at 100 MHz 668 nets
(268 made), 268 spares, 1,106 nets rerouted, +1.16 and +1.394 ns.

.. code-block:: text

   [INFO FLW-0351] 665 nets listed, 265 made by the trial, 400 of its base
   [INFO FLW-0355] 665 listed nets: 265 made with the prefix edge_, 400 of the base with their drivers on the start
   [INFO FLW-0342] 265 trial cells bound to the spares on their sites, 961 pins connected, 265 nets made
   [INFO FLW-0343] slack after binding: worst 0.713 ns against the trial's 0.777 ns, 9 registers differ by more than 50 ps
   [INFO FLW-0346] repair: 0 moves kept, 0 undone, worst setup slack 0.713 ns, 2 limit violations
   [INFO FLW-0279] ECO on spares: 20 registers, 265 spares used, 0 cells added, 0 removed, 0 resized, 0 moved, 1177 nets rerouted
   local_fail            20 registers, worst setup slack 0.461 ns
   access_rdata 8 to 15   8 registers, worst setup slack 0.655 ns
   slew and load violations 0
   antenna violations 0
   spares used 265 of 300
   GO

Binding used the same 265 and 268 spares as 0x02 on 0x01, by their lists (``eco_spares.txt``). The two limit
violations of the estimate at 88.8 MHz were gone on the extracted layout.

Timing is the flow's own on the extracted layouts, setup at the slow corner and hold at the fast corner, read from the
go or no-go, the final report (``6_final.rpt``) and the endpoint comparison's tables.

.. list-table::
   :header-rows: 1

   * - figure
     - 0x03, 88.8 MHz
     - 0x03, 100 MHz
     - 0x04, 88.8 MHz
     - 0x04, 100 MHz
   * - changed registers, worst setup, functional mode
     - +3.152 ns
     - +0.731 ns
     - +0.461 ns
     - +1.160 ns
   * - changed registers, worst setup, scan shift
     - +31.030 ns
     - +29.831 ns
     - +28.339 ns
     - +30.260 ns
   * - changed registers, worst hold
     - +0.294 ns
     - +0.297 ns
     - +0.220 ns
     - +0.255 ns
   * - whole layout, worst setup and hold, flow
     - +0.233, +0.101 ns
     - +0.392, +0.058 ns
     - +0.224, +0.101 ns
     - +0.390, +0.057 ns
   * - endpoints with a setup loss against the start, functional mode
     - 10,194
     - 10,622
     - 11,997
     - 12,381
   * - largest setup loss of an unchanged endpoint against the start, functional mode
     - 216.4 ps, ``u_verdict.frame_open``
     - 227.2 ps, ``u_verdict.count[51]``
     - 1,000.2 ps, ``u_checker.prediction_checked[0]``
     - 509.9 ps, ``g_lane[9].u_lane.g_origin[1].y[2]``
   * - largest hold fall against the start
     - 14.4 ps
     - 23.8 ps
     - 199.0 ps, ``u_checker.local_fail[8]``
     - 12.2 ps

Every endpoint with a loss kept its loss plus 50 ps, in both modes. The largest losses fall on endpoints with several
nanoseconds of slack. In 0x04 the changed registers of 0x03 lost at most 7.5 ps at 88.8 MHz and 6.2 ps at 100 MHz,
and kept +3.151 and +0.724 ns.

Checks
------

Every check below passed at both grades (``fixall88.log`` and ``fixall100.log``), and every bad case failed as it must.

- Equivalence of 0x03 and 0x04 with their patched RTL, with the unused spares left out: EQUIVALENT, exit 0.
- Floorplan and chain check: 283 of 283 pins on their side, both grids in one piece, 10,152 scan flip-flops on the
  chains with the lengths of 0x01. Read registers: none over 100 um, the farthest 28.5 um at 88.8 MHz and 26.1 um at
  100 MHz.
- Frozen exceptions: no cell removed, and the empty lists of both configurations match.
- Spares of 0x03 as a base: 682 spares and 211 tie cells at 88.8 MHz, 688 and 207 at 100 MHz, every gate tied and none
  used, every spare and tie cell of 0x01 in its place. Spares of 0x04: 265 and 268 used and listed, the rest tied.
- Layers: 0x03 against 0x01 differs in ``diff``, ``poly``, ``licon1``, ``li1``, ``psdm``, ``npc`` and ``mcon`` to
  ``met4``, and 0x04 against 0x03 in ``mcon`` to ``met4`` alone.
- Strap: 0x03 and 0x04.
- Endpoint comparisons, as above. Drivers of 0x04: no net with two drivers and no net of 0x03 on a spare, among 24
  and 25 ``wdr_`` nets.
- Scan shift on both netlists: ``SCAN PASS``, and ``SCAN FAIL`` on a copy with a cut chain.
- ``make fix-spares-case``: ``FAIL  spare_start  spare_f0 is sky130_fd_sc_hd__sdfxtp_1 295320 95200 FN, in the start
  sky130_fd_sc_hd__sdfxtp_1 294860 95200 FN`` at 88.8 MHz.
- ``make fix-endpoint-cases``: ``u_verdict.active[0]`` at 60 ps failed 0x03's comparison, and at 30 ps failed 0x04's
  as an endpoint below its loss plus 50 ps.
- ``make trial-net-case``: with the table the stage made the trial's ``eco__026_`` (``net10554`` at 100 MHz) as
  ``edge_eco__026_`` and the start's net of that name kept its pin, without the table it stopped with ``FLW-0356``, two
  drivers, and with a base net's driver changed in the table it stopped with ``FLW-0354``.
- ``make check-drivers-case``: the two faults of its DEF, and no other.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup of the fix's registers, run t29-b, attempt 3
     - slew and load violations, run t29-b
     - worst setup of the fix's registers, run t30-a
     - slew and load violations, run t30-a
   * - 88.8 MHz 0x03
     - -2.387 ns
     - 71
     - +3.152 ns
     - 0
   * - 88.8 MHz 0x04
     - -6.152 ns
     - 104
     - +3.151 ns
     - 0
   * - 100 MHz 0x03
     - -6.931 ns
     - 44
     - +0.731 ns
     - 0
   * - 100 MHz 0x04
     - -4.853 ns
     - 45
     - +0.724 ns
     - 0

The fix's cells now stand on free sites where the stage places them for the shortest wires, instead of on free spares
up to 2.7 mm from those places. 0x03 adds 27 cells at each grade, where the metal-only attempts used 46 to 97
spares.

Not checked
-----------

Sign-off was not run on the fix layouts in this run, nor were the revisions' bench on their netlists, the four-state
reset simulation, the memory clock check, power, IR drop, the views and their checks. The run gave ``FIX=1`` on the
command line, and no dry run of ``make signoff`` with the fix on was made. The timing figures above are the flow's,
not sign-off's.
