Hawkmoth-TTV interface
======================

Hawkmoth-TTV checks the warning telltales of an instrument-cluster display. It samples the four input planes of the
display controller's blender and, twelve clocks later, the blender's output for the same pixel. For each of
``TELLTALES`` telltale rectangles it compares the pixels with a stored 64x64 template, counts mismatches over a frame,
and reports a frame verdict, a fault strobe and an interrupt. This document defines what is seen at the ports and
registers. The block is built with ``TELLTALES = 20``. Every figure below that depends on it is written with ``T``.

Ports
-----

All pixel-side ports belong to ``pclk`` and all register-port signals to ``rclk``. Every input is sampled on the rising
edge of its clock, and every output is driven from a register clocked by the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``pclk``
     - in
     - 1
     -
     - pixel clock, 88.8 MHz
   * - ``prst_n``
     - in
     - 1
     -
     - asynchronous reset of the ``pclk`` domain, active low
   * - ``rclk``
     - in
     - 1
     -
     - register-port clock, 50 MHz, asynchronous to ``pclk``
   * - ``rrst_n``
     - in
     - 1
     -
     - asynchronous reset of the ``rclk`` domain, active low
   * - ``layer_argb``
     - in
     - 128
     - ``pclk``
     - the four planes, plane p in bits 32p+31 to 32p as A, R, G, B from the top byte down
   * - ``layer_de``
     - in
     - 1
     - ``pclk``
     - data enable, qualifies the other layer signals
   * - ``layer_ls``
     - in
     - 1
     - ``pclk``
     - line start, high with ``layer_de`` on the first pixel of a line
   * - ``layer_fs``
     - in
     - 1
     - ``pclk``
     - frame start, high with ``layer_de`` on the first pixel of a frame
   * - ``tap_rgb``
     - in
     - 24
     - ``pclk``
     - blended output, R, G, B from the top byte down
   * - ``fault_strobe``
     - out
     - 1
     - ``pclk``
     - fault strobe to the controller's safe-state multiplexer
   * - ``fail_vec``
     - out
     - T
     - ``pclk``
     - verdicts of the last closed frame, bit t for telltale t
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high
   * - ``reg_req``
     - in
     - 1
     - ``rclk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``rclk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``rclk``
     - byte address, bits 1 and 0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``rclk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``rclk``
     - one-cycle answer to an access
   * - ``reg_err``
     - out
     - 1
     - ``rclk``
     - with ``reg_ack``, the access was refused and had no effect, 0 otherwise
   * - ``reg_rdata``
     - out
     - 32
     - ``rclk``
     - read data, valid with the ``reg_ack`` of a read, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs, chain 7 on ``rclk``, chains 0 to 6 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs, 0 in functional mode

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The rest of this document describes functional mode.

Pixel interface
---------------

The blender delivers one pixel per ``pclk`` cycle in which ``layer_de`` is high, without backpressure. ``layer_ls`` and
``layer_fs`` are read only while ``layer_de`` is high. A pixel with ``layer_fs`` high also starts a line, whether or not
``layer_ls`` is high with it. Data enable must stay high from a line's first pixel to its last.

Each pixel gets a position. The column ``x`` is the number of data-enable pixels since the last line start, so the
line-start pixel has ``x = 0``. The row ``y`` is the number of line starts since the last frame start, so the
frame-start line has ``y = 0``. Pixels before the first frame start after a reset have no position and are ignored.

The blended output of the pixel sampled at the layer pins on edge n is sampled at the ``tap_rgb`` pins on edge n+12.
``tap_rgb`` has no qualifier of its own. It is read only for pixels that were sampled with ``layer_de`` high.

Frames
~~~~~~

A frame starts at a frame-start pixel and is closed by the next frame start, or by the frame watchdog. The frame start
that follows a reset closes nothing. The frame start that follows a watchdog closure opens a new frame and closes
nothing.

