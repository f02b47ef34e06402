Hawkmoth-TTV design review
==========================

The plan of Hawkmoth-TTV and each later plan that changed the architecture were tested by working concrete cases
through them: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each row is a fault shown with a failing case. Rows R1 to R13 were found on
the first plan, S1 to S5 on the plan after those fixes, S6 on the signed-off base revision and P1 to P7 on the gated
memory clocks of release 1.1. Rows G1 to G5 were found on the plan for the 100 MHz grade and H1 to H4 on that plan with
release 1.1 as its base. Rows M1 to M5 were found on the metal-only ECO of release 1.3, N1 to N5 on the revision strap
of release 1.4 and T1 to T5 on the spares after detailed routing of release 1.5. Rows U1 to U3 were found on the plan of
release 1.7, the watchdog release in revisions 0x03 and 0x04, and U4 on its design after the release rebuild. Rows V1
to V3 were found on the plan of release 1.8, which makes that release on a second set of base masks, and W1 to W3 on
the RTL of release 1.8. No target was
relaxed. Sign-off runs every bench run of the testbench on the RTL and on each layout's netlist. A section named
alone is one of the Hawkmoth-TTV specification, and an interface section one of the Hawkmoth-TTV interface.

Base revision
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - R1
     - high
     - Every wire from the logic block to the later memory columns crosses the first column, about 620 wires on about
       350 free tracks (section Floorplan).
     - Lanes keep their own origins and share one registered lane bus, so about 185 wires leave the logic block
       (section Lane bus).
     - Run t20-x routes with no gcell edge over its tracks, and runs t20-k, t20-t and t20-v record the overflow
       before these settings.
   * - R2
     - high
     - A read from the east column drives 120 fF to a register 570 um away, against the memory's 27.6 fF (section
       Template lanes).
     - A step after global placement moves each template read register into the lane strip within 100 um of its
       ``dout1`` pin (section Floorplan).
     - ``make read-registers`` finds all 320 within 100 um, the farthest at 31.9 um (runs t20-x and t27-r).
   * - R3
     - high
     - With the colour difference at edge 3 and the class at edge 13, the ECO needs about 400 cells of delay
       flip-flops (section ECO).
     - The class decode meets the registered largest difference and passes on one-bit results, so the ECO adds a
       compare and no flip-flop (section Checker).
     - ``make eco-trial`` counts 288 cells and no flip-flop, and the ECO of release 1.5 uses 265 and 268 spares (run
       t27-b).
   * - R4
     - high
     - The nine or ten memories of 18 or 20 telltales do not fit two rows of four (section Floorplan).
     - The floorplan takes the memory count from the netlist and places two rows of half as many columns (section
       Floorplan).
     - ``make check-floorplan`` in CI checks the memory places and refuses misplaced memories (run t20-y).
   * - R5
     - medium
     - A core 1,450 um tall leaves 1.5 um beside 1,446 um of memories, and the free area for 46% is undefined
       (section Outline).
     - Halos are the cell-free parts of the channels, bands and gaps, and the outline is derived from the scan-inserted
       cell area (section Outline).
     - ``make check-floorplan`` measures 46.02% at the RTL freeze (run t20-y) and 46.17% in run t27-r.
   * - R6
     - medium
     - Turned by 90 degrees, a memory's met4 ring runs parallel to met5, so no met5 strap connects to it (section Power
       grid).
     - A script lays met5 straps along each ring stripe and joins them to the core's met4 straps (section Power grid).
     - ``make check-floorplan`` finds a via to met5 on every ring stripe (run t20-x), and the IR drop check passes (run
       t27-a).
   * - R7
     - high
     - With line start stuck low or a frame of 600 lines, a rectangle below the scanned part is never entered and
       passes (interface section Frames).
     - A rectangle not scanned to its end or a frame of wrong geometry fails the telltale (interface section Counters
       and verdicts).
     - Bench run ``geometry``, with missing line starts, extra lines and extra pixels (run t27-r).
   * - R8
     - medium
     - The enable sits in a settings word that is refused while the telltale is enabled, so the telltale can never be
       disabled (interface section Register map).
     - ``ENABLE`` is a register of its own, always writable and taken at a frame start (interface section Enabling
       telltales and committing settings).
     - Bench run ``reconfig`` disables, rewrites and enables a telltale (run t27-r).
   * - R9
     - medium
     - Shadowed writes of the z-order and a window straddle a frame start, so one frame mixes old and new settings
       (interface section Register map).
     - A commit bit loads every shadowed setting together at the next frame start (interface section Enabling
       telltales and committing settings).
     - Bench run ``reconfig``, with the commit written 10, 4, 2 and 1 edges before a frame start (run t27-r).
   * - R10
     - medium
     - An icon in the right RGB with alpha 0 is invisible, yet passes the colour, prediction and occlusion checks
       (interface section Blend prediction).
     - The colour check compares A, R, G and B with an ARGB template colour, with the alpha taken after window forcing
       (interface section Telltale checks).
     - Bench run ``visibility``, in which invisible and misplaced icons fail and visible icons pass (run t27-r).
   * - R11
     - high
     - The tap pixel is at the pins at about edge 11.65, so a strobe register at edge 16, which the plan allowed, is
       late (section Pixel pipeline).
     - Edge 15 is the last strobe edge, so a later stage must come out of edges 13 to 15 (section Pixel pipeline).
     - Bench run ``workload`` measures a strobe latency of 4 cycles, and sign-off meets the strobe's output budget
       (runs t20-x and t27-r).
   * - R12
     - low
     - A lane's clock gate that also stops its position counters makes a newly enabled telltale check stale positions
       (section Template lanes).
     - The position counters, the frame-start path and the enable copy never sit behind a telltale's clock gate
       (section Clocks, resets and modes).
     - Bench runs ``visibility`` and ``normal``, with telltales enabled in the open frame and at row 0 (run t27-r).
   * - R13
     - low
     - The cell limit of 72,000 allows twice the planned size, and no limit holds the prediction to 12 clocks (section
       Units).
     - No change, since the first synthesis count fixes the size and a late prediction fails every checked pixel
       (sections Units and Pixel pipeline).
     - The synthesis counts of section Units, and bench runs ``tap_early`` and ``tap_late`` (run t27-r).
   * - S1
     - high
     - If frame starts stop, no frame is closed and the outputs go on reporting a good display (section Frame
       watchdog).
     - A frame watchdog closes the frame as failed for every active telltale and raises ``fault_strobe`` (interface
       section Frames).
     - Bench run ``geometry``, with watchdog closures during lines and with the source stopped (run t27-r). Run
       ``release`` of each revision's bench copy (``make revision-bench``) puts a rectangle's last pixel on edge n+L,
       which is not counted, and on n+L-1, which is.
   * - S2
     - medium
     - A reset of one domain changes the crossing's address or data while the other domain captures them (section
       Register crossing).
     - The holding registers have no reset and load only when the other domain cannot sample them (section Register
       crossing).
     - Bench runs ``reset_pclk`` and ``reset_rclk``, each reset alone at its minimum length and both together (run
       t27-r). ``make random-start`` in CI runs bench run ``normal`` from a random state.
   * - S3
     - medium
     - The register port did not say whether ``reg_req`` must fall between accesses, so a held request could repeat an
       access (interface section Register port).
     - ``reg_req`` must be low for one ``rclk`` cycle after each ``reg_ack`` before another access is taken (section
       Register crossing).
     - Bench run ``registers``, with ``reg_req`` held high for 12 cycles after ``reg_ack`` (run t27-r).
   * - S4
     - high
     - A rectangle at (0, 0) enabled just before a frame start has its first word fetched while still writable
       (section Writes to an enabled telltale).
     - Writes are refused once ``ENABLE`` or ``ACTIVE`` is set, and masks are fetched just in time after the frame
       start (section Template lanes).
     - Bench runs ``registers``, ``reconfig`` and ``visibility`` (run t27-r). No run writes the enable within a few
       cycles of a frame start.
   * - S5
     - medium
     - Writes made while a commit is pending split the next update across two frames (interface section Enabling
       telltales and committing settings).
     - Writes to shadowed registers are refused with ``reg_err`` while a commit is pending (interface section Register
       port).
     - Bench run ``registers`` sees every shadowed register refused while a commit is pending (run t27-r).
   * - S6
     - high
     - A glitch on ``layer_fs`` and a write clearing an enable between two frame starts let a frame with a geometry
       fault close with that telltale inactive and pass (run record t21-a).
     - A frame start copies ``ENABLE`` only when no other frame start was sampled in the 12 edges before it (interface
       section Enabling telltales and committing settings).
     - Bench run ``frames``, with frames of 1 to 13 pixels, fails on the RTL before the change (run t27-r). A commit
       taken by a frame shorter than the pipeline is not tested.

