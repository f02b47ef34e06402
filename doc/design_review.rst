Hawkmoth-TTV design review
==========================

The plan of Hawkmoth-TTV was tested against its targets by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a fault that was shown with a failing case, how the design answers it, and the test or run that
covers it. Rows R1 to R13 were found on the first plan, rows S1 to S5 on the plan after those fixes, row S6 on the
signed-off base revision, and rows P1 to P7 on the gated memory clocks of release 1.1. No target was
relaxed. The design described in Hawkmoth-TTV specification contains every fix, and the last column says where a fix
is not yet shown to hold.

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
     - Every wire from the logic block to the second and later memory columns crosses the first column through 80 um of
       gaps, about 620 wires against about 350 free tracks.
     - The lanes hold their own origins, and one lane bus passes from lane to lane with a register in each. The
       read-write port only writes. Only the lane bus, the position copy with the enable bits and the class bits leave
       the logic block, about 185 wires at 20 telltales. The middle channel is 210 um wide and the bands 98.6 um.
       Global placement pads each cell by two sites, and the global router keeps back little of met2 to met4, since
       the logic block and the strips route mostly upright.
     - The global route after the clock tree leaves no gcell edge over its tracks (``make global-route``, run t20-x),
       and the detailed route ends without a violation (``make route``). The routing check of the sign-off run passes.
       Runs t20-k, t20-t and t20-v record the overflow before these settings.
   * - R2
     - high
     - A template read from the east column leaves ``dout0`` into a blocked gap, about 570 um and 120 fF from the
       nearest register, against the memory's limit of 27.6 fF. The read port in a blocked channel fails the same way.
     - Every read side has a lane strip of 50 um, and the template read registers must stand within 100 um of ``dout1``.
       Template reads use the read port in cycles without a fetch.
     - After global placement a flow step moves each read register, with any buffer before it, into the strip level
       with its pin. ``make read-registers`` follows each ``dout1`` net through its buffers and finds every one of the
       320 template read registers within 100 um of its pin (farthest 31.9 um, run t20-x), and fails on the placements before
       that step (53 to 124 over 100 um). The electrical check of the sign-off run passes on the memory outputs.
       Template reads during fetches are covered by bench run ``+test=registers``.
   * - R3
     - high
     - With the colour difference at edge 3 and the class at edge 13, the ECO's edge rule needs ten delay flip-flops a
       telltale, about 400 cells at 16 telltales, over the limit of 300.
     - The class bits meet delayed plane data at the class stage, where the class decode, colour and occlusion checks
       are made, and only one-bit results travel on. The ECO adds a second compare of the registered difference with
       the tolerance, for edge pixels, and no flip-flop.
     - ``make eco-trial``, in which the checker alone at 20 telltales, drawn anew, gains 288 cells and no flip-flop. The
       layout ECO on the routed base adds 260 cells and moves none (run t23-e), and 274 on the base of release 1.0
       (run t22-e).
   * - R4
     - high
     - A count of 18 or 20 telltales needs nine or ten memories, which two rows of four cannot hold, and the outline
       then misses 46% at 1.6:1.
     - The floorplan takes the memory count from the netlist and places two rows of half as many columns. The outline
       and halos are derived for 20 telltales and ten memories.
     - ``make check-floorplan``, part of ``make ci``, which finds 10 memories in 2 rows of 5 columns and the outline
       derived from the cell area in run t20-x.
   * - R5
     - medium
     - A core 1,450 um tall leaves 1.5 um beside a stack of memories 1,446 um tall, the channels are blocked yet hold
       lanes, and the area left after memories and halos is undefined, so 46% cannot be measured.
     - Halos are the cell-free parts of the channels, bands and gaps, and the lane strips are placeable. The outline,
       2,846.02 by 1,778.88 um, is derived from the measured cell area of the scan-inserted netlist.
     - Utilization check of ``make check-floorplan``, which measures 46.02% on the floorplan of the RTL freeze (run
       t20-x), with the outline of 2,846.02 by 1,778.88 um derived from its cell area. ``make signoff`` runs the same
       check on the final layout.
   * - R6
     - medium
     - Turned by 90 degrees, a memory's met4 ring runs parallel to met5, and met5 straps across it connect to none of
       it, so every memory is left unpowered.
     - After the grid is built, a script lays met5 straps on each memory's ring stripes and joins them to the core's
       met4 straps. Unturned memories in three rows were the fallback and were not needed.
     - Supply checks of ``make check-floorplan``, which find a via to met5 on every ring stripe and each supply net in
       one piece in run t20-x, and fail on the misplaced-memory case. The grid and IR drop checks of the sign-off run
       pass (run t20-x).
   * - R7
     - high
     - With line start stuck low, data enable low for a whole frame, or a frame of 600 lines, a rectangle below the
       scanned part is never entered, its count stays 0 and it passes.
     - A telltale whose rectangle was not scanned to its last pixel fails the frame. A frame whose line length or line
       count differs from the geometry fails every active telltale, and an origin outside the geometry is refused.
     - Bench run ``+test=geometry`` with a frame of 52 lines, four line starts missing, data enable low from line 40,
       six extra lines and one pixel too many in every line, and bench run ``+test=registers``, which sees origins
       outside the geometry in force refused.
   * - R8
     - medium
     - The enable sits in a settings word that is refused while the telltale is enabled, so the telltale can never be
       disabled or its template rewritten.
     - The enables have a register of their own that is always writable and takes effect at a frame start, with a
       read-only ``ACTIVE`` register. Settings and templates are refused while enabled or active.
     - Bench run ``+test=reconfig``, which disables a telltale, waits for ``ACTIVE``, rewrites and enables it, and sees
       writes refused with ``reg_err`` while it is active or enabled, and bench run ``+test=registers``.
   * - R9
     - medium
     - Three shadowed writes, of the z-order and a window, straddle a frame start, and one frame uses the new z-order
       with the old window, failing up to 4,096 pixels.
     - A commit bit loads every shadowed setting together at the next frame start and reads as pending until then.
     - Bench run ``+test=reconfig``, with the commit written 10, 4, 2 and 1 edges before a frame start.
   * - R10
     - medium
     - An icon drawn in the right RGB with alpha 0 is invisible, yet passes the colour, prediction and occlusion checks.
     - The colour check covers A, R, G and B against an ARGB template colour, with the alpha taken after window forcing.
     - Bench run ``+test=visibility``, in which an icon with alpha 0, an icon whose plane window does not cover it, an
       icon on a disabled window and a misplaced icon fail, and visible icons pass.
   * - R11
     - high
     - The tap pixel reaches the pins at about edge 11.65, so the strobe must leave by 15.65, and a strobe register at
       edge 16, which the plan allowed as a spare edge, is late.
     - Edge 15 is the last strobe edge and there is no spare. A later stage must come out of edges 13 to 15.
     - Bench run ``+test=workload``, whose figure ``strobe_latency_cycles`` is 4 (``make bench``), with ``fault_strobe``
       checked against the reference model at every edge. The strobe's output budget of 7.32 ns is met on the final
       layout by the slack check of the sign-off run (run t20-x).
   * - R12
     - low
     - If a lane's clock gate also stops its position counters, a telltale enabled at a frame start misses that frame
       start and checks a whole frame at stale positions.
     - The position counters, the frame-start path and the frame's enable copy never sit behind a telltale's clock gate.
     - Bench run ``+test=visibility``, which enables a telltale at origin (0, 0) in the open frame and checks it from
       the next frame start, and bench run ``+test=normal``, whose telltales 0, 1 and 7 start at row 0.
   * - R13
     - low
     - The cell limit of 72,000 lets synthesis reach twice the planned size, and no limit holds the prediction to 12
       clocks.
     - No change. The cell limit is a ceiling at twice the planned size, since synthesis settings alone move the count
       by half, and the size itself is fixed by the first synthesis count and the telltale count. The prediction latency
       is not visible at the pins, and a late prediction fails every checked pixel.
     - First synthesis counts in Hawkmoth-TTV specification, section Units, and bench runs ``+test=tap_early`` and
       ``+test=tap_late``, in which every checked pixel is counted as a mismatch.
   * - S1
     - high
     - If frame starts stop, no frame is closed, no verdict is given, and the outputs go on reporting a good display.
     - A frame watchdog (``WATCHDOG``, ``pclk`` cycles since the frame opened at the counters) closes the frame as
       failed for every active telltale and raises ``fault_strobe`` until the next frame start.
     - Bench run ``+test=geometry``, with watchdog closures while lines go on and while the source is stopped, a limit
       lowered in the open frame, and limit 0.
   * - S2
     - medium
     - A reset of one domain changes the crossing's address or data while the other domain captures them.
     - The address, write-data and read-data holding registers have no reset and load only in a phase of the handshake
       in which the other domain cannot sample them. The minimum reset lengths cover the synchronizers.
     - Bench runs ``+test=reset_pclk`` and ``+test=reset_rclk``, with each reset alone at its minimum length in
       mid-frame, ``prst_n`` at 55 points of a template write 7.3 ns apart and ``rrst_n`` at 40 points of a register
       write 6.1 ns apart, both resets together in mid-access, and an access in the first ``rclk`` cycle after each.
       ``make reset-xcheck`` shows no control output unknown after both resets from an unknown state. No run starts a
       reset from a random two-state start state.
   * - S3
     - medium
     - The register port did not say whether ``reg_req`` must fall between accesses, so a held request could hang the
       port or repeat the access.
     - ``reg_req`` must be low for at least one ``rclk`` cycle after each ``reg_ack``, and the block takes another
       access only after it has sampled it low.
     - Bench run ``+test=registers``, with ``reg_req`` held high for 12 cycles after ``reg_ack``.
   * - S4
     - high
     - A template can still be written when its first mask word must be fetched, for a rectangle at origin (0, 0) whose
       enable is written just before the frame start.
     - Settings and template writes are refused once ``ENABLE`` is set and while ``ACTIVE`` is set. Masks are fetched
       just in time after the frame start, and the checker's plane data are delayed to cover the read.
     - Bench runs ``+test=registers`` and ``+test=reconfig``, which see settings and template writes refused once
       ``ENABLE`` is set and before the frame start, and bench run ``+test=visibility``, which checks a telltale at
       origin (0, 0) from the frame start after its enable. No run writes the enable within a few cycles of a frame
       start.
   * - S5
     - medium
     - Writes made while a commit is pending split the next update across two frames.
     - Writes to shadowed registers are refused with ``reg_err`` while a commit is pending.
     - Bench run ``+test=registers``, which sees a write to every shadowed register refused while a commit is pending,
       and bench run ``+test=reconfig``.
   * - S6
     - high
     - Frame k starts on edge n, a glitch on ``layer_fs`` starts frame k+1 on edge n+5, and a write clearing bit 3 of
       ``ENABLE`` lands between them. The verdicts took the enables of the frame start that had entered last when
       frame k reached them, so frame k, which has a geometry fault, closed with telltale 3 inactive. It passed with no
       strobe, although telltale 3 was active when frame k began and its lane checked it. A newly enabled telltale
       could likewise fail one frame early.
     - A frame start copies ``ENABLE`` only when no other frame start was sampled in the 12 edges before it, and
       otherwise keeps the enables of the frame before, so every frame is checked and closed with one set of enables,
       down to frames of one pixel. The rule is stated in Hawkmoth-TTV interface, section Enabling telltales and
       committing settings. This was an RTL change after the freeze.
     - Bench run ``+test=frames``, with frames of 1, 2, 11, 12 and 13 pixels, frame starts on consecutive pixels,
       glitches and ``ENABLE`` changed in each gap, which fails on the RTL before the change. A commit taken by a frame
       shorter than the pipeline is not tested.
   * - P1
     - high
     - A memory port whose clock gate opens only for its accesses stays in its last access. The memory takes its select
       at a rising edge and drives its word line, write drivers and sense enable through the low phase while that
       select holds, and a gated clock rests low. The last template write of a memory (word 511 in the workload) would
       keep its word line and write drivers on while every frame reads that word, and the last fetched row would stay
       selected through every idle stretch. Neither the memory's simulation model nor sign-off sees it, since both
       look at the select pin.
     - Each port's gate is enabled by the port's select, by the access of the cycle before and by reset, so the
       memory gets the closing edge after every access, the same edges as on a free-running clock.
     - ``make memory-clock-check`` binds a monitor to every memory wrapper in bench runs ``normal``, ``frames``,
       ``workload`` and ``reset_pclk``, and fails on a selected port that gets no rise at the next pixel clock edge. A
       read gate without its closing term fails it with 13,777 misses while the testbench passes.
   * - P2
     - medium
     - Found while checking P1. A reset asserted in the cycle after an access clears the record of that access at
       once, so a gate enabled only by the access and the access before gave no closing edge, and the row stayed
       selected through the reset.
     - The gates are also enabled while the ``pclk`` domain is in reset, when every select is high.
     - Without the reset term, bench run ``reset_pclk`` of ``make memory-clock-check`` finds four misses in its reset
       sweep (a trial, not kept as a case). With it the run passes.
   * - P3
     - medium
     - When both telltales of a lane fetch in one cycle, the read port is selected on two edges in a row. A read
       register clocked by the port's own gated clock, or gated by the select, would load at the access edges instead
       of the edges after them.
     - The template read register keeps its own gate, enabled by the read issued the cycle before, and loads on the
       two edges after the two reads. The port's gate stays open over both reads and closes after the second.
     - Bench run ``frames`` puts every rectangle at the origin, so both telltales of every lane fetch together, and
       passes on the RTL and in sign-off on both netlists of both revisions (runs t23-a and t23-e). ``make memory-clock-check``
       counts 1,742 closing edges in that run.
   * - P4
     - medium
     - The ECO of release 1.0 took 274 of its 300 cells, 34 of them repair buffers that depend on the base's drivers
       and wires. A base laid out again for the gated clocks could take the ECO over its limit.
     - The ECO stage runs on every candidate base, and a base whose ECO adds more than about 285 cells is rejected.
     - The first candidate gave 281 cells by the stage's count, the kept base 261 (run record t23-c), and sign-off
       counts 260 cells added and none moved on the kept base (run t23-e).
   * - P5
     - medium
     - The re-laid base failed its global route twice at the mouths of the two middle channels in the north row,
       where three lanes share a strip and the lanes east of their memories meet the wires that turn in from the
       middle channel: 241 and 181 gcell edges over their tracks.
     - The placer looks at its global route from a density overflow of 0.3 instead of 0.15, so that cells in the
       crowded places swell early, and the read clock gates stand level with their ``clk1`` pins.
     - Run record t23-c. The kept base leaves no gcell edge over its tracks and no router violation.
   * - P6
     - low
     - Two other levers would cut power further but reopen settled items. A shallower ``pclk`` tree (the trunk of run
       t21-c) cost 182 gcell edges and 0.17 ns of setup, and gating the lanes' position counters, frame-start path and
       enable copy reopens row R12.
     - Neither is taken, because the gated memory clocks alone meet the goal of 85 mW.
     - Runs t23-a and t23-e measure 75.8 and 75.9 mW with the gated memory clocks alone.
   * - P7
     - low
     - The figures of the power report split two ways that a reader may not sum alike. The instance table holds the
       cells' internal, switching and leakage power, and sign-off adds the specification's 3 mW for each memory to the
       memories' group only.
     - Run records give the power by kind with the memories' 30 mW as its own line, and by group, each summing to
       the sign-off figure, and by unit from ``make power-units``, which fails where its units do not sum to the
       instance table.
     - Runs t23-a and t23-e.

