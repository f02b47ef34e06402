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