Gated memory clocks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - P1
     - high
     - A port gated to its accesses alone stays selected after the last one, with its word line on (section Memory pin
       timing).
     - Each gate is also enabled by the access of the cycle before and by reset, so every access gets a closing edge
       (section Memory pin timing).
     - ``make memory-clock-check`` fails on a read gate without its closing term, and passed in run t27-r.
   * - P2
     - medium
     - A reset in the cycle after an access clears the record of that access, so the port gets no closing edge (run
       record t23-c).
     - The gates are also enabled while the ``pclk`` domain is in reset, when every select is high (section Memory pin
       timing).
     - Bench run ``reset_pclk`` of ``make memory-clock-check`` (run t27-r).
   * - P3
     - medium
     - When both telltales of a lane fetch together, a read register on the port's gated clock would load at the access
       edges (section Memory pin timing).
     - The template read register has its own gate, enabled by the read of the cycle before (section Memory pin
       timing).
     - Bench run ``frames`` fetches for both telltales of every lane together, with 1,742 closing edges (run t23-r).
   * - P4
     - medium
     - The ECO of release 1.0 took 274 of its 300 cells (run t22-e), so a base laid out again could take it over the
       limit.
     - The ECO stage runs on every candidate base, and a base whose ECO adds more than about 285 cells is rejected (run
       record t23-c).
     - The kept base gave 261 cells by the stage's count (run record t23-c) and 260 by sign-off's (run t23-e).
   * - P5
     - medium
     - The re-laid base failed its global route with 241 edges short of tracks at the mouths of the north row's
       middle channels, and then with 181 at the mouth of the strip of lanes 5 to 7 (run record t23-c).
     - Routability-driven placement starts at a density overflow of 0.6 instead of 0.15, and the read clock gates stand
       level with their ``clk1`` pins (run record t23-c).
     - The kept base of run record t23-c leaves no gcell edge over its tracks and no router violation.
   * - P6
     - low
     - A shallower ``pclk`` tree cost 182 gcell edges and 0.17 ns of setup (run t21-c), and gating the lanes'
       position counters reopens row R12.
     - Neither is taken, since the gated memory clocks alone meet the goal of 85 mW (section Speed grades).
     - Runs t23-a and t23-e give 75.8 and 75.9 mW, and run t27-a 76.57 and 76.65 mW.
   * - P7
     - low
     - Sign-off adds 3 mW for each memory to the memories' group alone, so the power report's splits may be summed
       differently (run t23-a).
     - Run records give the power by kind, by group and by unit, each summing to the sign-off figure (run t23-a).
     - ``make power-units`` fails where the units do not sum to the instance table (run t27-a).

