Hawkmoth-TTV specification
==========================

Hawkmoth-TTV checks the warning telltales of an instrument-cluster display. It sits beside the display controller's
blender and samples the four ARGB8888 input planes of every pixel and, twelve clocks later, the blended RGB888 output of
the same pixel. From the planes it recomputes the blend that the controller should have produced, and for each telltale
it compares the pixels of a 64x64 rectangle with a stored template. Mismatches are counted over a frame and give a
verdict for each telltale, a fault strobe to the controller's safe-state multiplexer and an interrupt to the safety
island. What is seen at the ports and registers is defined in Hawkmoth-TTV interface. This document describes how the
block is built.

The block is one flat level named ``hawkmoth`` in the sky130hd library. It contains ``TELLTALES/2`` memories of type
``sky130_sram_2kbyte_1rw1r_32x512_8``, each holding the templates of two telltales. The RTL accepts every even telltale
count from 12 to 20. The block is built with ``TELLTALES = 20`` and ten memories, the count whose first synthesis came
nearest the planned 36,000 cells (see Units). It is laid out at two speed grades, and each grade is delivered in a base
revision and an ECO revision (see Speed grades and ECO).

Data flow
---------

A pixel enters through the layer input registers on the west edge. The window decoder finds which plane windows cover
the pixel and resolves the z-order, and the blend predictor computes the expected output in three over stages. At the
same time the pixel's data enable, line start and frame start are copied out to the template lanes, one lane for each
memory. A lane keeps its own pixel position, matches it against the rectangles of its two telltales, fetches their mask
words and returns each telltale's class for the pixel. The checker meets the class bits with the delayed plane data,
makes the colour and occlusion checks, and compares the prediction with the blended tap that is sampled at the north
pins. The counters turn the mismatches into frame verdicts, the fault strobe and the interrupt.

The safety island reaches the block through the register port in the ``rclk`` domain. Every access crosses to the
configuration registers in the ``pclk`` domain, which hold the settings and reach the lanes over the lane bus.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - source
   * - ``pclk``
     - 11.26 ns (88.8 MHz) or 10.0 ns (100 MHz), by speed grade
     - 40 ns (25 MHz)
     - pixel clock, shared with the blender
   * - ``rclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - safety island, asynchronous to ``pclk``

The two clocks are asynchronous, and the only paths between them are the register crossing and the reset synchronizers.
Each port of a memory runs on its own gated copy of ``pclk``, which pulses at every access of the port, at the edge
after it and in reset (see Memory pin timing).

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1 and both clock
ports run at 25 MHz. Every flip-flop is on one of eight scan chains. Chain 7 holds the ``rclk`` flip-flops and chains 0
to 6 the ``pclk`` flip-flops, so no chain crosses a clock domain and no lockup latch is needed. The flip-flops are
replaced by scan flip-flops after the floorplan, and the chains are stitched by location after global placement. Each
scan input is stitched through a buffer beside its pin, because the ports are buffered before the chains exist. The
chain lengths of the delivered layouts are given in Hawkmoth-TTV integration notes, section Scan.

Each domain has an asynchronous, active-low reset (``prst_n``, ``rrst_n``). It is asserted at once and released through
a two-flop reset synchronizer of its own domain. The ``rclk`` domain also receives the ``pclk`` domain's reset through a
reset synchronizer of its own, so that the register port knows when the ``pclk`` domain is in reset. When ``scan_mode``
is 1, every reset synchronizer is bypassed and the reset pins drive the flip-flops directly. What each reset does and
its minimum length are given in Hawkmoth-TTV interface, section Resets.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper. A gate passes a rising edge of its clock when its
enable was high in the cycle before that edge, and its output rests low in between. The test enable of every gate is
``scan_en`` or ``scan_mode``, which holds every gate open during test. The RTL contains the 213 gates listed below, all
on ``pclk`` except the holding gate of the register crossing. The clock tree builder later copies some of them for each
region of the layout, and these copies are not listed.