100 MHz speed grade
-------------------

The plan for the 100 MHz speed grade (``pclk`` at 10.0 ns in both revisions, on a floorplan that drops into the place
of release 1.1) was tested in the same way, with cases worked through the budgets at 10 ns across grades, corners and
modes, and through the ECO and the drop-in. Rows G1 to G5 were found on the plan as first written, and rows H1 to H4
on the plan with release 1.1, its gated memory clocks, its power goal and its new worst path as the base. No target was
relaxed, and no RTL change was made for the grade.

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
     - The ECO's edge compare, seven ``maj3_1`` of about 0.85 ns and a ``buf_4`` on 280 fF, has 0.844 ns to spare at
       11.26 ns and misses 10 ns by about 0.38 ns. The ECO of release 1.1 adds 260 of the 300 cells allowed, and the
       faster form of the compare took 276 patch cells against 236 for the majority chain, which uses up the headroom.
     - The ECO path is closed first by means that add no cells: the drive strength and placement of the new cells
       and the load on the shared select. The ECO is tried on the first routed 100 MHz base and run again on the
       finished one.
     - ECO trial on the first routed 100 MHz base (run t24-c) and the final ECO (run t24-e). Sign-off of the 100 MHz
       ECO configuration, with its slack, its frozen check and its goal on cells added or moved.
   * - G2
     - high
     - The chip balances its tree to the block's mean insertion delay, 3.75 ns at ss in release 1.1. A 100 MHz tree
       0.8 ns shorter, in a chip balanced for release 1.1, makes the tap data arrive 0.8 ns late at its capture, and a
       tap path with 0.65 ns to spare fails while the block's own sign-off passes.
     - The insertion delay is not part of the drop-in. The integration notes give each grade's insertion delay at ss,
       tt and ff, and say that the chip's tree is balanced to the grade that the chip takes.
     - Hawkmoth-TTV integration notes, section Speed grades, and the clocks figures of the sign-off run of each
       configuration.
   * - G3
     - medium
     - The worst path's launch and capture clocks differ by 0.47 ns on the layout of release 1.0. The gap is the 5%
       derate on about 4.7 ns of tree (1.05 x 4.72 = 4.96 ns late, 0.95 x 4.73 = 4.49 ns early) less 0.23 ns of
       reconvergence credit, and not skew, so lowering the tree's skew of 0.56 ns does not change it.
     - The gap is treated as derate, and the starting point's paths were read with and without it. No clock lever
       was needed: laid out with the 10 ns constraints, the flow's repair closed the data paths, and the 100 MHz tree
       is 0.43 ns longer than release 1.1's. A local copy of the plane settings beside the checker would remove the
       plane select's 34 loads, but it was not made, since its flip-flops would grow the core (row H2).
     - Run records t24-s, the starting point with its worst paths read with and without the derate, and t24-a, the
       closed base with its worst paths before and after.
   * - G4
     - medium
     - Port budgets and uncertainties computed from the period fall under the 88.8 MHz grade's locked figures
       (0.03 x 11.26 = 0.3378 ns against 0.338 ns, 0.45 x 11.26 = 5.067 ns against 5.1 ns), and the sdc check of
       sign-off fails that grade.
     - Each grade's figures are written into the constraints as the limits state them, never computed from the
       period. The 88.8 MHz grade's constraints as written by the timer are compared with release 1.1's.
     - The grade table of ``constraints/grades.sdc``. ``make release-sdc`` compares the 88.8 MHz grade's written
       constraints with release 1.1's, and fails on a copy with one output delay at 5.067 ns. The sdc check of
       sign-off on all four configurations.
   * - G5
     - medium
     - A frozen start rebuilt from the same checkout moves with it. A change to the pin or macro scripts moves the
       pins of both grades, and the check still passes.
     - The drop-in is compared with the released layout itself, through release 1.1's committed abstract. An RTL
       change would have brought a rebuild, ECO and sign-off of the 88.8 MHz grade into the work.
     - The ``[[rebuilt]]`` entry of each configuration compares the layout's drop-in abstract with release 1.1's,
       committed in ``signoff/release-1.1``. The 88.8 MHz grade's layouts, ECO and written constraints reproduce
       release 1.1 (run t24-r).
   * - H1
     - high
     - In scan shift the synchronizers are bypassed, and ``prst_n`` drives every reset and the reset term of every
       clock gate from the pin, bounded only by the resets' maximum delay with no clock term. The worst shift path of
       run t23-a has 1.231 ns to spare at 11.26 ns, so -0.029 ns at 10.0 ns, and the ECO of release 1.0 took 17 ps
       more from it. The plan's starting point named only functional paths.
     - The starting point times both modes and every path group, and the base closes the reset fan-out with the
       ECO's cost to spare.
     - The starting-point record, run t24-s, which times both modes and every group. Sign-off of both 100 MHz
       configurations in mode ``shift``.
   * - H2
     - medium
     - The floorplan check derives the die from the scan-inserted cell area, and the fixed 652 rows hold up to
       445,827 um². Release 1.1 has 444,800 um², room for about 39 scan flip-flops. A local copy of two plane-select
       bits for 20 telltales is 40 flip-flops (1,051 um²), and the derived core would grow by one row in both grades.
     - Any RTL change must keep the scan-inserted area within the range, checked on its synthesis before any layout.
     - No RTL change was made, so the netlist and its area of 444,800 um² are release 1.1's. ``make check-floorplan``
       and the die-area goal of sign-off on all four configurations.
   * - H3
     - medium
     - The testbench runs ``rclk`` at 20 ns with a phase of 7.3 ns. At 10.0 ns every ``rclk`` edge falls 2.3 ns
       after a ``pclk`` rise for the whole run, so the register and reset runs test one alignment of two
       asynchronous clocks. At 11.26 ns the offset moves 2.52 ns a cycle and covers every phase.
     - A separate check runs bench runs ``registers``, ``reset_pclk`` and ``reset_rclk`` at a period of 10.07 ns, at
       which the phase moves 0.14 ns each ``rclk`` cycle.
     - ``make phase-check``, on the RTL of both revisions and the final netlists of both 100 MHz revisions, as part
       of ``make signoff``. It fails on a register port whose ready flag misses the ``pclk`` reset.
   * - H4
     - medium
     - ``u_regs.access_rdata[8]`` and ``[9]`` are ECO registers on the register read multiplexer, the worst path of
       release 1.1, and the ECO's loads took 15 ps from it (+0.279 to +0.264 ns, run t23-e). A base that closes that
       path by 14 ps or less leaves the ECO revision failing, with no lever that adds no cells.
     - The base closes every ``access_rdata`` endpoint and the reset fan-out with at least the ECO's measured cost to
       spare, and the ECO runs again on the finished base as the final decision. Repair of the 100 MHz base keeps
       0.4 ns of setup slack in hand, after a trial ECO ended 0.031 ns short on ``access_rdata[8]`` (run t24-c).
     - The base's closure of every ``access_rdata`` endpoint, the ECO trial and final runs (t24-c and t24-e) and
       sign-off of the 100 MHz ECO configuration. Note that the starting point found the ECO's rebuilt
       ``access_rdata[9]`` 0.503 ns slower than the base's on the layout of release 1.1, far more than the 15 ps
       assumed (run t24-s).