100 MHz speed grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - G1
     - high
     - The ECO's edge compare misses 10 ns by about 0.38 ns, and its faster form uses up the cell limit (section
       ECO).
     - The ECO path is closed by the drive and place of the new cells, with the ECO tried on the first routed base (run
       record t24-c).
     - The ECO runs t24-c and t24-e. The 100 MHz ECO of release 1.5 meets setup by 1.162 ns (run t27-b).
   * - G2
     - high
     - A chip tree balanced to release 1.1's 3.75 ns (run t23-a) makes tap data late at a 100 MHz block with another
       tree, while the block's sign-off passes.
     - Each grade's insertion delay is given, and the chip's tree is balanced to the grade it takes (Hawkmoth-TTV
       integration notes, section Port timing).
     - The clock figures of each configuration's sign-off, with release 1.5's mean arrivals in run t27-a.
   * - G3
     - medium
     - The worst path's launch and capture differ by 0.47 ns, which is the 5% derate and not skew, so lowering the skew
       does not help (run record t24-s).
     - The gap is treated as derate, and the flow's repair closed the data paths with no clock lever (run record
       t24-a).
     - Run record t24-s reads the paths with and without the derate, and run record t24-a those of the closed base.
   * - G4
     - medium
     - Budgets computed from the period fall under the 88.8 MHz limits, 5.067 ns against 5.1 ns for ``fail_vec``
       (section Speed grades).
     - Each grade's figures are written as the limits state them and never computed from the period (section Speed
       grades).
     - ``make release-sdc`` fails on an output delay of 5.067 ns, and found the 88.8 MHz constraints equal to release
       1.1's (run t27-r).
   * - G5
     - medium
     - A frozen start rebuilt from the same checkout moves with it, so a change to the pin scripts would pass unseen
       (run t24-r).
     - The drop-in is compared with a committed abstract, not with a rebuild. It is release 1.6's, which ``make
       check-dropin`` shows to be release 1.1's with the straps' ends opened (Hawkmoth-TTV integration notes, section
       Abstract).
     - The rebuilt check of sign-off found each layout's drop-in abstract equal to release 1.1's (run t24-r) and to
       release 1.6's (run t28-r).
   * - H1
     - high
     - In scan shift ``prst_n`` drives every reset from the pin, and the worst shift path's 1.231 ns at 11.26 ns (run
       t23-a) is -0.029 ns at 10 ns.
     - The starting point times both modes and every path group (run record t24-s).
     - Sign-off of both 100 MHz configurations in mode ``shift``, at +1.077 and +1.078 ns in run t27-a.
   * - H2
     - medium
     - The fixed rows hold 445,827 um² of scan-inserted cells against release 1.1's 444,800 um², so 40 more flip-flops
       add a row (section Outline).
     - Any RTL change must keep the scan-inserted area within that range, checked on its synthesis first (section
       Outline).
     - ``make check-floorplan`` and the die-area goal of sign-off, at 46.17% in run t27-r after the strap of row N5.
   * - H3
     - medium
     - At 10.0 ns every ``rclk`` edge falls 2.3 ns after a ``pclk`` rise, so the register and reset runs test one
       alignment of two asynchronous clocks (run t24-r).
     - The register and reset bench runs are repeated at a ``pclk`` period of 10.07 ns, so the phase moves 0.14 ns a
       cycle (run t24-r).
     - ``make phase-check`` in ``make signoff`` fails on a ready flag that misses the ``pclk`` reset, and passed in run
       t27-r. The planted fault also fails at 10.0 ns, and the runs have no delays, so they do not time the crossings
       (run t24-r).
   * - H4
     - medium
     - The ECO's loads took 15 ps from release 1.1's worst path (run t23-e), so a base that closes it by less leaves the
       ECO revision failing.
     - The base keeps the ECO's cost to spare, and 100 MHz repair keeps 0.4 ns of setup slack in hand (section Speed
       grades).
     - The ECO runs t24-c and t24-e. In release 1.5 ``access_rdata[8]`` to ``[15]`` meet setup by 1.389 ns at
       100 MHz (run t27-b).