.. list-table::
   :header-rows: 1

   * - gate
     - registers or pins it clocks
     - enable
     - count
   * - ``u_argb_gate``
     - plane data at edge 1
     - data enable registered at the pins
     - 1
   * - ``u_decode_gate``
     - window decoder results at edge 2
     - valid pixel at edge 1
     - 1
   * - ``u_gate`` in ``hm_blend_predict``
     - data registers of one of the edges 3 to 11
     - valid pixel at the edge before
     - 9
   * - ``u_gate`` in ``hm_checker``
     - data registers of one of the edges 3 to 13
     - valid pixel at the edge before
     - 11
   * - ``u_in_force_gate``
     - settings in force
     - commit at a frame start, or reset
     - 1
   * - ``u_start_gate``, ``u_end_gate``, ``u_geometry_gate``, ``u_background_gate``, ``u_zorder_gate``,
       ``u_watchdog_gate``, ``u_enable_gate``, ``u_irq_mask_gate``, ``u_colour_gate``, ``u_limits_gate``,
       ``u_threshold_gate``
     - written copy of one register (window start or end, geometry, background, z-order, watchdog, ``ENABLE``,
       ``IRQ_MASK``, or a telltale's colour, limits or threshold)
     - write to that register, or reset
     - 74
   * - ``u_close_gate``, ``u_pixel_gate``
     - frame closure records and the pixel count of the closed frame
     - frame closure, for the pixel count one not forced by the watchdog, or reset
     - 2
   * - ``u_bus_gate``
     - lane bus request in the configuration registers
     - start of a lane access
     - 1
   * - ``u_answer_gate``
     - answer of a register access
     - answer ready
     - 1
   * - ``u_hold_gate``
     - ``rclk`` holding registers of the crossing
     - access accepted at the register port
     - 1
   * - ``u_access_gate``
     - ``pclk`` copy of the access
     - request taken in the ``pclk`` domain
     - 1
   * - ``u_forward_gate``
     - lane bus stage of a lane
     - lane bus transfer at the lane's input
     - 10
   * - ``u_origin_gate``
     - origin of a telltale
     - origin write, or reset
     - 20
   * - ``u_read_word_gate``
     - template read register
     - ``read_valid_issued``, a read in the cycle before
     - 10
   * - ``u_buffer_gate``
     - one word buffer of a telltale
     - load of that buffer
     - 40
   * - ``u_return_gate``
     - read return stage of a lane
     - own answer or a passing return
     - 10
   * - ``u_write_gate`` in ``hm_sram``
     - memory pin ``clk0``
     - write enable, or ``write_issued``, the write enable of the cycle before, or reset
     - 10
   * - ``u_read_gate`` in ``hm_sram``
     - memory pin ``clk1``
     - read enable, or ``read_valid_issued``, or reset
     - 10

The position counters, the frame-start path and the frame's enable copy in the lanes never sit behind a telltale's clock
gate.

The ``pclk`` tree spans the logic block and the lanes in the channels. The tree builder roots it near the middle of the
die, since the lanes spread its sinks across it, so the clock of the logic block travels east and back, and every branch
is then padded to the slowest. The memory clock pins stand behind their gates, and the tree builder balances them with
the registers. The port budgets count from the mean arrival of the clock at the block's registers, and the tree
therefore keeps the port registers on the west, north and south edges close to that mean. The sign-off run checks the
skew at the port registers. The mean insertion delay of each clock on the delivered layouts is given in Hawkmoth-TTV
integration notes, section Port timing.

Pixel pipeline
--------------

Edge n is the rising edge of ``pclk`` n cycles after the edge that registers the pixel at the layer pins. A result at
edge n is held in a register clocked by that edge.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - work
   * - 0
     - layer input
     - ``layer_argb``, ``layer_de``, ``layer_ls`` and ``layer_fs`` registered at the west pins
   * - 1
     - layer input, configuration registers
     - pixel position and plane data, geometry check, data enable, line start and frame start copied towards the
       lanes, and at a frame start the settings in force, the ``ENABLE`` copy and the commit
   * - 2
     - window decoder
     - coverage of the four plane windows and z-order resolved into the base colour and the three levels above it,
       alpha forced to 0 where a window does not cover the pixel
   * - 2
     - template lanes
     - lane copy of data enable, line start and frame start
   * - 3
     - template lanes
     - position counters, and the frame's active bits at a frame start
   * - 4
     - template lanes
     - region match
   * - 5
     - template lanes
     - fetch address sampled by the memory
   * - 6
     - template lanes
     - template read register, and the buffer of each pixel's word
   * - 7, 8
     - template lanes
     - word buffers, 8 for a fetch served in the cycle after its pixel's
   * - 9
     - template lanes
     - class selection
   * - 10
     - template lanes
     - in-rectangle, last-pixel and class bits registered for the checker
   * - 3 to 11
     - blend predictor
     - three over stages of three clocks each, prediction registered at 11
   * - 3 to 8
     - checker
     - plane data and levels delayed to meet the class bits
   * - 9, 10
     - checker
     - channel differences and occlusion test, largest colour difference registered at 10
   * - 11
     - checker
     - class decode and colour compare, one-bit results for each telltale
   * - 12
     - checker
     - tap registered at the north pins beside the prediction
   * - 13
     - checker
     - mismatch for each telltale from the one-bit results and the prediction compare
   * - 14
     - counters
     - counters, threshold crossing, frame closure and opening, ``fail_vec``
   * - 15
     - counters
     - ``fault_strobe`` registered at the north pins

The frame-start register at the layer pins is ``frame_load``. At the edge after it holds a frame start, which is edge 1
of the frame-start pixel, the configuration registers load the written copies into the settings in force if a commit is
pending, clear the commit, and copy ``ENABLE`` for the lanes and the counters. The window decoder of the frame-start
pixel therefore already uses the new settings. Only the window decoder and the geometry check read the shadowed
settings, and both have done so by edge 2, so pixels of the earlier frame still in flight keep their own frame's
settings.

The prediction must be in its register when the tap is sampled at edge 12, and it is ready at edge 11, which leaves one
spare edge. The z-order selection feeding the first over stage is the path to watch, which is why it has edge 2 to
itself.

The strobe has no spare edge. The tap pixel is at the pins 7.32 ns after edge 11, at 11.65 cycles, and the strobe must
leave within four clocks of that, by 15.65 cycles. The output budget of 7.32 ns leaves the strobe 3.94 ns after the edge
of its register to reach the pins, which is 15.35 cycles for a register at edge 15 and 16.35 cycles for one at edge 16.
The 100 MHz grade's budgets keep the same shares of the period, so these figures in cycles hold at both grades. A stage
added after edge 12 must therefore be taken out of edges 13 to 15. If placement shows that a stage misses, the table is
changed here and in the RTL, never by a multicycle path. The alignment of tap and prediction is shown by bench runs in
which the tap comes one clock early or one clock late and every checked pixel must mismatch.

The lanes return their class bits at edge 10 because the mask words are fetched just in time (see Template lanes). The
checker's plane data are delayed to meet them, and only one-bit results travel on from edge 11.

Each over stage computes the blend formula of Hawkmoth-TTV interface, section Blend prediction, for R, G and B. Its
three clocks hold the two 8-by-8 products, their sum with the rounding constant, and the rounded division by 255.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - planned cells at 16 telltales
   * - ``hm_layer_input``
     - layer input registers, position counters, geometry check
     - 700
   * - ``hm_window_decode``
     - window coverage and z-order
     - 2,500
   * - ``hm_blend_predict``, ``hm_over_stage``
     - blend predictor, three over stages
     - 9,000
   * - ``hm_template_lane``, ``hm_region_match``
     - template lane with region matcher, one for each memory
     - 8 x 1,000
   * - ``hm_checker``
     - plane delay, class decode, colour, occlusion and prediction checks
     - 6,000
   * - ``hm_verdict``
     - counters, verdicts, strobe, frame watchdog
     - 3,500
   * - ``hm_regs``
     - configuration and status registers, interrupt, lane bus master
     - 4,500
   * - ``hm_reg_port``
     - register port and crossing
     - 800
   * - ``hm_sram``, ``hm_clock_gate``, ``hm_sync``, ``hm_reset_sync``
     - wrappers of the memory, clock gate and synchronizers
     - 100

The planned figures were made for 16 telltales and add up to about 35,000 cells and 6,500 flip-flops. The first
synthesis counted 27,904 cells at 16 telltales and 32,615 cells at 20. The count rises with the telltale count and 20 is
the largest count accepted, so 20 telltales come nearest the planned 36,000 cells, and the block is built with
``TELLTALES = 20`` and ten memories. Synthesis of the RTL (``make synth``) counts 33,268 cells, 10,316 of them
flip-flops, and the sign-off size check counts 33,258 cells, 33,240 of them without buffers and ties (run t33-r). The
block is neither padded to the planned size nor cut, and the flip-flop count supersedes the plan's estimate of 6,500.
The outline follows from the measured cell area of the scan-inserted netlist at the RTL freeze (see Floorplan).

Template lanes
--------------

Each memory has a template lane in the placeable strip in front of its read port. The lane of the westmost column sits
at the east edge of the logic block. Lane m serves telltales 2m and 2m+1. It holds their origins, keeps its own position
counters, driven by its copy of data enable, line start and frame start at edge 2, and matches the position against both
rectangles at edge 4. The template of telltale 2m fills words 0 to 255 of the memory and that of telltale 2m+1 words 256
to 511, with word w of row r at 4r + w.

A mask word covers 16 pixels of a row. When the region match finds the first pixel of a word inside the rectangle of a
telltale that is active in the pixel's frame, the lane asks the read port for that word in the cycle after the pixel's
edge 4, the pixel's cycle. A fetch served in that cycle is sampled by the memory at edge 5 and delivered after the
falling edge that follows. The template read register captures it at edge 6, on which the memory's read clock also
pulses (see Memory pin timing), and a word buffer at edge 7. A fetch must be served in its pixel's cycle or in the next,
when its word buffer loads at edge 8, because the class selection at edge 9 is timed for the later case.

The read port serves one request a cycle, a fetch or a register read of a template word, in this order:

1. a template read that has already waited four cycles, where every fetch that it holds back belongs to a pixel of a
   line of one or two pixels,
2. fetches left over from the previous cycle, telltale 2m before 2m+1,
3. fetches of this cycle, telltale 2m before 2m+1,
4. a template read.

A fetch left over from the previous cycle that is not served is dropped. A frame-start pixel that fetches for both
telltales drops the previous frame's leftovers instead of serving them, because a leftover served first would leave
one of the new frame's two fetches without a cycle. That leftover belongs to the last pixel of a frame whose last line
has 17, 33 or 49 pixels (or one pixel), and both telltales have ``X = 0``. A leftover at any other frame-start pixel is
served like any other, and the new frame's single fetch is served in the next cycle. When both telltales reach the
first pixel of a word in the same cycle, the word of telltale 2m loads its buffer at edge 7 and that of 2m+1 at edge 8.

A lane knows whether a pixel's line has one or two pixels at the pixel's edge 4, because data enable stays high through
a line, so a line has ended at the first edge that brings no pixel or a line start. At edge 3 the pixel's position, the
copy stage and the lane inputs hold three consecutive edges. A pixel at column 0 is in a short line when either of the
next two edges ends its line, and a pixel at column 1 when the next edge does. The flag follows the pixel to the match
stage and then to its leftovers. A waiting template read therefore takes the port only where the fetches that it
displaces belong to lines that fail their frame, and elsewhere waits for a cycle without a fetch.

Each telltale has two word buffers, and each of its fetches takes the buffer that its previous fetch did not, whether it
is served or dropped, so that a word that arrives early never overwrites the word whose pixels are still being selected.
Each pixel carries the buffer of its word from edge 6 to edge 8. A buffer holds a valid flag, which a served fetch sets
when it loads the buffer, and a dropped fetch clears at edge 7 of its pixel. The class selection at edge 9 picks the
pixel's two bits from its buffer, so every pixel is classed by its own row and column for any line length and blanking.
It gives the don't-care class to a pixel whose buffer is not valid, which covers the pixels of a dropped fetch's word in
that line, from rectangle column 16w to 16w+15 or to the end of the line, and to a telltale that is not active in the
pixel's frame.

A lane returns four bits for each telltale: in rectangle, last pixel of the rectangle, and the class. Every lane
registers them at edge 10, and they reach the class decode in the checker within the next cycle.

The ``ENABLE`` copy made at edge 1 of the frame-start pixel is wired to the lanes, two bits to each, and a lane takes
its bits at edge 3 of that pixel, when its own copy of the frame start passes. A lane fetches only for telltales that
are active in the pixel's frame. Because a word is fetched when its first pixel reaches the region match, the first word
of a row or of a frame is never fetched before its telltale is active. This holds for a rectangle at origin (0, 0) as
well, whose first word is fetched by the frame-start pixel itself. Fetching a word ahead of use would have had to read
the first word before the frame start, while its template could still be written.

In lines of 64 pixels or more each telltale fetches at most once in 16 cycles, so at most two of every 16 cycles are
fetches. While lines of three or more pixels follow each other, the port is busy for at most four cycles in a row, as
with both telltales at ``X = 0`` in lines of 18 pixels. Two fetches of one telltale in consecutive cycles need a line
whose last pixel and the next line's first pixel both start a word, so the telltale's ``X`` is 0 and the line has 1,
17, 33 or 49 pixels. A fetch can therefore be dropped only in a line of one or two pixels, or in the line after such a
line or after a line of 17, 33 or 49 pixels while both telltales of the memory have ``X = 0``, within one frame, and at
the last pixel of a frame whose last line has 17, 33 or 49 pixels while both telltales have ``X = 0``. Every active
telltale fails a frame that holds such a short line, by its geometry fault or because no rectangle is scanned to its
end.

A template read waits at most nine cycles. The longest wait comes at origins 0 and 1: a read that takes the port in a
run of one-pixel lines leaves a leftover behind it, and the lines of three pixels that follow keep the port busy until
their first cycle without a fetch. ``make lane-port-search`` models one lane's port cycle by cycle and searches every
sequence of pixels, line starts, frame starts, rows in or out of each rectangle and template reads, for 635 pairs of
origins, from which every other pair differs only by pixels that fetch nothing. It finds no dropped fetch outside the
list above and no longer wait. Run on release 1.9's rule, it
finds the drops of a waiting read in the first line of a frame and of the frame-start rule at a free port.

The read-write port only writes. The memory's read data may drive at most 27.6 fF, so the template read registers must
stand within 100 um of the ``dout1`` pins. A placement step moves them there after global placement (see Floorplan, and
Hawkmoth-TTV design review, row R2).

Memory pin timing
~~~~~~~~~~~~~~~~~

Port 0 of each memory only writes and port 1 only reads, and each runs on its own gated clock. ``write_issued`` is a
reset flip-flop in each lane, and ``read_valid_issued`` is the read tag that also enables the template read register.
Gating keeps the memories' clock power to their access rate. In the sustained workload of the testbench a memory is
selected for reads in 594 of 214,847 cycles (0.28%) and for writes in 512 (0.24%), as counted in run t23-a. In the
table, edge n is the ``pclk`` edge of an access. A write is sampled at the edge after the lane's bus stage registers a
template write for the lane, and a read at the end of each cycle in which the read enable is high, which is edge 5 for a
fetch. ``web0`` is tied low and ``dout0`` is left open.

.. list-table::
   :header-rows: 1

   * - pin
     - connected to
     - timing
   * - ``clk0``
     - write gate, enabled by the write enable, ``write_issued`` or reset
     - pulses at edge n and at edge n+1
   * - ``csb0``
     - inverted write enable
     - sampled at each rising edge of ``clk0``, low at edge n, and at edge n+1 high unless a write follows
   * - ``addr0``
     - word address of the lane's bus stage
     - sampled at edge n
   * - ``din0``
     - write data of the lane's bus stage
     - sampled at edge n and written in the low phase that follows
   * - ``wmask0``
     - tied to 1111
     - every write fills the whole word
   * - ``clk1``
     - read gate, enabled by the read enable, ``read_valid_issued`` or reset
     - pulses at edge n and at edge n+1
   * - ``csb1``
     - inverted read enable
     - sampled at each rising edge of ``clk1``, low at edge n, and at edge n+1 high unless a read follows
   * - ``addr1``
     - fetch address of either telltale, or the address of a template read
     - sampled at edge n
   * - ``dout1``
     - template read register
     - driven after the falling edge that follows edge n and held until the next read, captured at edge n+1

Edge n+1 closes the access. The closing edge is needed because the memory latches its chip select at a rising edge and
drives its word line, write drivers and sense enable in the low phase of its clock for as long as the latched select
holds. Without it, the last template write of a memory would keep its word line and write drivers on, and the row of the
last fetch would stay selected through every idle stretch. Neither the memory's simulation model nor the sign-off checks
show this, because they look only at the select pin. The memory clock check (``make memory-clock-check`` on the RTL,
``make memory-clock-netlists`` on the final netlists) binds a monitor to every memory port and fails on an access that
its port clock does not close. It runs without delays, with the ``pclk`` port standing in for the clock at the gates,
so it does not see the clock tree's delays. With the closing edge the memory sees the same clock edges around
every access as on a free-running clock, and its latched select is deasserted at the edge after each access. For a read
it is the edge at which the template read register takes the data, so it adds no cycle. When reads follow in consecutive
cycles, the read gate stays open and only the last of them is followed by a closing edge. When both telltales of a
memory fetch in the same cycle, the read clock pulses at edges 5 and 6 for the two reads and at edge 7 to close them,
the template read register loads at edges 6 and 7, and the word buffers at edges 7 and 8.

Both memory gates are also open while the ``pclk`` domain is in reset. A reset asserted in the cycle after an access
clears ``write_issued`` and ``read_valid_issued`` at once, and the port still gets its closing edge, because every
select is high in reset.

Lane bus
--------

The configuration registers reach the lanes over one lane bus, which passes from lane to lane with a register stage in
each. It carries writes (lane select, word address and data) for template words and origins, read requests, and a 32-bit
read return that passes back the same way. A write over the lane bus is answered to the register port only after the
lane has taken it, so that any later access, a write of ``ENABLE`` included, is performed after the word is in the
memory.

Only the lane bus, the position copy with the ``ENABLE`` copy, and the class bits pass between the logic block and the
lanes. At 20 telltales these are about 185 wires: 48 for the bus, 33 for its return, 3 for the position copy, 20 enable
bits and 80 class bits.

Checker
-------

The checker holds, for each telltale, the selection of its plane, the colour difference, the occlusion test and the
class decode. The four planes' ARGB words, with the alpha already forced to 0 where a plane does not cover the pixel,
and their levels in the z-order are delayed from edge 2 through edges 3 to 8. Between edges 8 and 9 each telltale
selects its plane, takes the differences of the four channels from its template colour and the larger of each pair, and
compares the alpha of every plane above its own level with its occlusion threshold. The largest of the four differences
is registered at edge 10. Between edges 10 and 11 the class decode meets the class bits from the lanes, compares the
largest difference with the tolerance, and reduces the checks to one-bit results, which travel on to edge 13.

The tap is registered at edge 12 and compared with the prediction once for all telltales. At edge 13 each telltale's
mismatch combines that compare with its one-bit results, following the classes in Hawkmoth-TTV interface, section
Telltale checks.

Counters and outputs
--------------------

The frame start travels from edge 1 to edge 13 in a chain of registers beside the pixel pipeline, together with the
geometry fault of the frame that it closes. Each telltale counts its mismatches in a 13-bit counter at edge 14. When the
frame-start pixel reaches edge 14 it closes the open frame and opens the next, ``ACTIVE`` takes the ``ENABLE`` copy of
the new frame, and ``fail_vec`` takes the verdicts of the closed frame. A frame's verdicts follow Hawkmoth-TTV
interface, section Counters and verdicts. The last-pixel bit from the lanes marks a rectangle that was scanned to its
end. The strobe register at edge 15 rises on the first threshold crossing in the open frame. ``fail_vec`` is registered
at the south pins, and ``irq`` is kept by the configuration registers from ``IRQ_STATUS`` and ``IRQ_MASK``.

Frame watchdog
--------------

If frame starts stop, no frame is closed and ``fail_vec`` and ``fault_strobe`` would go on reporting a good display. The
frame watchdog counts ``pclk`` cycles from the opening of the frame at the counter stage, which is edge 14 of the
frame-start pixel. The frame is closed as failed for every active telltale on the edge ``WATCHDOG.LIMIT`` cycles after
its opening, and ``fault_strobe`` is raised and held until the next frame start. The reset value, 2,097,152 cycles or
23.6 ms, is about 1.4 periods of a 60 Hz frame of 1,480,000 cycles, which catches a single missing frame start. The
watchdog counts ``pclk`` cycles and cannot see a stopped pixel clock. In revisions 0x03 and 0x04 the closure also ends
the telltales' enables (see Watchdog release).

Writes to an enabled telltale
-----------------------------

A write to a telltale's settings or template is refused while its ``ENABLE`` or ``ACTIVE`` bit is 1, as listed in
Hawkmoth-TTV interface, section Register port. Together with the just-in-time fetch this keeps the write port away from
every word that a fetch can read. ``ENABLE`` is set before the frame start that activates the telltale, and from then on
writes are refused. ``ACTIVE`` falls only when the frame-start pixel reaches edge 14, when every pixel of the earlier
frame has left the lanes, or in revisions 0x03 and 0x04 at a watchdog closure, which stops the closed frame's fetches
first (see Watchdog release). A write that was accepted earlier has reached the memory before its answer, because the
lane bus answers only after the lane has taken it.

Register crossing
-----------------

The register port and the ``rclk`` half of the crossing are the only logic in the ``rclk`` domain. An access crosses to
``pclk`` and back through one four-phase handshake. The ``rclk`` side raises a request level, which reaches ``pclk``
through a two-flop synchronizer. The ``pclk`` side performs the access and raises an acknowledge level, which returns
through a two-flop synchronizer. The ``rclk`` side then pulses ``reg_ack`` and drops its request, and the ``pclk`` side
drops its acknowledge when it sees the request low. A new access is taken only when the acknowledge has returned low and
``reg_req`` has been sampled low for at least one cycle after the last ``reg_ack``.

The write flag, address and write data cross as a qualified bundle in holding registers of the ``rclk`` domain, and the
read data and error bit return in holding registers of the ``pclk`` domain. These registers have no reset. Each loads
only in a phase of the handshake in which the other domain cannot be sampling it. The address and write data load when
the handshake is idle on both sides, and the read data and error bit load before the acknowledge rises. They are stable
for at least two cycles of the receiving clock before they are used, and need no synchronizer.

A read of a template word takes the longest. Counted from the ``rclk`` edge that takes the request, with one cycle more
at each synchronizer for a metastable first flop, the request reaches ``pclk`` within three cycles. The ``pclk`` side
takes it, and the configuration registers decode it and put it on the lane bus, in three edges. It reaches lane m after
m + 1 lane bus stages, waits at most nine cycles for the read port (see Template lanes), is sampled by the memory at the
end of the cycle in which it is served and captured one edge later, and returns through m + 1 return stages. The answer
and the acknowledge level take two more edges. For lane 9 this is 39 ``pclk`` cycles. The acknowledge reaches ``rclk``
within three cycles, and ``reg_ack`` rises on the next edge. A request sampled while the previous handshake is still
returning to idle waits at most four ``pclk`` and two ``rclk`` cycles more. An access is therefore answered within 6
``rclk`` cycles and 43 ``pclk`` cycles of the edge that samples its request, 604 ns at 88.8 MHz and 550 ns at 100 MHz.
The bound of 40 ``rclk`` cycles (800 ns) in Hawkmoth-TTV interface, section Register port, holds down to a pixel clock
of 63.2 MHz.

A reset drops its own side of the handshake, and the other side returns to idle. Because the holding registers have no
reset and the ``rclk`` side waits for the ``pclk`` side to be idle before it loads them, a reset of one domain never
changes an address or data word while the other domain is using it. The ``pclk`` reset reaches the ``rclk`` side only
as data, through a two-flop synchronizer that gives the ``pclk``-ready flag, and the ``rclk`` reset clears that
synchronizer and those of the busy and answered levels. Every ``rclk`` register therefore sees the ``pclk`` reset on the
same edge. Once the flag has fallen, the ``rclk`` side answers an access in flight and every new access with ``reg_err``.
After a reset of the ``rclk`` domain alone the synchronizers fill again, and an access is neither taken nor refused until
they have, so that a request in the first cycle after the reset waits for the ``pclk`` side. The minimum reset lengths
are long enough for the other domain's synchronizers to see the reset and for both sides of the handshake to reach
idle.

Floorplan
---------

The outline is a rectangle of 1.6:1. The ten memories stand turned by 90 degrees (orientation R90), 416.54 um wide and
683.10 um tall, in two rows of five columns on the east side. Turned this way, the read data and read clock (``dout1``,
``clk1``) face west, and the write port and two read-address bits face east. The other read-address pins and the read
chip select lie on the north side of each memory, and the write clock, chip select and write enable on its south side,
where they face the bands and the middle channel. The floorplan scripts take the memory count from the netlist and place
two rows of half as many columns. They accept only an even count, so of the telltale counts that the RTL accepts, 12, 16
and 20 can be laid out.

The memories follow the lane bus in a serpentine order. Lane 0 stands in the south row of the westmost column and lane 1
north of it, lane 2 in the north row of the next column and lane 3 south of it, and so on, so that every hop of the bus
stays within one row or one strip.

.. list-table::
   :header-rows: 1

   * - space
     - width
     - use
   * - vertical channel between columns
     - 90 um
     - a lane strip of 50 um against the read face of the column to its east, whose 3 um next to the read pins are
       kept clear, and a routing halo of 40 um in front of the write face of the column to its west
   * - middle channel between the rows
     - 210 um
     - routing halo, crossed by the wires between the two lanes of each column, and where the wires between the logic
       block and the lanes turn into the channels
   * - north and south bands
     - 98.6 um
     - routing halos between the memory rows and the core edge
   * - east gap
     - 40 um
     - routing halo between the memories and the core edge
   * - logic block
     - 355.3 um
     - full core height on the west, up to a 3 um gap before the read face of the westmost column

The halos are the parts of the channels, bands and gaps kept free of cells by placement blockages, one for each column
from 3 um west of its read face to the next lane strip or the core's east edge. No row of cells narrower than 14 um is
left, because such rows get no tap cells. The middle channel is wider than its least 60 um. At 90 um, in run t20-d, 277
nets crossed it over column 1 against about 264 tracks, and after the clock tree global routing overflowed most around
it (run t20-k). At 210 um the overflow fell by about half on two placer seeds (runs t20-t5 and t20-t5s2), with the
outline and utilization unchanged, because the extra height comes out of the bands. On the outline fixed at the RTL
freeze the floorplan check measures channels of 89.92 and 90.38 um, a middle channel of 209.74 um and bands of 98.75 um,
since the memories stand on the site grid and on the met3 tracks of their pins.

The logic block holds the layer input registers along the west edge, next to their pins. In the placement of run t20-g1
the window decoder, the blend predictor and the checker lie in its north half under the tap and strobe pins, and the
counters, the configuration registers and the register port in its south half over their pins. Global placement aims at
a density of 0.65 over the whole block, the least that it accepts with every cell padded by two sites on each side, to
keep room for the local wiring of the logic block and the narrow strips, which route mostly upright (run t20-v). No
region is reserved for the cells of the ECO.

After global placement each template read register, with any buffer before it, is moved into the strip level with its
``dout1`` pin, and the placement is spread again around the moved cells. The rest of a lane stays where the placer put
it. Lanes 0 to 3 and 5 then stand mostly in the strip east of their memory, in front of its write face, lanes 4, 6 and 7
mostly at their read face, and lanes 8 and 9 in their own strip (run t21-l0). A lane has about four times as many nets
towards the lane bus and the write ports as towards its read face. The westmost column has no strip of its own, because
the logic block fills that area at the placement density and a strip there does not fit the frozen outline (run record
t21-l), so its two lanes take the next column's read-face strip and push the later lanes east. The floorplan check
prints each lane's share of cells at its read face and its mean distance to the read pins, and fails below 6% or beyond
700 um, the figures that the routed placement reaches, which a lane keeps through its 32 read registers alone.

Outline
~~~~~~~

The scan-inserted standard-cell area ``A`` must fill 46% of the core less the memories and halos. Each memory column is
closed to cells over the full core height, from 3 um west of its read face to the next lane strip or the east edge. The
free area is therefore the core height ``H`` times the core width ``W`` less the closed width

.. math::

   K = C w + (C - 1)(90 - 50 + 3) + 40 + 3

where ``w`` is the turned memory's width and ``C`` the column count. The core width follows from the ratio,
``W = 1.6 (H + 2 m_y) - 2 m_x``, with ``m_x`` and ``m_y`` the margins between die and core. The free area ``(W - K) H``
must be ``A / 0.46``, which gives

.. math::

   H = \frac{-b + \sqrt{b^2 + 6.4 A / 0.46}}{3.2}, \qquad b = 3.2 m_y - 2 m_x - K

The core must also hold the stack of two memory rows and the middle channel with bands of at least 20 um, and the height
beyond the stack goes to two equal bands.

With five columns ``K`` is 2,297.70 um, and the margins are 2.30 and 2.72 um. The scan-inserted netlist of the RTL
freeze has ``A = 443,464 um²``, so ``A / 0.46`` is 964,052 um² and ``H`` is 1,773.28 um, 1,773.44 um on the 2.72 um
rows. The core is then 2,841.42 um wide on the 0.46 um sites, and the die 2,846.02 by 1,778.88 um, an area of 5,062,728
um². The stack with a 210 um middle channel is 1,576.20 um tall, which leaves 98.62 um for each band. The free width of
543.72 um holds the logic block and four lane strips of 47 um open width, so the logic block is 355.72 um wide, and
355.34 um in the layout.

The outline is fixed from the RTL freeze on. The floorplan check (``make check-floorplan``) prints this derivation from
the freeze's cell area, which the flow settings hold as ``FREEZE_CELL_AREA``, and holds the die in the settings to it.
It measures a free area of 963,581 um² (run t20-y). The mends of release 1.9 add cells inside the same outline, and on
release 1.10's floorplan the cells fill 47.22% of the free area at 88.8 MHz and 47.22% at 100 MHz (run t32-a), which
the check prints beside the freeze's figure.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - west
     - ``layer_argb``, ``layer_de``, ``layer_ls``, ``layer_fs``, ``pclk``, ``prst_n``
     - middle half of the edge on met3, the layer bus in bit order, which groups it by plane, with its controls,
       ``pclk`` and ``prst_n`` at mid-height
   * - north
     - ``tap_rgb``, ``fault_strobe``
     - over the logic block on met2
   * - south
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_err``, ``reg_rdata``, ``fail_vec``,
       ``irq``, ``rclk``, ``rrst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - under the logic block on met2
   * - east
     - none
     -

Each pin takes the centre of an equal slot of its stretch of edge. The west edge takes 133 pins in 894.9 um. The north
edge takes 25 and the south edge 125, each in the 338.1 um from 20 um east of the die's corner to 20 um short of the
westmost memory column. The block has 283 signal pins in all, and the floorplan check holds each to its side. Every
input and output is registered next to its pin, and no port has a combinational path through the block.

Power grid
----------

The block has one supply pair, the nets ``VDD`` and ``VSS``, which connect the cells' ``VPWR`` and ``VGND`` and the
memories' ``vccd1`` and ``vssd1``. Signals route on met1 to met4, and the grid uses met1, met4 and met5. The grid has
met1 rails along the cell rows, met4 straps of 1.6 um at a pitch of 27.14 um, and met5 straps of 1.6 um at a pitch of
27.2 um across the whole block. The met5 straps are the block's supply pins.

A turned memory's met4 supply ring runs east to west, parallel to met5, so met5 straps laid at an ordinary pitch would
cross none of it. After the grid is built, a script lays a met5 strap along the centre of each of the ring stripes
(``vssd1`` at 1.36 to 3.1 um from the memory's north and south edges and ``vccd1`` at 4.76 to 6.5 um) across the core,
with vias to the stripe of every memory in the row and to each met4 strap of its net that it crosses. The grid builder
cannot lay these straps, because it keeps parallel straps of the two nets further apart than the stripes are. The
regular met5 straps fill the space between the rings and keep 4 um clear of each stripe. In run t20-x the script laid 8
straps with 1,018 vias, and the floorplan check finds a via to met5 on every ring stripe and each supply net in one
piece.

Static IR drop is limited to 3% of each rail at ``tt_025C_1v80``, which is 54 mV on ``VDD`` and 54 mV on ``VSS``. Each
memory is taken at its access power at full read rate, given for each grade in Speed grades. The standard cells' current
comes from the activity of the sustained workload run of the testbench. The limit covers the block's grid from its met5
straps inward, and sign-off reads the drop with ideal supplies at the 61 strap pins of each net.

Timing
------

The port budgets are the block's targets, each taken as the larger of its nanosecond and percentage figures and rounded
up to 10 ps. They count from the mean arrival of the clock at the block's registers, since the controller's registers
sit on the same balanced SoC tree. The setup uncertainty is 3% of each period (0.338 ns on ``pclk`` at 88.8 MHz and 0.30
ns at 100 MHz, 0.60 ns on ``rclk``, 1.20 ns in ``shift``), and the hold uncertainty is 50 ps. Each port is driven by a
``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF in the constraints. The table gives the budget outside the block and
the time left inside after the uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share of period
     - 88.8 MHz, outside
     - 88.8 MHz, left inside
     - 100 MHz, outside
     - 100 MHz, left inside
   * - layer bus
     - ``pclk``
     - 40%
     - input 4.51 ns
     - 6.41 ns
     - input 4.0 ns
     - 5.70 ns
   * - ``tap_rgb``
     - ``pclk``
     - 65%
     - input 7.32 ns
     - 3.60 ns
     - input 6.5 ns
     - 3.20 ns
   * - ``fault_strobe``
     - ``pclk``
     - 65%
     - output 7.32 ns
     - 3.60 ns
     - output 6.5 ns
     - 3.20 ns
   * - ``fail_vec``, ``irq``
     - ``pclk``
     - 45%
     - output 5.10 ns
     - 5.82 ns
     - output 4.5 ns
     - 5.20 ns
   * - register port inputs and outputs
     - ``rclk``
     - 50%
     - 10.0 ns
     - 9.40 ns
     - 10.0 ns
     - 9.40 ns
   * - ``scan_in``, ``scan_out``
     - both, in ``shift``
     - 40%
     - 16.0 ns
     - 22.8 ns
     - 16.0 ns
     - 22.8 ns

.. list-table::
   :header-rows: 1

   * - corner
     - use
   * - ``ss_100C_1v60``
     - setup in both modes
   * - ``ff_n40C_1v95``
     - hold in both modes
   * - ``tt_025C_1v80``
     - power and IR drop

Cells and wires are derated by 5% at every corner. The memory has a typical Liberty view only, which is used at every
corner with a 10% derate. Every figure that involves the memories is therefore an estimate. The transition limit is 1.5
ns on every net, the cell library's own limit at the slow corner. The memory's view limits its address and mask pins to
0.04 ns, which no cell meets. The layout flow holds these pins to 0.5 ns, the limit that the view gives its other pins,
and sign-off holds them to the design limit. The constraints set no separate limit on clock paths. The clock tree
builder aims at 0.2 ns at the slow corner, and sign-off holds the clock slew at the register clock pins to 150 ps at the
typical corner.

The enables of every clock gate, the memory gates included, are timed against the clock at the gate by the gate's own
setup and hold.

The paths between ``pclk`` and ``rclk`` in the register crossing are bounded by a maximum delay of one ``pclk`` period,
11.26 ns or 10.0 ns by speed grade, and their hold is not timed, because the holding registers are stable for two cycles
of the receiving clock before they are used. The reset pins are bounded the same way, because they feed their
synchronizers asynchronously and only the release is timed inside the block. In ``func`` no path from ``scan_in`` is
timed, because no flip-flop takes its scan input while ``scan_en`` is 0. In ``shift`` no path from a functional input or
to a functional output is timed, because every flip-flop takes its scan input and the tester does not strobe those
outputs. The design has no other timing exception in the sign-off modes.

The layout flow times one merged mode in which both scan controls are free, so that the scan paths are timed and their
hold repaired beside the functional paths. There no path starts at ``scan_mode``, which is set before a test and held
until it ends, and ``scan_en`` has no input delay, because the tester changes it at least one shift cycle ahead of the
next clock edge. Sign-off times each mode on its own, on extracted parasitics.

Speed grades
------------

The block is built at two pixel clocks from the same RTL, the same synthesized netlist and the same floorplan: 88.8 MHz
(11.26 ns) and 100 MHz (10.0 ns). The variable ``GRADE`` (88.8 or 100) selects a grade. Each grade's figures are written
in ``constraints/grades.sdc`` as its limits state them. They are not computed from the period, because the 88.8 MHz
figures are rounded up and exact shares of 11.26 ns would fall below them. Besides the period, its uncertainty, the port
budgets and the crossings' maximum delay (see Timing), the grades differ in these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - workload power goal at typical
     - 85 mW
     - 95 mW
   * - each memory's access power at full read rate
     - 3 mW (1.67 mA)
     - 3.4 mW

The register port, the scan shift, the hold uncertainty and the clock slew limit of 150 ps are the same at both grades.
Synthesis reads the 88.8 MHz constraints for both grades, so the two grades lay out one netlist and share the ECO's
netlist and register comparison. Both grades keep the outline, memory places, pins and supply straps of release 1.1.
Each configuration's sign-off compares its abstract with release 1.6's, which is release 1.1's with its met5 obstruction
opened at the straps' ends (Hawkmoth-TTV integration notes, section Abstract).

The layouts of the two grades differ from placement on. At 88.8 MHz with the spare bank, repair keeps 0.1 ns of setup
slack in hand, because a metal-only ECO cannot size the base's cells. At 100 MHz, repair after the clock tree and after
global routing keeps 0.4 ns in hand. The 100 MHz margin was set while the ECO still rebuilt two read bits of the
register read multiplexer, one of the slowest paths, whose new cells cost that path up to 0.5 ns on the first layouts
(run records t24-s and t24-c). The revision strap has since taken that logic out of the ECO. The margin is kept, and
neither grade was laid out without its margin.

Run record t33-r gives the sign-off figures of the four revisions of both grades.

ECO
---

The ECO makes edge-class pixels count as mismatches when any channel differs from the template colour by more than twice
the tolerance. It lands in the class decode and colour compare between edges 10 and 11, where the largest channel
difference of each telltale is already registered. An edge pixel fails when that difference, halved and rounded up,
exceeds the tolerance, which holds exactly when the difference exceeds twice the tolerance. The half fits eight bits, so
a tolerance of 128 or more never fails an edge pixel. The class decode takes that compare for edge pixels and the old
one for core pixels. The ECO adds no flip-flop, and it sets the revision field of ``ID`` to 0x02 (see Revision strap).
The RTL change is a patch that is applied to a copy of the RTL. Synthesis of the checker alone at 20 telltales
(``make eco-trial``) counts 8,628 cells before the patch and 8,916 after it, 288 cells added and no flip-flop, inside
the limit of 300 cells added or moved. The trial draws the whole checker anew, so its difference is not the layout ECO's
count.

Memories, pins, grid and clock tree stay frozen. The ECO is a script on the routed database of the base revision, proved
equivalent to the changed RTL, and both revisions are handed over. It moves strap bits 0 and 1 (see Revision strap), and
its changed registers are the 20 mismatch registers of the checker. Its patch adds, beside each telltale's old logic,
the edge compare and the choice of edge pixels, taking the compare from the patched RTL and building it for area as a
chain of majority gates.

Both grades make the patch from spares (see Spare bank and metal-only ECO). The stage's figures at each grade are
given in ECO revision, section Result.

Revision strap
~~~~~~~~~~~~~~

The revision field of ``ID`` (bits 15:8) comes from the revision strap ``u_regs.u_revision_strap``, eight tie cells
(``sky130_fd_sc_hd__conb_1``), one for each bit. Each tie cell has a high output (``HI``) and a low output (``LO``). The
read term of each bit in the register read multiplexer is connected to the output that gives the revision's value, and
the other output is left open. The base revision connects bit 0 to ``HI`` and bits 1 to 7 to ``LO``, which gives 0x01.
The ECO revision's 0x02 moves bits 0 and 1 (``ID`` bits 8 and 9) to the other output of their own tie cells, a change in
the contact (``mcon``) and metal layers alone. Revision 0x03 moves bit 1 of the base, and 0x04 moves bits 0, 1 and 2
of 0x03. The value is a parameter of the strap. The build sets it in each revision's copy of the RTL after that
revision's functional patches, on the strap's one line, because the edge rule's patch and the watchdog release's patch
would otherwise both change that line. Both speed grades synthesize the same RTL.

Synthesis keeps the strap's cells as instantiated (dont_touch), so that their constants are not folded into the read
multiplexer. The floorplan step's tie fan-out repair would give each read term a tie cell of its own and remove every
strap cell, since each has an unused output. A step before that repair therefore holds the eight cells and the nets of
both their outputs with dont_touch (``flow/revision_strap.tcl``), and fails unless it finds all eight.

Before the register comparison of the two revisions, each strap bit whose value differs between the base's and the
patched RTL's synthesized netlists is listed as a move and applied to a copy of the base netlist, so that the revision
field is not seen as a change of the read-data registers. Each ECO stage moves the listed bits in the database before it
reads the patch (ECO revision, section Layout). The comparison and both stages fail when a read-data register
(``access_rdata``) is still listed as changed, so the read logic of ``ID`` is never rebuilt.

``make check-strap`` finds the eight cells by name (``u_regs.u_revision_strap.g_bit[i].u_tie``) in the synthesized
netlist, the floorplan and the placed design, each a tie cell with one output on its read term alone and the other open,
and holds the value to 0x01. It runs in CI at both grades. ``make check-strap-final``, part of ``make signoff``, holds
the final layout to 0x01 and the ECO's layout to 0x02, and ``make fix-strap`` and ``make eco-fix-strap`` hold the fix
layouts to 0x03 and 0x04. ``make check-strap-cases``, in CI, must fail on a netlist without
the cell of bit 3 and on a wrong expected value. The testbench accepts either revision's ``ID`` in the base runs and
checks the edge rule that goes with it, and only run ``eco`` requires 0x02, so the strap check alone holds the base
layout to 0x01.

Watchdog release
----------------

Revisions 0x03 and 0x04 end every telltale's enables at a watchdog closure, so that ``ACTIVE`` reads 0 and the
telltales can be reloaded while the display is stopped. Revision 0x03 is the base with this change and 0x04 the ECO
revision with it. The change is the patch ``eco/watchdog_release.patch``, which the build applies to a copy of the RTL
(after the edge rule's patch for 0x04), and it touches the verdict stage, the lanes and their wiring. Revision 0x03
is made by the ECO that adds cells on the routed layout of 0x01, with base layers of its own, and 0x04 by the edge
rule's metal-only ECO on the routed layout of 0x03 (ECO revision, section Watchdog release). Release 1.7's attempt to
make both in metal alone on the layouts of 0x01 and 0x02 missed timing at both grades (run record t29-b).

The frame's enables are held in two places. The verdict stage's copy, ``active``, drives ``ACTIVE`` and the write lock,
and is loaded at edge 14 of the frame-start pixel. Each lane's copy, ``frame_active``, gates its fetches and class
selection, and is loaded at edge 3, eleven edges earlier. Its later stages (``match_active`` at edge 4 and
``active_delay`` up to edge 8) follow it. With the patch, the watchdog closure on edge X = n+L+14 clears both copies
unless a frame-start pixel was sampled on edges n+L+1 to n+L+11, and then keeps both. Such a pixel has loaded the lanes
with its own frame's enables at its edge 3, on X or earlier, and clearing them would let that frame pass unchecked,
with no fetch and every class read as don't-care (Hawkmoth-TTV design review, row U1). Clearing ``active`` alone would
unlock telltales that a lane can still fetch (row U4). The verdict stage sees these pixels in its frame-start markers 0
to 10 in the cycle before X. A frame-start pixel sampled on n+L+12 or later reaches the lanes after X and loads them as
usual, so every frame that opens after the closure is checked with its own enables.

.. list-table::
   :header-rows: 1

   * - event, revisions 0x03 and 0x04
     - edge
   * - watchdog closure with no frame-start pixel on n+L+1 to n+L+11, ``active`` and ``frame_active`` cleared
     - X = n+L+14
   * - last write decode that sees the closed frame's ``active``, and so refuses a locked telltale
     - X
   * - first write decode whose lock follows ``ENABLE`` alone
     - X+1
   * - last fetch address of the closed frame sampled by a memory
     - X+1, or X+2 for the second telltale of a lane
   * - first template write accepted after the closure, sampled by lane 0's memory
     - X+4 at the earliest, lane m's at X+4+m
   * - watchdog closure with a frame-start pixel on n+L+1 to n+L+11, both copies kept
     - X
   * - that pixel's frame opens, ``active`` loaded with its enables
     - edge 14 of that pixel, X+1 to X+11

After a closure that clears both copies, no fetch reads a word that a write accepted after the closure has reached.
After a closure that keeps them, ``active`` holds the closed frame's enables until the next frame opens and then that
frame's, as at any frame start. When that frame took the closed frame's enables, because its frame start came within
12 edges of the closed frame's (see Hawkmoth-TTV interface, section Enabling telltales and committing settings), the
two sets are equal and the lock holds throughout. That needs a watchdog limit of 11 or less. When the frame took its
own copy of ``ENABLE``, on edge 1 of its frame-start pixel, a telltale in its set has ``ENABLE`` at 0 only when
software cleared ``ENABLE`` after that edge, and ``active`` locks it again from the frame's edge 14, so a write to it
would be decoded at most 14 edges after the ``ENABLE`` write. Two accesses in turn are decoded at least 15 edges apart,
because the handshake between them takes at least seven ``pclk`` and four ``rclk`` cycles (see Register crossing),
159 ns at 88.8 MHz and 150 ns at 100 MHz, so such a write is refused with a margin of one edge at both grades. This is
the rule of every frame start, with or without a watchdog closure before it. This bound of 15 edges holds while seven
``pclk`` cycles and 80 ns span more than 14 periods, that is for a ``pclk`` period below 11.43 ns (87.5 MHz). At a pixel clock below its grade's,
software therefore reads ``ACTIVE`` as 0 between the write that clears ``ENABLE`` and the write to the telltale
(Hawkmoth-TTV interface, section Watchdog closure in revisions 0x03 and 0x04). Each of the two handshakes then spans
more than seven ``pclk`` cycles, so the write is decoded at least 16 edges after the ``ENABLE`` write at any pixel
clock.

Bench run ``release`` simulates the margin. With a frame-start pixel sampled on edge n, it clears a telltale's
``ENABLE`` with a write decoded on each edge from n-2 to n+11, and sends a template write to that telltale as soon as
the register port takes one. In the project's own runs a bench model bound into the design records the edge of each
decode, and fails any template write that reaches a lane whose ``frame_active`` or ``match_active`` holds the
telltale.

.. list-table::
   :header-rows: 1

   * - ``pclk`` period, ``rclk`` 20 ns
     - smallest gap between two decodes in turn
     - template write after an ``ENABLE`` write decoded on n, the earliest that the copy does not see
     - margin
   * - 11.26 ns
     - 16 edges
     - decoded 2 edges after ``active`` takes the copy, refused
     - 2 edges
   * - 10 ns
     - 18 edges
     - decoded 4 edges after ``active`` takes the copy, refused
     - 4 edges

The gaps are taken over about 740 pairs of accesses in the run. At 88.8 MHz the testbench's ``rclk`` slides through
its phases to ``pclk``, while at 100 MHz it keeps one phase, so other phases at that grade rest on the bound of 15
edges above. The same run repeats the case with watchdog limits of 1 and 11 and a second frame start on edge n+12,
which takes the closed frame's enables and keeps them in the lanes at the closure. Release 1.7's form of the patch,
which cleared ``active`` at every watchdog closure, accepts a template write decoded on X+1 to n+26 there, while the
lanes still hold the telltale, and fails the case.

The lanes' later stages still hold the closed frame's enables for up to five edges after X. They only select classes
for pixels of the closed frame, which no counter takes, because the verdict stage stops counting at the closure.

Spare bank and metal-only ECO
-----------------------------

Both grades carry a bank of spare cells in their base, so that the ECO revision is made in metal and via layers alone
and both revisions share the masks of the base layers. The bank is a setting of each grade, ``SPARE_BANK_88.8`` and
``SPARE_BANK_100`` in the top Makefile, which sets ``SPARE_BANK`` for the flow, and both are 1. With 0 the base holds no
spares and the ECO revision adds its own cells (ECO revision, section ECO that adds cells). That setting rebuilds the
layouts of release 1.4 DEF for DEF at both grades (run record t27-b).

The bank goes into the base in two steps. A general set of common gates and eight spare flip-flops are added after
global placement, because the flip-flops must be in the clock tree and the scan chains. The spares on which the ECO's
patch is bound are added after detailed routing, on the sites where a trial of the metal-only stage put the patch's
cells on the same routed base. No step up to detailed routing reads the table of these spares, so a new table never lays
out the base again.

General set and spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The general set serves a fix that the trial did not foresee. The flow's settings ``SPARE_GENERAL_GROUPS`` and
``SPARE_GENERAL_MASTERS`` give 12 groups spread over the standard cells, each placed round a cell taken at even steps
along the rows. Each group holds one ``inv_2``, ``buf_2``, ``buf_4``, ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``,
``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``maj3_2``, ``dlygate4sd3_1`` and ``diode_2``. Eight spare flip-flops
(``sdfxtp_1``), one for each scan chain, seven on ``pclk`` and one on ``rclk``, stand beside the general groups.

Every spare is named with the prefix ``spare_``. The gates and diodes of general group k are ``spare_g<k>_<n>``, and the
flip-flops are ``spare_f<k>``. The inputs of every four spares of a group are tied low by a tie cell of their own
(``sky130_fd_sc_hd__conb_1``), named ``spare_g<k>_tie<m>`` with the net ``spare_g<k>_tie<m>_lo``, and the outputs of the
spare gates are open. Each spare flip-flop has a tie cell of its own. The spare gates and diodes, the tie cells and the
tie nets are dont_touch, and no repair sizes, buffers or removes them. A spare flip-flop has its data input tied, its
clock pin on its clock's port net and its scan enable on that of the nearest scan flip-flop of the same clock. It is
left free, so that the clock tree builder takes it as a sink, and the stitching puts it into its chain, with its output
on the next flip-flop's scan input or on the chain's ``scan_out`` gate.

Trial and table
~~~~~~~~~~~~~~~

With the bank, the route stage saves the routed base as ``5_route_base``, and the build runs the trial of the metal-only
stage (``flow/spare_trial.tcl``) on a copy of it in a folder of its own. The trial lays out the ECO's patch on free
sites of the saved base, with the base's cells locked, and repairs it on the global route estimate (ECO revision,
section Metal-only revision, gives its steps). It removes no cell of the base, so the old logic of the changed
registers stays in place and drives nothing. It lists each patch cell's name, master, site and orientation, the nets of
its pins, every pin of the base that it reconnects, and the estimated setup slack of each of the 20 changed registers.
Beside each cell it places an alternate of the next stronger drive of the same kind, where the library has one, and each
cell and its nearest unpaired neighbour within 30 um share a tie cell, which holds both cells and their alternates.

``scripts/spare_mix.py`` writes the grade's table (``flow/spare_mix_88.8.txt`` or ``flow/spare_mix_100.txt``) from that
listing. Trial cell n becomes the spare ``spare_p<n>`` of the same master on the same site and in the same orientation,
its alternate becomes ``spare_p<n>a``, and each tie cell is named after the first spare that it holds,
``spare_p<n>_tie``, with the spares that it holds. The table begins with a digest of the saved base, a SHA-256 over each
component's name, master, place and orientation in its DEF. The writer sums the bank, which is the new spares together
with the general set and the flip-flops that the base already holds. It fails when the bank takes more than one point of
the free area defined in Outline. The build compares the table that it writes with the committed table and fails on any
difference, and ``make spare-mix`` writes the committed table of the grade in ``GRADE`` from the build's.

Spare step
~~~~~~~~~~

The spare step (``flow/spare_step.tcl``) adds the table's spares to the saved base. It fails when the saved base's
digest differs from the table's, when a cell other than filler stands on a spare's site, or when two spares overlap. It
removes the filler under the spares, puts each spare on its site, ties the spare's inputs to the ``LO`` net of its tie
cell (``spare_p<n>_tie_lo``), and holds the spares, the tie cells and the tie nets with dont_touch. Filler is then
placed again, the placement is checked, and the new tie nets are routed by incremental global routing and the detailed
router. The step writes ``5_route``, from which the final stage continues.

``scripts/check_spare_step.py`` compares the DEFs before and after the step. It fails when a base cell was moved,
resized, reoriented or removed, when a cell other than a spare or filler was added, when a base net was reconnected,
when a pin, row or supply net changed, or when a new net connects anything but the new spares. It counts the filler
cells apart and lists the base nets whose routes changed. The floorplan check holds the spares to at most one point of
the free area, on the step's DEF and on the final layout.

Metal-only stage
~~~~~~~~~~~~~~~~

The metal-only stage runs on the final layout with spares. It takes the trial's listing from the same build, moves the
strap's bits, binds each trial cell to the free spare of its master on the cell's site, and connects the listed pins to
the trial's nets. It synthesizes, sizes and places nothing. Its repair can only move a bound cell to a stronger spare of
its kind or put a spare buffer in, one timed move at a time. The stage ends with a go or no-go on the extracted layout,
over the ECO's registers, the read-data registers of the revision field, the limits, the antennas and the spares used.
It fails when a cell of the base was added, removed, resized or moved, or when more than 300 spares were used. ECO
revision, section Metal-only revision, gives the steps.

Figures
~~~~~~~

The trial, the table and the spare step of each grade give the figures below (run t32-a). The trial's cell count and
slack are given in ECO revision, section Result.

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - trial's limit violations, with slew judged against 1.2 ns
     - 0
     - 10
   * - alternates and tie cells
     - 250 and 151
     - 241 and 149
   * - area of the patch's spares, alternates, tie cells, and general set with flip-flops
     - 2,325, 2,554, 567 and 1,757 um²
     - 2,474, 2,776, 559 and 1,757 um²
   * - bank, at most one point of the free area
     - 7,202 um², 0.75 points
     - 7,566 um², 0.79 points
   * - floorplan's cells with the bank
     - 47.97%
     - 48.01%
   * - spares and tie cells put on their sites by the spare step, filler cells replaced
     - 666, 951
     - 649, 1,014
   * - base nets rerouted by the spare step
     - 102
     - 149

The spare step's check passed at both grades.