When a frame is closed by a frame start, its geometry is compared with the ``GEOMETRY`` register in force during the
frame. A geometry fault is found when the frame's line count differs from ``HEIGHT``, or when any of its lines has a
pixel count different from ``WIDTH``. A line's pixel count is the number of data-enable pixels from its line start to
the next line start or frame start.

The frame watchdog counts ``pclk`` cycles from the frame start of the open frame. When the count reaches
``WATCHDOG.LIMIT`` before the next frame start, the frame is closed as a watchdog closure. ``LIMIT = 0`` turns the
watchdog off. A changed limit applies at once to the open frame, and a limit at or below the cycles already counted
closes the frame on the second edge after the write is performed.

Blend prediction
----------------

A plane p covers pixel (x, y) when ``WINDOW_START.EN`` of plane p is 1, ``X0 <= x <= X1`` and ``Y0 <= y <= Y1``. The
``ZORDER`` register assigns a plane to each of four levels, level 0 at the bottom.

The base colour is the R, G and B of the plane at the lowest level that covers the pixel, taken as opaque, or the
``BACKGROUND`` colour where no plane covers it. The planes at levels 1, 2 and 3 are then blended over it in that order.
A plane's effective alpha is its own alpha when it covers the pixel and its level is above the base's level, and 0
otherwise. With the effective alpha ``a``, the plane's channel value ``s`` and the value so far ``d``, each of R, G
and B becomes

.. math::

   x = a s + (255 - a) d, \qquad d' = \left\lfloor \frac{x + 128 + \lfloor (x + 128) / 256 \rfloor}{256} \right\rfloor

which is x / 255 rounded to the nearest integer, exact for every x from 0 to 65025. An effective alpha of 0 leaves
``d`` unchanged. The value after level 3 is the prediction.

Telltale checks
---------------

Telltale t has a 64x64 rectangle whose top-left pixel is its origin (``TT_ORIGIN.X``, ``TT_ORIGIN.Y``), a plane
``TT_ORIGIN.PLANE``, an ARGB template colour, a tolerance, an occlusion threshold, a fail threshold and a template. The
template holds a class for each pixel of the rectangle.

.. list-table::
   :header-rows: 1

   * - code
     - class
     - a pixel of this class is a mismatch when
   * - 0
     - background
     - the prediction check fails
   * - 1
     - core
     - the colour, the prediction or the occlusion check fails
   * - 2
     - edge
     - never in revisions 0x01 and 0x03, and in revisions 0x02 and 0x04 when the colour check fails at twice the tolerance
   * - 3
     - don't-care
     - never

The three checks are made for each pixel inside the rectangle.

- Colour. The telltale's plane gives an ARGB word, whose alpha is taken as 0 where that plane does not cover the pixel.
  The check fails when any of the four channels differs from the template colour's by more than the tolerance.
- Prediction. The check fails when the prediction differs from the ``tap_rgb`` sample of the pixel.
- Occlusion. The check fails when a plane at a higher level than the telltale's plane covers the pixel with an alpha
  above the occlusion threshold.

Rectangles may overlap, and each telltale counts its own pixels.

Telltales 2m and 2m+1 share one template memory, whose read port fetches one template word a cycle as the pixels arrive.
A telltale can lose the fetch of a word only in a line of one or two pixels, or in the line after such a line or after
a line of 17, 33 or 49 pixels while both telltales of its memory have ``X = 0``, within one frame, and at the last
pixel of a frame whose last line has 17, 33 or 49 pixels while both telltales of its memory have ``X = 0``. The pixels
of that word in that line, from rectangle column 16w to 16w+15 or to the end of the line, then count as don't-care for
that telltale. Every active telltale fails a frame that holds such a short line, since its length differs from
``WIDTH``, or, where it equals ``WIDTH``, no rectangle is scanned to its end. Every other pixel, the first line of a
frame included, is classed by its own row and column.

In the revisions with the edge rule, 0x02 and 0x04 in the revision field of ``ID``, an edge pixel is a mismatch when any
of the four channels of the telltale's plane, with the alpha taken as for the colour check, differs from the template
colour's by more than twice the tolerance. A channel differs by at most 255, so at a tolerance of 128 or more no edge
pixel is a mismatch. Edge pixels take no prediction or occlusion check in any revision.