Metal-only ECO
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - M1
     - high
     - A metal-only ECO cannot resize, yet the 100 MHz patch needs a ``maj3_4`` on 137 fF (run t24-e), and a mix from
       the patch's area synthesis holds only ``maj3_1``.
     - Clusters held 1.5 times each master's count before and after a trial's repair (run t25-m). Replaced in release
       1.5 by binding the trial's sized cells on their own sites, rows T1 and T3.
     - No attempt of run t25-b met setup, at best -1.334 ns at 88.8 MHz and -1.587 ns at 100 MHz. Run t27-b covers rows
       T1 and T3.
   * - M2
     - medium
     - Synthesis folded the revision byte into the read multiplexer, so the ECO rebuilds ``access_rdata[8]`` and
       ``[9]``, losing 0.247 and 0.713 ns (run t24-e).
     - The cones of both bits counted in the spare mix (run t25-b). Replaced in release 1.4 by the revision strap, rows
       N1 and N3.
     - ``access_rdata[8]`` was the worst endpoint of run t25-b at 88.8 MHz from attempt 3 on. With the strap, bits 8
       to 15 meet setup by 0.659 and 1.389 ns (run t27-b).
   * - M3
     - medium
     - The ECO's loads cost 2 to 23 ps on read bits that it does not drive (run t24-a), so a base repaired with no
       margin leaves a metal-only ECO failing.
     - Each endpoint but the ECO's own changed registers must keep its loss plus 50 ps, and with the bank the 88.8 MHz
       repair keeps 0.1 ns of setup slack in hand (section Speed grades, and ECO revision, section Outputs and
       checks).
     - ``make endpoint-compare`` in ``make signoff``, with its cases in CI, passed in both modes at both grades (run
       t27-r).
   * - M4
     - medium
     - The equivalence runs refuse a spare flip-flop, whose output reaches only a scan input, as an unexplained
       register (run t25-b).
     - Spares carry the prefix ``spare_``, a check holds their ties and outputs, and equivalence reads a copy without
       the unused spares (ECO revision, section Outputs and checks).
     - The spare checks of CI and ``make signoff`` found 682 and 688 spares, 265 and 268 used and listed (run t27-r).
   * - M5
     - medium
     - A grade whose metal-only ECO misses would still build a failing ECO, so the release's clean ``make signoff``
       could not pass (run t25-b).
     - The bank is a setting of each grade, and a grade that misses keeps the ECO that adds cells on a base without
       spares (section Spare bank and metal-only ECO).
     - Releases 1.3 and 1.4 set both to 0 (runs t25-b and t26-b), and release 1.5 both to 1, with four SIGNOFF PASS
       lines (run t27-r).