Metal-only ECO
--------------

The plan for release 1.3 (a spare bank in the base of both grades, and the ECO revision made in metal and via layers
alone, so that both revisions share the masks of the base layers) was tested with cases worked through drive
strength, the revision byte, the slack of the endpoints that the ECO loads, equivalence and the release. No target
was relaxed. The metal-only ECO missed setup at both grades (run record t25-b), so release 1.3 builds both grades
without the bank. The last column says for each row what covers it in the release and where its fix is not in the
release.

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
     - A metal-only ECO cannot resize. At 100 MHz the stage's repair resized 104 of its own cells (run t24-e), and the
       final patch holds 70 ``maj3_2``, 58 ``maj3_1`` and 7 ``maj3_4``. Its worst chain, to ``local_fail[13]`` at
       +1.052 ns, ends in a ``maj3_4`` on 137 fF, above the 97 fF that a ``maj3_1`` may drive at ss. A spare mix taken
       from the area synthesis of the patch holds only ``maj3_1``, and that chain fails the load check. The plan also
       quoted +1.414 ns (``local_fail[9]``) as the ECO's worst.
     - The spare mix is counted by master from a trial ECO's cells before and after its repair, at each grade, and
       each cluster holds 1.5 times the larger count. The 100 MHz mix holds 208 ``maj3_1``, 109 ``maj3_2`` and 13
       ``maj3_4``. The metal-only stage sizes and buffers the patch with the spares' masters before it binds it, and
       its own repair moves a cell to a stronger free spare or puts a spare buffer in, against the stage's 0.2 ns margin
       and the library's slew and load limits. The ECO's own worst path and the slew and load checks decide.
     - The trials of run t25-m and the metal-only attempts of run t25-b on the spare base of each grade. No attempt
       met setup (-1.334 ns at best at 88.8 MHz, -1.587 ns at 100 MHz), so the fix is not in the release. Release
       1.3's ECO adds and sizes its own cells as release 1.2's did, and sign-off of both ECO configurations checks its
       slack, slew, load and frozen cells.
   * - M2
     - medium
     - The revision byte has no tie to move, since synthesis folded 0x01 into the read multiplexer. At 88.8 MHz the ECO
       removes 11 cells and rebuilds ``access_rdata[8]`` and ``[9]``. At 100 MHz bit 8 needs five new cells ending in
       an ``a22o_1`` in place of ``_25358_`` (-0.247 ns) and bit 9 an ``a21o_2`` behind a ``nand2_4`` (-0.713 ns).
     - The cones of both bits count in the spare mix. In attempt 3b their cells stood in one cluster beside the
       register read multiplexer, and in attempt 4 each in a cluster of its own beside the base cell that it connects
       to. The slack of both bits is part of the decision.
     - Runs t25-m and t25-b. From attempt 3 on, ``access_rdata[8]`` was the worst ECO endpoint at 88.8 MHz, at
       -1.334, -3.619 and -6.916 ns in attempts 3, 3b and 4, so the fix is not in the release. Release 1.3's ECO is
       release 1.2's, whose sign-off timed bit 8 at +0.425 ns and bit 9 at +1.040 ns at 100 MHz (run t24-e). The
       endpoint comparison of ``make signoff`` holds both bits to 0 at each grade, and on release 1.3's layouts it
       finds bit 8 the worst changed endpoint, at +0.678 ns at 88.8 MHz and +0.416 ns at 100 MHz in the flow's timing
       (run t25-r).
   * - M3
     - medium
     - The ECO's loads cost slack on endpoints that it does not drive, 15 ps on the base's worst path in both grades,
       2 to 23 ps on the other read bits and 6 ps on the worst shift path (17 ps in release 1.0, row H1). The 88.8 MHz
       repair keeps no margin, so a base at +0.010 ns on ``access_rdata[20]`` passes and its metal-only ECO fails at
       about -0.005 ns with no sizing to recover it.
     - The full endpoint tables of base and ECO are compared in both modes, and the base must keep each endpoint's loss
       plus 50 ps, every ``access_rdata`` bit and the reset fan-out included. On a base with spares, or its trial, the
       88.8 MHz repair after the tree and after global routing keeps 0.1 ns of setup slack in hand.
     - ``make endpoint-compare`` on both grades in ``make signoff``, and its cases in CI, which must fail on an
       endpoint below its loss plus 50 ps, on a changed endpoint below 0, on a missing endpoint and on a garbled
       table. On attempt 3b (run t25-b) no endpoint fell below its loss plus 50 ps in either mode, while two changed
       endpoints fell below 0. The 0.1 ns margin applies only to a base with spares and is not in the release, whose
       88.8 MHz layouts are release 1.2's.
   * - M4
     - medium
     - The project's equivalence runs pair every register and refuse one that nothing explains. A spare flip-flop has a
       tied data input and an output that reaches only a scan input held off by ``scan_en``, so the placed netlist's
       equivalence in CI and the ECO's equivalence would fail on every landing once spares are placed.
     - Spares carry the prefix ``spare_``. A check of the project's own lists every spare and fails on a spare
       flip-flop whose data input is not tied or whose output reaches anything but a scan input, and on a spare gate
       with an input that is neither tied nor in the ECO's list. The copy that each equivalence run reads leaves the
       unused spares out, as it leaves out the scan outputs.
     - ``make check-spares-cases`` in CI, which must fail on each bad netlist, ``make check-spares-placed`` of both
       grades in CI, and ``make check-spares`` and ``make eco-check-spares`` in ``make signoff``. On attempt 3b the
       spare check passed and the ECO's netlist, with 583 unused spares and tie cells left out, was proved equivalent
       to the patched RTL (run t25-b). In release 1.3 no netlist holds a spare, the check passes because the setting
       allows a netlist without spares, and the equivalence runs read the netlists unchanged.
   * - M5
     - medium
     - The fallback let a grade whose metal-only ECO misses keep release 1.2 as its signed-off release. The release 1.3
       checkout would still build that grade's spare base and a failing ECO, so its one clean ``make signoff`` would
       give three SIGNOFF PASS lines and a FAIL, and nothing in it would rebuild release 1.2's layout.
     - The spare bank and the metal-only stage are a setting of each grade (``SPARE_BANK_88.8`` and
       ``SPARE_BANK_100``). A grade that misses after three well-founded attempts keeps release 1.2's ECO on a base
       without spares in the same checkout, and the integration notes say that its revision is chosen at the base
       masks.
     - Both settings are 0 in release 1.3, and both grades' layouts are release 1.2's, DEF for DEF (run record
       t25-b). Hawkmoth-TTV integration notes, section Revisions, lists the layers in which the revisions differ.
       ``make signoff`` of the release checkout must give four SIGNOFF PASS lines (the release rebuild, run t25-r).