Four revisions are specified. They differ in two rules, the edge rule above and the release of the telltales at a
watchdog closure (see Enabling telltales and committing settings).

.. list-table::
   :header-rows: 1

   * - revision
     - name
     - edge rule
     - watchdog closure releases the telltales
   * - 0x01
     - base
     - no
     - no
   * - 0x02
     - ECO revision
     - yes
     - no
   * - 0x03
     - base with the fix
     - no
     - yes
   * - 0x04
     - ECO revision with the fix
     - yes
     - yes

Counters and verdicts
---------------------

Each active telltale counts its mismatches in the open frame in a 13-bit counter that stops at 8191. Every count starts
at 0 when a frame opens. When a frame is closed, each active telltale gets a verdict, and it fails when any of these
holds:

- its count exceeds ``TT_THRESHOLD.FAIL``,
- the pixel at (origin x + 63, origin y + 63) was not seen in the frame, so the rectangle was not scanned to its end,
- the frame had a geometry fault,
- the frame was closed by the watchdog.

An inactive telltale's verdict is pass. ``fail_vec`` holds the verdicts of the last closed frame from the closure until
the next one. The closure also sets ``IRQ_STATUS`` bit t of each failing telltale, stores each telltale's count in
``TT_LAST_COUNT``, and updates ``FRAME_COUNT``, ``PIXEL_COUNT`` and ``STATUS``.

Fault strobe
~~~~~~~~~~~~

``fault_strobe`` goes high when the count of any active telltale first exceeds its fail threshold in the open frame, and
stays high until the edge after that frame's closure. It also goes high on the edge after a watchdog closure and stays
high until the edge after the next frame opens. Output timing gives these edges.
When the tap sample on edge n makes a count exceed its threshold, the strobe register is set on edge n+3, so the strobe
leaves the block within four clock cycles of the pixel reaching the ``tap_rgb`` pins.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS`` is 1 with the same bit of ``IRQ_MASK``. A bit of ``IRQ_STATUS`` is
cleared by writing 1 to it. When a closure sets a bit in the cycle in which a write clears it, the bit stays set.

Output timing
~~~~~~~~~~~~~

Edges are counted from edge n, on which a frame-start pixel is sampled at the layer pins. That frame start closes the
open frame on edge n+14, and the frame it starts opens on the same edge. ``L`` stands for a nonzero
``WATCHDOG.LIMIT``. The frame that opens on edge n+14 is closed by the watchdog on edge n+L+14 when no frame-start
pixel is sampled on edges n+1 to n+L. A frame-start pixel sampled on edge n+L or earlier closes the frame itself. A
frame closed by the watchdog holds the pixels sampled on edges n to n+L-1, and the pixel sampled on edge n+L is not
counted. A
register write is performed on one ``pclk`` edge between the edge that samples its request and its ``reg_ack``.

.. list-table::
   :header-rows: 1

   * - output or register
     - event
     - edge
   * - ``fault_strobe``, ``STATUS`` bit 3
     - rise, when the pixel sampled on edge p takes a count past its threshold
     - p+15
   * - ``STATUS`` bit 0
     - a pending commit is taken by the frame start
     - n+1
   * - ``ACTIVE``
     - the frame opens
     - n+14
   * - ``STATUS`` bit 4
     - rise, when the frame opens after a reset or a watchdog closure
     - n+14
   * - ``fail_vec``, ``FAIL_VECTOR``, ``IRQ_STATUS``, ``irq``
     - closure by the frame start
     - n+14
   * - ``TT_LAST_COUNT``, ``FRAME_COUNT``, ``PIXEL_COUNT``, ``STATUS`` bits 1 and 2
     - closure by the frame start
     - n+14
   * - ``fault_strobe``, ``STATUS`` bit 3
     - fall, after a closure by the frame start, or at a frame start that follows a watchdog closure
     - n+15
   * - ``fail_vec``, ``FAIL_VECTOR``, ``IRQ_STATUS``, ``irq``
     - closure by the watchdog
     - n+L+14
   * - ``TT_LAST_COUNT``, ``FRAME_COUNT``, ``STATUS`` bits 1, 2 and 4
     - closure by the watchdog
     - n+L+14
   * - ``ACTIVE``, revisions 0x03 and 0x04
     - closure by the watchdog with no frame-start pixel sampled on edges n+L+1 to n+L+11, every bit to 0
     - n+L+14
   * - ``fault_strobe``, ``STATUS`` bit 3
     - rise, at the closure by the watchdog
     - n+L+15
   * - ``IRQ_STATUS``, ``irq``
     - write of 1 to a bit of ``IRQ_STATUS``
     - the edge on which the write is performed
   * - ``irq``
     - write to ``IRQ_MASK``
     - the edge on which the write is performed