Revision strap and second metal-only ECO
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - N1
     - high
     - The ECO's register comparison reads tie outputs as constants, so a moved strap still marks ``access_rdata[8]``
       and ``[9]`` as changed (section Revision strap).
     - Both ECO stages list each differing strap bit as a move and compare registers with those bits moved (section
       Revision strap).
     - In runs t27-b and t27-r the 20 mismatch registers alone changed, and ``make check-strap-final`` read 0x01 and
       0x02.
   * - N2
     - high
     - With a stronger drive for each master, release 1.3's 100 MHz mix of 662 cluster spares (run t26-m) would exceed
       the floorplan check's bound of 47%.
     - Clusters held each master and half as many of the next stronger drive (run t26-m). Replaced in release 1.5 by
       the trial's table with one alternate beside each cell, row T5.
     - ``make spare-mix-cases`` refuses a bank above the bound. The banks fill 46.84% and 46.85% in run t26-m, and
       46.91% and 46.98% in run t27-r.
   * - N3
     - medium
     - The tie fan-out repair removes every strap cell, each having an unused output, and synthesis can fold the
       constants (section Revision strap).
     - Synthesis keeps the strap's cells, and a step before the repair holds them with dont_touch and fails unless it
       finds all eight (section Revision strap).
     - ``make check-strap`` with its cases in CI and ``make check-strap-final`` found all eight cells in runs t26-f and
       t27-r.
   * - N4
     - medium
     - Clusters placed from the stage's sizing at global placement, which sees ideal clocks and more slack (run t25-m),
       would not match the routed base.
     - A trial on a routed trial base placed the clusters, and each cell was bound inside its cluster (run t26-m).
       Replaced in release 1.5 by spares on the trial's own sites after detailed routing, row T1.
     - In run t26-b 111 cells at 100 MHz were bound outside their clusters and neither grade passed. Run t27-b covers
       row T1.
   * - N5
     - medium
     - The strap changes the frozen base RTL, so every generated name changes, among them the frozen exceptions and
       release 1.3's cluster anchors (section Units).
     - The RTL change is taken for its reason in run record t25-b, with the frozen exceptions written anew. The cluster
       anchors were replaced in release 1.5 by the table's digest of the saved base, row T2.
     - ``make check-floorplan`` (row H2), ``make eco-frozen`` and the locked testbench on all four layouts passed in
       run t27-r.

Spares after detailed routing
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - T1
     - high
     - The trial holds buffers named by its own repair, which a patch cut anew lacks, and release 1.4's attempt 1 lost
       29 cells this way (run t26-b).
     - Spares go in after detailed routing on the trial's legal sites, and the stage binds each trial cell there
       without sizing (section Spare step).
     - In run t27-b all 265 and 268 cells were bound on their sites, at +0.619 and +1.165 ns against the trial's
       +0.777 and +1.236 ns.
   * - T2
     - medium
     - The placement's stamp held the table, so a new table laid the grade out again and deleted the trial base
       (section Trial and table).
     - No step up to detailed routing reads the table, whose digest of the saved routed base the spare step checks
       (section Trial and table).
     - ``make spare-mix-cases`` refuses a base with one cell moved, and from a clean checkout the trial wrote the
       committed tables (run t27-r).
   * - T3
     - medium
     - The trial sized cells at illegal places, so the 88.8 MHz trial's +1.408 ns became +0.687 ns after binding (runs
       t26-m and t26-b).
     - The trial legalizes and sizes again with slew judged at 80% of the limit, and an attempt needs the stage's
       0.2 ns margin (ECO revision, section Metal-only revision).
     - In run t27-b the changed registers meet setup by 0.358 and 1.162 ns on the extracted layout, and both grades
       give GO.
   * - T4
     - medium
     - Cutting the patch anew in the step common to both ECO stages would change the ECO that adds cells, so release
       1.4's could not be rebuilt (run t26-a).
     - The setting-0 flow and its cut stay as in release 1.4, and its layouts are compared with release 1.4's (section
       Spare bank and metal-only ECO).
     - In run t27-b the setting-0 DEFs and netlists equal release 1.4's at both grades, compared beside the first
       attempt and not before it.
   * - T5
     - low
     - With gates added after routing, the floorplan check of the placed DEF sees about 46.36% whatever the bank holds
       (section Spare step).
     - Utilization with spares is judged on the spare step's DEF and the final layout, and the table writer fails above
       47% (section Trial and table).
     - In run t27-b the table writer and the floorplan check find 46.91% at 88.8 MHz and 46.98% at 100 MHz.