Revision strap and second metal-only ECO
----------------------------------------

Release 1.3's metal-only ECO missed setup at both grades, by 1.334 ns on ``access_rdata[8]`` at 88.8 MHz at best and
by 1.587 ns on ``local_fail[8]`` at 100 MHz (run record t25-b). The plan for release 1.4 sets the revision field of
``ID`` in metal through a strap of tie cells, places the spare clusters from the metal-only stage's own sizing and
placement, and binds the patch in the order of its slack. It was tested with cases worked through ordinary operation,
limits and mode changes, and the budgets. No target was relaxed.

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
     - The ECO stage takes its changed registers from an exact comparison of the two synthesized netlists, which reads
       a tie cell's outputs as constants. With the strap's value changed by the patch, ``access_rdata[8]`` and ``[9]``
       still come out as changed, and the stage rebuilds their read logic from spares behind the old multiplexer,
       which was the first cause of release 1.3's miss. The ECO netlist would still be equivalent to the patched RTL,
       so no check would notice. The ECO that adds cells has the same fault.
     - Both ECO stages compare the straps of the two synthesized netlists first, list each differing bit as a move to
       the other output of its tie cell, and compare registers on a copy of the base netlist with those bits moved.
       Each stage moves the listed bits in the database before it reads the patch and logs each move. The register
       comparison and both stages fail when a read-data register is still listed as changed, so the changed
       registers are the 20 mismatch registers alone.
     - The register comparison of ``make eco-layout``, with its list of strap moves and changed registers, and the
       stage's log of each moved bit, in the trial and the final ECO of each grade. ``make check-strap-final``, which
       holds the ECO's strap to 0x02, ``make eco-equivalence`` and, on a grade with the bank, ``make mask-diff``.

       Runs t26-m, t26-b, t26-f and t26-r: every trial and ECO listed strap bits 0 and 1 as moved and the 20
       ``local_fail`` registers alone as changed; the ECO's strap reads 0x02 and the ECO netlists were proved
       equivalent; on the 88.8 MHz spare base only ``mcon`` to ``met4`` changed.
   * - N2
     - high
     - The floorplan check bounds the floorplan's cells and spares at 47% of the free area, which leaves a bank of
       about 8,083 um². The 88.8 MHz bank held 6,586 um² (46.84%), but release 1.3's 100 MHz mix of 662 cluster
       spares came to about 8,300 um² with its ties, general set and flip-flops, and a stronger drive for each master
       on top of it would take the sum to about 47.2%. The 100 MHz bank's placed figures were never recorded.
     - Stronger drives replace part of the extra copies instead of adding to them. A cluster holds one spare of each
       cell's master for each cell and half as many again, rounded up, of the next stronger drive. The mix writer
       sums each grade's bank, ties and flip-flops included, fails when the clusters and flip-flops alone exceed the
       bound, and gives the general set only what remains, up to 0.5% of the floorplan's cells. The floorplan check
       holds the floorplan's cells and the bank to at most 47%.
     - The utilization with spares of ``make check-floorplan`` on the spare base of each grade, and the mix writer's
       bound in ``make spare-mix`` of each grade.

       Runs t26-m and t26-b: the mixes hold 6,469 and 6,550 um², 46.84% and 46.85% with the floorplan's cells, and
       both spare bases' placed figures are recorded; ``make spare-mix-cases`` refuses a bank above the bound.
   * - N3
     - medium
     - The floorplan step runs the tie fan-out repair on the library's tie cell before the hook that follows the
       floorplan can set dont_touch. It puts a new tie beside each load and deletes an old tie whose other output is
       unused, which is every strap cell, so nothing named as the strap survives. Synthesis can also fold a tie's
       constant into its loads.
     - Synthesis keeps the strap's cells as instantiated, so their constants stay out of the read terms. A step before
       the tie repair holds the eight cells and the nets of both their outputs with dont_touch, and fails unless it
       finds all eight. A check finds all eight by name, each a tie cell with one output on its read term alone and
       the other open, and gives the strap's value.
     - ``make check-strap`` in CI at both grades, on the synthesized netlist, the floorplan and the placed design.
       ``make check-strap-final`` in ``make signoff``, on the final layout and the ECO's layout. ``make
       check-strap-cases`` in CI, which must fail on a netlist without the cell of bit 3 and on a wrong expected
       value.

       Runs t26-f and t26-r: all eight strap cells found by name after synthesis, the floorplan and placement, and
       in the final and ECO layouts of both grades, with the values 0x01 and 0x02.
   * - N4
     - medium
     - Clusters placed from the stage's sizing and placement at global placement would not match the stage on the
       routed base. Sizing at that point sees ideal clocks and several tenths of a nanosecond more slack (base slack
       +0.718 ns after the tree and +0.090 ns final at 88.8 MHz, run t25-m), so it chooses weaker drives than the 70
       ``maj3_2`` and 7 ``maj3_4`` that the routed 100 MHz stage needed, and later repair moves the pins of the nets.
       Running the ECO's synthesis and equivalence inside the base's placement would also load CI.
     - The metal-only stage runs as a trial on a routed trial base of each grade, built with the spare settings and
       without spares. It sizes and places the patch as on a spare base, lists each cell's master, place and
       estimated slack, and ends before binding. The mix table anchors each cluster by coordinates and records each
       cell's cluster. The stage binds each cell inside its recorded cluster, the worst estimated slack first, and a
       cell whose cluster has no spare of its kind takes the cheapest one elsewhere and is reported. The spare stage
       reads the committed table alone.
     - ``make spare-mix SPARE_BANK=0 SPARE_TRIAL=1`` on each grade. The binding report of the trial and final ECO,
       which lists each cell's spare, distance, slack and cluster and each cell bound outside its cluster, and the
       ECO's timing on each grade.

       Runs t26-m and t26-b. At 88.8 MHz the binding put every cell inside its cluster from attempt 2 on, but the
       100 MHz patch cut from the spare base was not the trial's and 111 cells were bound outside their clusters in
       attempt 1; neither grade passed its go or no-go, which is listed as open.
   * - N5
     - medium
     - The strap changes the frozen base RTL, so both grades' bases are synthesized and laid out anew and no longer
       equal release 1.2's netlist. Every generated name changes with it, among them the frozen exception lists and
       release 1.3's cluster anchors (``_24887_`` and others), which would then find another cell by the same number
       or none. A strap added at layout, with the ECO revision at 0x03, would keep the RTL but change the ``ID`` that
       the locked testbench expects (0x02).
     - The RTL change is taken, with its reason from run record t25-b, as release 1.1's gated memory clocks were, and
       the ECO stays a script on its own base. Clusters are anchored by coordinates, with the nearest register
       recorded by its hierarchical name and kind. The spare stage fails on a register that it cannot find or that is
       not of the recorded kind, and on a cluster outside the core. The frozen exceptions are written from the new
       base.
     - ``make check-floorplan`` on the synthesis of the changed RTL (row H2), the spare stage's anchor check,
       ``make eco-frozen`` and the frozen checks of both ECO configurations, and the locked testbench on the netlists
       of all four layouts in sign-off.

       Runs t26-b, t26-f and t26-r: the anchor check passed on both spare bases, both ECO configurations' frozen lists
       are empty and match the removed cells, and the locked testbench passed on all four layouts.