The strobe stays high past edge n+15 only when the frame-start pixel itself takes a count past a threshold of 0. A
watchdog closure leaves ``PIXEL_COUNT`` unchanged. It leaves ``ACTIVE`` unchanged too in revisions 0x01 and 0x02, and
in revisions 0x03 and 0x04 when a frame-start pixel was sampled on edges n+L+1 to n+L+11. Frame starts on
consecutive pixels close their frames on consecutive edges, each with the records of its own frame. When the one pixel
of such a frame takes a count past its threshold, the strobe is high for one cycle, from edge n+15 to edge n+16. A
frame-start pixel sampled on edge n+L+1 opens its frame on edge n+L+15, one edge after the watchdog closure, and the
strobe is then high for that one cycle only.

A read of a value that changes on ``pclk`` edge e returns the new value when the ``rclk`` edge that samples its request
comes after edge e. It returns the old value when its ``reg_ack`` rises before edge e. Only a read whose request comes
before edge e and whose answer comes after it can return either, so a testbench needs a window of at most 40 ``rclk``
cycles before edge e. Because a write is performed before its ``reg_ack``, ``irq`` shows the effect of a write to
``IRQ_STATUS`` or ``IRQ_MASK`` by the time ``reg_ack`` rises.

Enabling telltales and committing settings
-------------------------------------------

``ENABLE`` is always writable. Each frame start takes a copy of it, the frame's enables, and the frame is checked and
closed with that copy, so enabling and disabling take effect at a frame start. ``ACTIVE`` shows the enables of the open
frame from the edge on which the frame opens at the verdicts, 14 edges after its frame-start pixel was sampled at the
layer pins, until the next frame opens. In revisions 0x03 and 0x04 a watchdog closure also ends them, and ``ACTIVE``
then reads 0 until the next frame opens, unless the next frame-start pixel was sampled within 11 edges after the
watchdog expired (see Watchdog closure in revisions 0x03 and 0x04).

A frame start needs 14 edges to reach the verdicts, so a frame shorter than that is still in the pipeline when the next
frame starts. Such frames come only from a failing controller or a glitch on ``layer_fs``, and the block keeps every
frame's enables equal at the lanes and at the verdicts. A frame-start pixel sampled on edge n copies ``ENABLE`` only
when no other frame-start pixel was sampled on edges n-12 to n-1. Otherwise the new frame takes the enables of the frame
before it, and ``ENABLE`` is next copied at a frame start that follows its predecessor by 13 edges or more. Every frame,
of any length down to one pixel and with frame starts on consecutive pixels, is closed by the next frame start or the
watchdog and gets its verdicts, its strobe and its interrupt by the same rules as a frame of full size. A frame shorter
than a rectangle never shows the last pixel of an active telltale's rectangle, so every telltale active in it fails.

The plane windows, ``ZORDER``, ``BACKGROUND`` and ``GEOMETRY`` are shadowed. A write changes the written copy, which is
what a read returns. Writing 1 to ``CONTROL.COMMIT`` makes the commit pending, and the next frame start loads every
written copy into the settings in force at once, so an update is never split across frames. While a commit is pending,
a write to any shadowed register is refused. Writing the commit bit again while a commit is pending has no further
effect.