Watchdog release
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - U1
     - high
     - The lanes take a frame's enables at edge 3 of its frame-start pixel and the verdicts at edge 14. A frame-start
       pixel already in the lanes when the watchdog closes the frame before it would lose its enables if the closure
       cleared the lanes' copies, and that frame would pass whatever its icons show (section Watchdog release).
     - The closure clears the lanes' copies only when none of the verdict's frame-start markers 0 to 10 is set, that
       is, when no frame-start pixel was sampled on edges n+L+1 to n+L+11. A later pixel reaches the lanes after the
       closure and loads them itself (section Watchdog release). Release 1.7 cleared the verdicts' set always, and
       release 1.8 clears it with the lanes' copies (row U4).
     - Bench run ``release`` on revisions 0x03 and 0x04: frame starts on n+L+1, +10, +11, +12 and +13 after limits of
       1, 12, 13, 14 and 5048, each followed by a frame with a wrong icon that must fail, and ``make fix-mutants``,
       whose hand mutants of the clear are all caught by it.
   * - U2
     - medium
     - The fix changes 20 verdict bits and 20 lane bits, which needs at least 40 spares, so 0x04 counted against the
       spare base would connect 305 or more, over the 300 of the ECO's limit.
     - Each metal-only change is counted on its own start: 0x03 on 0x01 and 0x04 on 0x02, whose edge rule keeps its
       265 and 268 spares. The fix's stage holds itself to 300 spares (ECO revision, section Watchdog release).
     - The stage's count on each start and the frozen table of each fix configuration, which starts from that
       layout. The ECO notes give 0x04's total against the spare base.
   * - U3
     - medium
     - Both functional patches would change the strap's one line, so the second fails on the 0x04 copy, and a model
       that applies the edge rule only at 0x02 predicts the base's behaviour for 0x04.
     - The build sets each revision's strap value after its patches, and the patched model keys the edge rule on 0x02
       and 0x04 and the fix on 0x03 and 0x04 (section Revision strap).
     - ``make revision-bench``, in which every run of each revision's bench copy holds ``ID`` to exactly its value,
       and the strap checks of the four layouts of each grade.
   * - U4
     - medium
     - Found by reading release 1.7's design after its rebuild. With a watchdog limit of 11 or less, a frame start
       within 12 edges of the closed frame's takes the closed frame's enables, the lanes keep them at the closure
       while ``ACTIVE`` reads 0, and an ``ENABLE`` write and a template write 26 edges apart are both accepted, so
       the write can meet a fetch of its word (section Watchdog release).
     - None in release 1.7, whose revisions 0x03 and 0x04 are not delivered. Release 1.8 clears the verdicts' set
       only when the lanes' copies are cleared, so ``ACTIVE`` keeps the closed frame's set while a frame start with
       fresh enables stands in frame-start markers 0 to 10 (section Watchdog release).
     - Bench run ``release`` clears ``ENABLE`` of a telltale on every edge from n-2 to n+11 round a frame start and
       sends a template write right behind, at limits of 40, 1 and 11. On release 1.7's patch it fails, with 12 writes
       flagged by the write-lock monitor of the project's runs at 88.8 MHz and 9 at 100 MHz, and on release 1.8's it
       passes at both grades. Mutant ``verdict_set_always_cleared``, which clears the set at every closure again, is
       caught by it (``make fix-mutants``, 7 of 7).

Lesser points were taken into the plan. A listing of the free spares within reach of each changed bit came before any
layout (run t29-l). It found that no single spare drives the lanes' clear at the slew aim, ``buf_16`` included, so
the clear is a tree, and that lanes 5 to 9 of the edge rule's layout at 88.8 MHz and lanes 4 to 9 at 100 MHz have no
one-cell clear of their own in reach.