Spares after detailed routing
-----------------------------

Release 1.4's metal-only ECO missed its go or no-go at both grades (run record t26-b). At 88.8 MHz every register that
the ECO drives met setup, by +0.637 ns with 259 spares and only ``mcon`` to ``met4`` changed, but one repair move onto
a far spare of the general set broke the slew limit. At 100 MHz the patch cut on the spare base did not match the
trial's, 111 cells were bound outside their clusters in attempt 1, and the later attempts stopped at 304 spares. The
first plan for release 1.5 put the clusters in after the clock tree and its repair with every base cell fixed, cut the
patch against the nets of the synthesized netlist, kept the trial's sizing and judged the repair move by move. It was
tested with cases worked through ordinary operation, limits and mode changes, and the budgets. No target was relaxed.
Rows T1 to T5 give its faults and the fixes that release 1.5 took.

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
     - The trial's table holds cells that the trial's own repair made, 34 of 262 at 88.8 MHz and 49 of 275 at
       100 MHz, which are buffers and inverter pairs for slew, load and rebuffering named by a counter. A patch cut
       against the synthesized netlist holds none of them, so the stage must repair again, which is the second sizing
       that the plan meant to remove, and one buffer more or fewer renames every later one. Release 1.4's attempt 1
       lost 29 cells this way. Repair on global routes after a cluster step before routing would also change the cells
       round the patch differently on the two bases.
     - The spares go in after detailed routing, on the sites of the trial's own legalized cells, so the base round the
       patch is the trial's base. The trial runs in the same build on the saved routed base. The metal-only stage takes
       the trial's cells, masters and nets from that build and binds each cell to the spare on its site, with no
       synthesis, sizing or placement of its own.
     - The spare step's check, which fails on a base cell or base net changed and lists the base nets rerouted, with
       its cases in ``make check-spare-step-cases``. The stage's slack after binding against the trial's
       (``eco_binding.rpt``) and its report of the bound cells (``eco_bound.rpt``).

       Run t27-b: the spare step's check passed with 219 base nets rerouted at 88.8 MHz and 131 at 100 MHz. All 265
       and 268 trial cells
       were bound on their sites, with +0.619 ns after binding against the trial's +0.777 ns at 88.8 MHz and
       +1.165 ns against +1.236 ns at 100 MHz.
   * - T2
     - medium
     - Each grade builds in one folder, and the placement's stamp held the setting and the table, so writing a new
       table laid the grade out again from placement and deleted the trial base. The comparison of the two bases could
       never run, and a clean ``make signoff`` would hold the spare base alone.
     - No step up to detailed routing reads the table, and the general set and the spare flip-flops are settings of
       the flow (``SPARE_GENERAL_GROUPS`` and ``SPARE_GENERAL_MASTERS``). The table carries a digest of the saved
       routed base over every cell's name, master, place and orientation, and the spare step recomputes it and fails
       on a difference. The build also fails when the table that the trial writes differs from the committed one.
     - The digest and table comparisons before the spare step, in every build with the bank, and the release rebuild
       (run t27-r). ``make spare-mix-cases`` runs the digest comparison on a base with one cell moved by a site, which
       it refuses.

       Run t27-b: the trial ran three times in the same build, the later runs with changes to its reports and to the
       names of the tie cells alone, and gave the same listing each time.

       Run t27-a: from a clean checkout and an empty build folder, the trial of each grade wrote a table equal to the
       committed one, and the spare step's digest comparison passed.
   * - T3
     - medium
     - The trial sized its cells at wire-cost places that were not yet legal, on placement parasitics and against the
       full slew limit, and each cell then moved to its bin's mean. At 88.8 MHz the trial's +1.408 ns became
       +0.687 ns after binding and +0.637 ns extracted. The 100 MHz trial's +0.645 ns is below that loss, so the plan's
       starting point would fail there.
     - The trial legalizes every cell and sizes it again on the global route estimate with slew judged against 80% of
       the limit, and the spare stands on the cell's own site. The 100 MHz attempts start only when the trial's
       legalized figure clears the stage's margin of 0.2 ns.
     - The trial's listing of the estimated slack of each changed register, the stage's slack after binding, and the
       go or no-go on the extracted layout, at both grades.

       Run t27-b: the trial's legalized figures are +0.777 ns at 88.8 MHz and +1.236 ns at 100 MHz, and +0.619 and
       +1.165 ns after binding. The changed registers meet setup by +0.358 ns at 88.8 MHz and +1.162 ns at 100 MHz on
       the extracted layout, and both grades give GO.
   * - T4
     - medium
     - The patch cut is shared by both ECO stages, and port names alone change its synthesis (four kinds that the trial
       never used at 100 MHz in release 1.4). Cutting against the synthesized netlist in the shared step would change
       the patch of the ECO that adds cells, so a grade that misses could no longer rebuild release 1.4's ECO of 248
       or 251 cells DEF for DEF.
     - The flow of the setting 0 is not touched, and the cut is not renamed. With the setting at 0 the base and ECO of
       each grade are compared with release 1.4's DEFs before the first attempt.
     - That comparison, in run record t27-b. The scripts of the ECO that adds cells, its cut and its patch synthesis are
       those of release 1.4. The four configurations of the release rebuild (run t27-r).

       Run t27-b: with the setting 0, the placed DEF, the final DEF and netlist of the base and the final DEF and
       netlist of the ECO equal release 1.4's byte for byte at both grades. The comparison ran beside the first attempt,
       a few minutes after it started, and not before it.
   * - T5
     - low
     - The floorplan check counts the ``spare_*`` cells of the placed DEF. With the gates put in after routing it would
       see only the flip-flops and the general set, about 46.36% against the bound of 47%, whatever the bank holds.
     - The utilization with spares is judged on the DEF after the spare step and on the final layout, and the table
       writer sums the bank and fails above the bound.
     - The floorplan check in the spare step and in ``make check-final`` at both grades, and ``make
       spare-mix-cases``, which must refuse a bank above the bound.

       Run t27-b: the table writer finds 46.91% at 88.8 MHz and 46.98% at 100 MHz, and the floorplan check passes
       with the same figures on the spare step's DEF and on the final layout of each grade.