A telltale's settings (``TT_ORIGIN``, ``TT_COLOUR``, ``TT_LIMITS``, ``TT_THRESHOLD``) and its template can be written
only while its ``ENABLE`` and ``ACTIVE`` bits are both 0. To change them, software clears the enable bit, waits until
``ACTIVE`` shows 0 for that telltale, writes, and sets the enable bit again. Because a fetch reads only templates of
active telltales, the write port never writes a word that a fetch reads. Reading a template is always allowed.

In revisions 0x01 and 0x02 a watchdog closure leaves ``ACTIVE`` with the closed frame's enables, and no frame opens
until the next frame start. While the display is stopped, software therefore waits for ``ACTIVE`` for as long as the
outage lasts and can reload no telltale.

Watchdog closure in revisions 0x03 and 0x04
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``L`` and n as in Output timing, the watchdog closes the frame on edge n+L+14. When no frame-start pixel was
sampled on edges n+L+1 to n+L+11, every bit of ``ACTIVE`` becomes 0 on that edge, so from then on the lock on a
telltale's settings and template follows its ``ENABLE`` bit alone. A read of ``ACTIVE`` and a write to a telltale whose
``ENABLE`` is 0 follow the rule for a value that changes on that edge: the read returns 0 and the write is accepted
when the ``rclk`` edge that samples the request comes after edge n+L+14, and the read returns the old value and the
write is refused when ``reg_ack`` rises before it. The closed frame's verdicts, strobe and interrupt are those of
revisions 0x01 and 0x02. The closure also stops every template fetch of the closed frame, which reads its memory
before any write accepted after the closure reaches it.

A frame-start pixel sampled on edges n+L+1 to n+L+11 has already given its frame its enables when the watchdog closes
the frame before it. ``ACTIVE`` then keeps the closed frame's enables at the closure and shows the new frame's from the
edge on which that frame opens, 14 edges after its frame-start pixel. The new frame's enables are the closed frame's
when its frame start came within 12 edges of the closed frame's, which needs a limit of 11 or less, and a fresh copy of
``ENABLE`` otherwise, and the frame is checked in full with them.

In every revision, with ``pclk`` at its speed grade's frequency (Hawkmoth-TTV integration notes, section Speed grades),
a telltale's settings and template can be written once its ``ENABLE`` and ``ACTIVE`` bits both read 0, and such a write
never reaches a word that a fetch reads. At a pixel clock below its grade's, a telltale's settings and template may be
written only after a read of ``ACTIVE`` that follows the write clearing ``ENABLE`` returns 0. After a closure that
keeps ``ACTIVE``, a disabled telltale of the kept enables can be written only when a later frame has opened without it,
or a later watchdog closure has cleared ``ACTIVE``.

Register port
-------------

An access starts when ``reg_req`` is sampled high after it was sampled low, or after the ``rclk`` domain leaves reset
with ``reg_req`` high. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must hold their values while ``reg_req`` is high.
The block answers with ``reg_ack`` high for exactly one ``rclk`` cycle, with ``reg_err`` and ``reg_rdata`` valid in that
cycle. After ``reg_ack``, the master must drive ``reg_req`` low, and the block starts the next access only after it has
sampled ``reg_req`` low for at least one cycle. A request that stays high after its ``reg_ack`` is not served again.

Every access crosses to ``pclk`` and back. With ``rclk`` at 50 MHz, ``pclk`` at its grade's frequency and no reset, an
access is answered within 40 ``rclk`` cycles of the edge that samples the request. At a lower pixel clock it is
answered within 6 ``rclk`` cycles and 43 ``pclk`` cycles of that edge. A read of a template waits at most nine ``pclk``
cycles for the memory's read port, and this wait is included in both bounds.

An access is refused with ``reg_err`` and has no effect in each of these cases:

- the address is not in the register map,
- a write to a read-only register,
- a write to a shadowed register while a commit is pending,
- a write to a telltale's settings or template while its ``ENABLE`` or ``ACTIVE`` bit is 1,
- a write to ``TT_ORIGIN`` that puts the rectangle outside the geometry in force, that is ``X + 64 > WIDTH`` or
  ``Y + 64 > HEIGHT``,
- a write to ``ZORDER`` whose four levels are not four different planes,
- any access while the ``pclk`` domain is in reset.

A refused read returns ``reg_rdata = 0``. Bits not named in the register map read as 0 and are ignored on writes.

Register map
------------

Addresses are byte addresses of 32-bit registers. Access types are RW (read and write), RO (read only, writes refused),
W1C (write one to clear) and RS (read and write, shadowed).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset value
   * - 0x0000
     - ``ID``
     - RO
     - [31:16] 0x484D, [15:8] revision, set in metal (0x01 to 0x04, see Telltale checks), [7:0] T
     - 0x484D0114 to 0x484D0414, by revision
   * - 0x0004
     - ``CONTROL``
     - RW
     - [0] ``COMMIT``, write 1 to request, a 0 has no effect, reads 1 while pending
     - 0
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] commit pending, [1] geometry fault in the last closed frame, 0 after a watchdog closure, [2] last frame
       closed by the watchdog, [3] ``fault_strobe``, [4] a frame is open
     - 0
   * - 0x000C
     - ``GEOMETRY``
     - RS
     - [10:0] ``WIDTH``, [26:16] ``HEIGHT``
     - 0x02D00780
   * - 0x0010
     - ``ENABLE``
     - RW
     - [T-1:0] telltale enables
     - 0
   * - 0x0014
     - ``ACTIVE``
     - RO
     - [T-1:0] telltales checked in the open frame
     - 0
   * - 0x0018
     - ``IRQ_STATUS``
     - W1C
     - [T-1:0] sticky fail bits
     - 0
   * - 0x001C
     - ``IRQ_MASK``
     - RW
     - [T-1:0] interrupt enables
     - 0
   * - 0x0020
     - ``BACKGROUND``
     - RS
     - [23:0] R, G, B
     - 0
   * - 0x0024
     - ``ZORDER``
     - RS
     - [1:0] plane at level 0, [3:2] level 1, [5:4] level 2, [7:6] level 3
     - 0x000000E4
   * - 0x0028
     - ``WATCHDOG``
     - RW
     - [23:0] ``LIMIT`` in ``pclk`` cycles, 0 turns the watchdog off
     - 0x00200000
   * - 0x002C
     - ``FRAME_COUNT``
     - RO
     - [31:0] frames closed since reset, wrapping
     - 0
   * - 0x0030
     - ``PIXEL_COUNT``
     - RO
     - [31:0] data-enable pixels of the last frame closed by a frame start
     - 0
   * - 0x0034
     - ``FAIL_VECTOR``
     - RO
     - [T-1:0] the value of ``fail_vec``
     - 0
   * - 0x0100 + 8p
     - ``WINDOW_START`` of plane p
     - RS
     - [10:0] ``X0``, [26:16] ``Y0``, [31] ``EN``
     - 0
   * - 0x0104 + 8p
     - ``WINDOW_END`` of plane p
     - RS
     - [10:0] ``X1``, [26:16] ``Y1``
     - 0
   * - 0x0400 + 32t
     - ``TT_ORIGIN`` of telltale t
     - RW
     - [10:0] ``X``, [26:16] ``Y``, [29:28] ``PLANE``
     - 0
   * - 0x0404 + 32t
     - ``TT_COLOUR``
     - RW
     - [31:0] A, R, G, B
     - 0
   * - 0x0408 + 32t
     - ``TT_LIMITS``
     - RW
     - [7:0] ``TOLERANCE``, [15:8] ``OCCLUSION``
     - 0
   * - 0x040C + 32t
     - ``TT_THRESHOLD``
     - RW
     - [12:0] ``FAIL``
     - 0
   * - 0x0410 + 32t
     - ``TT_LAST_COUNT``
     - RO
     - [12:0] count of the last closed frame, [16] rectangle not scanned to its end, both 0 for a telltale not active
       in that frame
     - 0
   * - 0x4000 + 1024t + 16r + 4w
     - template word w of row r of telltale t
     - RW
     - pixel x = 16w + i of the row in bits 2i+1 to 2i
     - not reset