Watchdog release on a second set of base masks
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - V1
     - high
     - The edge rule's listing names the nets that its trial made on the routed base of 0x01 (the patch's ``eco_``
       nets from ``_000_`` up, and repair nets from the database's next free index, such as ``load_slew13444`` at
       100 MHz). The stage that adds cells names the fix's cells and nets on the same database from the same counters,
       as release 1.7's fix trial named its buffers ``load_slew13444`` to ``13448`` (run t29-b). The metal-only stage
       finds each listed net by name and makes one only where none exists, so on 0x03 an edge spare's output would
       join a fix net, or an edge gate would read a fix signal, and 0x04 would fail equivalence in every attempt.
     - Every cell and net that the stage adding cells makes takes the prefix ``wdr_``. The metal-only stage makes each
       net that its trial made again as ``edge_`` and the trial's name, fails where a listed base net has a driver
       other than the one it had in the trial's base, and stops on a touched net with two drivers (ECO revision,
       section Watchdog release).
     - ``make trial-net-case`` at both grades, on a copy of 0x01's final layout with an extra net named like the
       trial's first made net (``eco__026_`` at 88.8 MHz, ``net10554`` at 100 MHz). With the table of the trial's nets
       the stage made the trial's net as ``edge_eco__026_`` or ``edge_net10554`` and left the extra net with its one
       pin, without the table it stopped at two drivers, and with one base net's driver changed in the table it stopped
       before binding. On both 0x04 layouts ``make eco-fix-drivers`` found no net with two drivers and no net of 0x03
       on a spare, and ``make eco-fix-equivalence`` proved them equivalent. ``make check-drivers-case`` fails on its
       bad DEF. All in run t30-a.
   * - V2
     - medium
     - The endpoint comparison holds every unchanged endpoint to its loss plus 50 ps, but the ECO's own changed
       registers only to 0. A lane's ``frame_active`` at +30 ps on 0x03 passes there, then fails as an unchanged
       endpoint when 0x04 is compared with 0x03, so 0x04 falls back for a margin that 0x03 never had to keep.
     - The changed registers of 0x03 keep 75 ps of setup slack in its go or no-go and its endpoint comparison, which
       covers 50 ps and the largest loss that the edge rule's loads caused on 0x01, 23 ps (row M3). Row M3 is stated
       as the comparison applies it.
     - In run t30-a the changed registers of 0x03 meet setup by 3.152 ns at 88.8 MHz and 0.731 ns at 100 MHz, and its
       comparison with 0x01 passed in both modes. Compared with 0x03 in both modes, 0x04 cost those registers at most
       7.5 and 6.2 ps and passed. ``make fix-endpoint-cases`` fails a changed register of 0x03 set to 60 ps against
       0x01, and the same register set to 30 ps as an unchanged endpoint of 0x04 (run t30-a).
   * - V3
     - medium
     - The fix revisions' checks followed release 1.7's chain. The mask comparison of 0x03 expected metal alone, its
       configuration kept the base layers, its spare check read a list that the stage adding cells never writes,
       0x04's spare check joined 0x02's list with its own, and 0x04's register comparison, strap moves, endpoint
       comparison and frozen start named 0x02. Its strap moves would have given 0x05 on 0x03.
     - 0x03 is compared with 0x01 with base layers allowed and listed, its spares are held as a base's and its frozen
       table keeps placement without base layers. 0x04 is compared with 0x03 in metal alone, with its own spare list,
       a register comparison and strap moves from 0x03 to 0x04, and 0x03's final DEF as its frozen start (ECO
       revision, section Watchdog release).
     - Run t30-a at both grades: 0x03's layer comparison lists ``diff``, ``poly``, ``licon1``, ``li1``, ``psdm`` and
       ``npc`` beside ``mcon`` to ``met4``, its spare check finds every spare and tie cell of 0x01 in place and none
       used, and ``make fix-spares-case`` fails a spare moved by one site. 0x04 differs from 0x03 in ``mcon`` to
       ``met4`` alone, its spare check lists its own 265 and 268 spares, its register comparison against 0x03 finds
       20 registers, and the strap checks read 0x03 and 0x04. The first clean rebuild (run t30-r) signed off 0x03
       against 0x01's final DEF and 0x04 against 0x03's in their frozen checks, and ran each check above again. No
       dry run of ``make signoff`` was kept, since the grade's sign-off target holds sub-makes, which a dry run of make
       still executes.

Lesser points were taken into the plan. The stage that adds cells holds every old cell with dont_touch during repair,
so it can buffer a weak base net that the fix loads, counted in the 300, but not size its driver. It buffered none in
run t30-a. Repair lifts every hold, so the stage sets the start's holds on the spares, their tie cells and nets and the
strap again before writing, and fails where a held net changed its pins. The fix revisions' benches already hold the
most runs a bench may have, and 0x04's took 41 s against the aim of 40 s, so the case of row U4 extends run
``release`` and the bench time must stay under the aim. A monitor that flags any accepted template write to a telltale
that its lane holds in ``frame_active`` catches row U4 without an exact alignment of fetch and write. The insertion
delays timed from the hand-off SPEFs must be compared with sign-off's insertion report, since the context's own
measurement uses the same extractor as those SPEFs and would agree by construction. With the cure of row U4,
``ACTIVE`` keeps the closed frame's set when a frame start with fresh enables lies in markers 0 to 10, so the
interface, the model patch and the expected values of run ``release`` change with the specification. That cure,
worked through watchdog limits 1 to 14 and frame starts on n+L+1 to n+L+13, closes row U4 and does not reopen row U1.