Telltale registers exist for t from 0 to T-1, plane registers for p from 0 to 3, and template words for r from 0 to 63
and w from 0 to 3. Other addresses are not in the map. ``STATUS`` bits 1 and 2 and ``TT_LAST_COUNT`` describe the last
closed frame. ``PIXEL_COUNT`` is not updated by a watchdog closure. The revision field of ``ID`` is set in the metal
layers of each revision's layout, and no write or reset changes it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - template write and a fetch in the same memory
     - both proceed in the same cycle, since they never address the same telltale
   * - watchdog closure and a read of ``ACTIVE`` or a write to a telltale whose ``ENABLE`` is 0, revisions 0x03 and
       0x04
     - the rule for a value that changes on the closure's edge (Watchdog closure in revisions 0x03 and 0x04)
   * - template read and a fetch in the same memory
     - the fetch goes first. Once the read has waited four ``pclk`` cycles, it goes first where the fetch belongs to a
       line of one or two pixels (see Register port and Telltale checks)
   * - register write and a frame start
     - a write takes effect at the first frame start after it is performed in the ``pclk`` domain, which happens between
       the request and ``reg_ack``. A frame start between the two may or may not take it, so the order is free there. A
       frame start after ``reg_ack`` always takes it.
   * - enable change and commit at one frame start
     - both take effect at that frame start, together
   * - closure setting an ``IRQ_STATUS`` bit and a write clearing it
     - the bit stays set
   * - commit written while a commit is pending
     - no further effect, and the access is not refused
   * - access and a reset of either domain
     - see Resets

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain. Both clocks must
run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``prst_n``
     - 24 ``pclk`` cycles and 4 ``rclk`` cycles
     - Resets every register of the ``pclk`` domain to its reset value, including the settings in force, ``ENABLE``,
       ``ACTIVE``, the counters and ``IRQ_STATUS``. ``fault_strobe``, ``fail_vec`` and ``irq`` go low. No frame is open
       afterwards. The template memories keep their contents.
   * - ``rrst_n``
     - 4 ``rclk`` cycles and 8 ``pclk`` cycles
     - Resets the register port. ``reg_ack``, ``reg_err`` and ``reg_rdata`` go low. The ``pclk`` domain and all
       settings are unchanged.

The register port on ``rclk`` sees the assertion of ``prst_n`` through a two-flop synchronizer, on the second or third
``rclk`` edge after the fall. An access that is in flight when ``prst_n`` falls, or that is taken before the port sees
the fall, is answered exactly once within 4 ``rclk`` cycles of the fall. The answer is ``reg_err``, or the normal answer
if the ``pclk`` domain had completed the access before the fall. If it was a template write, the word is either written
whole or not at all. From then on, while the ``pclk`` domain is in reset, every access is answered at once with
``reg_err`` and has no effect. This holds until the end of the reset has crossed to ``rclk``, which takes at most 4
``pclk`` and 4 ``rclk`` cycles after ``prst_n`` rises. An access that starts within that window may be refused or served
normally.

A frame-start pixel sampled on the first two ``pclk`` edges after ``prst_n`` rises is ignored, and one sampled from
the fourth edge on is taken.

While the ``rclk`` domain is in reset, no request is taken or answered. An access that the ``pclk`` domain had taken
before ``rrst_n`` fell is completed there, whole, and its answer is lost. Its address and data are never mixed with
another access. After the reset, the port takes a request only once the ``pclk`` side has finished any such access,
so a request presented in the first cycle after the reset ends is held and then served.

When both resets are asserted together, the whole block returns to its reset state.