Faults in the RTL of release 1.8
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - W1
     - high
     - Telltale 1 at (0, 0), core only at row 1 column 3, two lines of 36 pixels back to back: ``TT_LAST_COUNT``
       reads 0x00010002 for 0x00010001, because the class selection chose a buffer by word parity and the next line's
       first word had loaded the even buffer one edge before the line's last pixel was classed. With telltales 2 and
       3 of one memory and one-pixel lines, a new request replaced a leftover fetch before it was served, and the
       pixels of telltale 3 took whatever word their buffer held.
     - Each fetch of a telltale takes the buffer that its previous fetch did not, and each pixel carries its buffer
       from edge 6 to edge 8. A leftover fetch goes ahead of new ones and is dropped if it loses again, and its
       buffer's valid flag then gives its pixels the don't-care class (section Template lanes; interface section
       Telltale checks).
     - Bench run ``frames`` ends with the lane cases, which fail on release 1.8's RTL (0x00010002, 0x0001000B,
       0x00010002, 0x00010009 and 0x00010000 for the expected counts) and pass on this RTL in every revision at both
       grades (run t31-a). Sign-off runs it on every netlist (run t31-r).
   * - W2
     - high
     - One-pixel frames on every second edge at (0, 0) with telltales 0 and 1 enabled keep the read port busy on
       every cycle, and a template read, which waited for an idle cycle, was answered 3,004 ``rclk`` cycles after its
       request when 3,000 frames ended. The register port answers nothing else meanwhile.
     - A template read that has waited four cycles goes ahead of the fetches of lines of one or two pixels, which fail
       every active telltale, and waits at most nine cycles (section Template lanes; row X1).
     - In run ``frames``, eight template reads during one-pixel frames and during frames of one-pixel lines are
       answered in 11 to 13 ``rclk`` cycles with the written word; on release 1.8's RTL none is answered within 40
       (run t31-a).
   * - W3
     - high
     - The pclk reset cleared three ``rclk`` synchronizers of the register port asynchronously, and their outputs
       fed the next state of ``cross_request``, ``reg_ack``, ``reg_err`` and ``reg_rdata``. A fall of ``prst_n`` just
       before an ``rclk`` edge could give no answer, two ``reg_ack`` pulses, or an answer with ``reg_err`` low and
       data that no register held.
     - The pclk reset reaches the ``rclk`` side only as data through a two-flop synchronizer on ``rclk``, and the
       ``rclk`` reset clears the port's synchronizers, so every ``rclk`` register sees the pclk reset on the same edge
       (section Register crossing; interface section Resets).
     - ``make reset-sweep`` simulates the port's netlist with gate delays and moves the fall across an ``rclk`` edge in
       10 ps steps with an access in flight. All 1,200 steps give exactly one answer, within 3 ``rclk`` edges of the
       fall. Release 1.8's port fails 90 of them, with answers without ``reg_err`` and double answers at falls
       between 1.17 and 0.82 ns before an edge (run t31-a).

Lesser points were taken into the design. The mends add about 10,000 um² of cells inside the outline fixed at the RTL
freeze, so the floorplan's cells fill 47.07% of its free area instead of 46%, and the spare bank is held to one point
of the free area of its own. A first form of the lane mend carried a fetch outcome and a buffer bit per pixel through
three stages and failed the 88.8 MHz global route with 181 gcell edges over their tracks at the lane strips; the valid
flag per buffer took five registers a lane out and routed. The trial of the metal-only ECO shifted a held base cell
in its repair, which the spare step refused, so the trial now locks the base through repair.

Faults in the RTL of release 1.9
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
   * - X1
     - high
     - ``GEOMETRY`` 64 x 64, telltales 0, 1, 18 and 19 at (0, 0), row 0 word 0 core, a frame of 24 one-pixel lines and
       then a full 64 x 64 frame. A template read that had waited four cycles at the full frame's first pixel went
       ahead of the fetch of telltale 2m+1 left over from that pixel, and the full frame gave ``fail_vec`` 0x40003 or
       0xC0001 for 0xC0003.
     - A waiting template read goes ahead only of fetches whose pixels lie in lines of one or two pixels, which each
       lane sees two pixels ahead (section Template lanes).
     - The lane cases of bench run ``frames``. ``make lane-port-search`` finds no drop outside the interface's list
       and a longest wait of nine cycles, and refuses release 1.9's rule (run t32-a).
   * - X2
     - medium
     - Telltales 2 and 3 at X = 5 and 37, a frame of one 38-pixel line and the next frame's first pixel:
       ``TT_LAST_COUNT`` of telltale 3 read 0x00010000 for 0x00010001, because every frame-start pixel dropped the
       leftover of the last pixel, with the port free.
     - A frame-start pixel drops the previous frame's leftover only when it fetches for both telltales of the memory
       (section Template lanes; interface section Telltale checks).
     - The lane cases of bench run ``frames`` and ``make lane-port-search`` (run t32-a).
