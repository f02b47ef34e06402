Hawkmoth-TTV integration notes
==============================

Hawkmoth-TTV is the warning-telltale verifier of the instrument-cluster SoC. It is a hard block on sky130hd with its
memories inside, placed beside the display controller's blender. It taps the four input planes of the blender and,
twelve clocks later, the blended output, and it reports to the controller's safe-state multiplexer and to the safety
island. Its ports and registers are defined in Hawkmoth-TTV interface, and its construction in Hawkmoth-TTV
specification.

Speed grades
------------

The block is delivered for two pixel clocks. Both speed grades are built from the same RTL and the same synthesized
netlist, in the same outline, with the same ports, pin positions and pin order, memories and supply straps, so either
is a drop-in for the other in the chip's floorplan. They differ in their layouts after placement, in their clock
trees and in the port budgets, which keep the same shares of the pixel period.

.. list-table::
   :header-rows: 1

   * - grade
     - ``pclk``
     - for pixel rates
     - build
     - views
   * - 88.8 MHz
     - 11.26 ns
     - up to 88.8 MHz
     - ``make final``, as in release 1.1
     - ``build/views/base``, ``build/views/eco``
   * - 100 MHz
     - 10.0 ns
     - above 88.8 MHz and up to 100 MHz
     - ``make final GRADE=100``
     - ``build/views/base_100``, ``build/views/eco_100``

A display whose pixel rate is 88.8 MHz or less takes the 88.8 MHz grade, which is release 1.1 unchanged and takes
less power. A faster display, up to 100 MHz, takes the 100 MHz grade. The chip's clock tree
must be balanced to the insertion delay of the grade that it takes (section Port timing), since the port budgets count
from the block's mean clock arrival. The 100 MHz grade's tree is 0.43 ns longer at the slow corner,
so a chip tree balanced to one grade and given the other moves every port's timing by that much.

Revisions
---------

Two revisions of the block are delivered. They have the same ports, pins, outline, memories, power grid, clock tree and
placement, and differ only in the checker's rule for edge-class pixels and in the revision field of ``ID``.

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - edge-class pixels
     - build
   * - base
     - 0x484D0114
     - never a mismatch
     - ``make final``, views in ``build/views/base`` (``base_100`` at 100 MHz)
   * - ECO
     - 0x484D0214
     - a mismatch when any channel differs from the template colour by more than twice the tolerance
     - ``make eco-layout`` after ``make final``, views in ``build/views/eco`` (``eco_100`` at 100 MHz)

The ECO revision carries the edge rule that the requirements ask for, so it is the one to integrate once that rule is
approved. The base revision serves a chip whose approval still rests on the rule without edge checks. The ECO revision
is made as a change of the base revision's routed layout, so a chip can take either without other changes to its
floorplan, its grid or its clock tree. Software tells the two apart by the revision field of ``ID``. Each speed grade
has both revisions, and each grade's ECO revision is made on that grade's base.

The revision field of ``ID`` comes from eight tie cells of the block, one a bit, and the ECO revision moves bits 0 and
1 to the other outputs of their own cells in contact and metal layers alone (Hawkmoth-TTV specification, section
Revision strap). From release 1.5 each grade's base holds a bank of spare cells, and its ECO revision connects the
spares on which the patch was laid out in the metal and via layers alone, with no cell of the base added, moved,
resized or removed (Hawkmoth-TTV specification, section Spare bank and metal-only ECO). A comparison of each grade's
base and ECO GDS, layer by layer (``make mask-diff``), judges the layers that the kit's layer map names as drawn mask
layers and lists labels, pins, markers, text and unnamed layers apart. On the layouts of release 1.5 (run t27-b) it
lists the same layers at both grades.

.. list-table::
   :header-rows: 1

   * - masks
     - that differ between base and ECO
   * - 88.8 MHz grade
     - ``mcon`` 67/44, ``met1`` 68/20, ``via`` 68/44, ``met2`` 69/20, ``via2`` 69/44, ``met3`` 70/20, ``via3`` 70/44,
       ``met4`` 71/20
   * - 100 MHz grade
     - the same eight

Every layer at or below ``li1``, among them ``nwell``, ``diff``, ``tap``, ``poly``, ``licon1``, ``li1``, the implants
and ``npc``, is the same in both revisions of a grade, and so are ``via4`` and ``met5``. A chip therefore makes the
base layers of a grade once and chooses the revision with the eight contact, metal and via masks of the table. The two
grades share no mask, since their layouts differ after placement. In release 1.4 the ECO revision added its cells to a
base without spares, and fourteen mask layers differed, six of them at or below ``li1`` (run record t26-b).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - to provide
   * - ``pclk``
     - the blender's pixel clock, 88.8 MHz or 100 MHz by speed grade, from the same balanced tree as the controller's
       output stage registers
   * - ``rclk``
     - the safety island's register clock, 50 MHz, asynchronous to ``pclk``
   * - ``prst_n``
     - asynchronous reset of the pixel side, active low
   * - ``rrst_n``
     - asynchronous reset of the register port, active low

In scan shift both clock ports run at 25 MHz from the tester. The two clocks need no phase relation in either mode.

Each reset may be asserted and released at any time, since its release is synchronized inside the block. Its minimum low
time, in cycles of both clocks, is given in Hawkmoth-TTV interface, section Resets. Both clocks must run while either
reset is low, because each reset must be seen by the other domain's synchronizers.

The frame watchdog counts ``pclk`` cycles and cannot report a stopped pixel clock. A stopped ``pclk`` must be detected
by the clock monitoring of the SoC.

Port timing
-----------

Every input is registered next to its pin and every output comes from a register next to its pin. The budgets below are
the delays outside the block. They count from the mean arrival of the clock at the block's registers, as for the
controller's own registers on the same balanced tree, so the chip's tree must deliver the clock to the block's pin
earlier by the block's mean insertion delay. That delay is given with the block's Liberty view. Hold is checked with no
external delay.

The mean insertion delay of each clock, measured by sign-off on the final layout of each grade's base revision of
release 1.5 (run t27-a, rebuilt in run t27-r), is given below. The port budgets count from these arrivals, so the
chip's tree must be balanced to the figures of the grade that it takes. The bases of release 1.5 are laid out anew
with their spare banks, and their trees differ from those of earlier releases, whose ``pclk`` delays at ss were 3.75
ns (88.8 MHz) and 4.18 ns (100 MHz) in release 1.2 and 3.86 ns and 4.42 ns in release 1.4.

.. list-table::
   :header-rows: 1

   * - grade
     - clock
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - 88.8 MHz
     - ``pclk``
     - 4.17 ns
     - 2.30 ns
     - 1.54 ns
   * - 88.8 MHz
     - ``rclk``
     - 1.47 ns
     - 0.79 ns
     - 0.51 ns
   * - 100 MHz
     - ``pclk``
     - 3.51 ns
     - 1.96 ns
     - 1.31 ns
   * - 100 MHz
     - ``rclk``
     - 1.64 ns
     - 0.88 ns
     - 0.58 ns

The ECO revision of each grade keeps the clock tree of its base revision unchanged, cell for cell (sign-off's frozen check);
its mean ``pclk`` arrivals on the extracted layout lie within 18 ps of the base's (run t27-a).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, 88.8 MHz
     - delay outside the block, 100 MHz
   * - ``layer_argb``, ``layer_de``, ``layer_ls``, ``layer_fs``
     - ``pclk``
     - input 4.51 ns
     - input 4.0 ns
   * - ``tap_rgb``
     - ``pclk``
     - input 7.32 ns
     - input 6.5 ns
   * - ``fault_strobe``
     - ``pclk``
     - output 7.32 ns
     - output 6.5 ns
   * - ``fail_vec``, ``irq``
     - ``pclk``
     - output 5.10 ns
     - output 4.5 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``rclk``
     - input 10.0 ns
     - input 10.0 ns
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - ``rclk``
     - output 10.0 ns
     - output 10.0 ns
   * - ``scan_in``, ``scan_out``
     - both, in shift
     - input and output 16.0 ns
     - input and output 16.0 ns

The block's constraints drive each input with a ``sky130_fd_sc_hd__buf_2`` and load each output with 10 fF. A stronger
load or a weaker driver is the chip's to time.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``layer_argb``, ``layer_de``, ``layer_ls``, ``layer_fs`` in the middle half of the edge, grouped by plane, with
       ``pclk`` and ``prst_n`` at mid-height
   * - north
     - ``tap_rgb``, ``fault_strobe`` near the west end
   * - south
     - register port, ``fail_vec``, ``irq``, ``rclk``, ``rrst_n`` and the scan ports, near the west end
   * - east
     - none

The block is meant to be placed with its west edge facing the blender, its north edge towards the controller's output
stage and its south edge towards the safety island.

Scan
----

The block has full scan in eight chains. Chain 7 holds the ``rclk`` flip-flops and chains 0 to 6 the ``pclk``
flip-flops, and no chain crosses a clock domain. During shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run
at 25 MHz. ``scan_mode`` bypasses the reset synchronizers, so that the reset pins reach the flip-flops directly, and
holds every clock gate open. In functional mode both ``scan_mode`` and ``scan_en`` must be held at 0, and ``scan_out``
is 0. The ``rclk`` chain holds only the ``rclk`` half of the register port and its synchronizers. The chain lengths
of the delivered netlist are set by the stitching after placement, and the bank's eight spare flip-flops, tied at
their inputs, are on the chains too. The floorplan and chain check of release 1.5's layouts finds all 10,152 scan
flip-flops, the spares among them, on the chains in both revisions of both grades, with the lengths below (runs t27-a
and t27-r). Each scan input reaches its chain through a buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - grade and revision
     - chains 0 to 5, ``pclk``
     - chain 6, ``pclk``
     - chain 7, ``rclk``
     - layout
   * - 88.8 MHz base
     - 1,437 each
     - 1,438
     - 92
     - run t27-r
   * - 88.8 MHz ECO
     - 1,437 each
     - 1,438
     - 92
     - run t27-r
   * - 100 MHz base
     - 1,437 each
     - 1,438
     - 92
     - run t27-r
   * - 100 MHz ECO
     - 1,437 each
     - 1,438
     - 92
     - run t27-r

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its met5 straps, which run east to west across the whole block and also
supply the memories. The chip's grid connects to them on met5. The block uses met1 to met4 for signals and met4 and
met5 for its grid, so no chip wiring may cross it below met5, and over it met5 carries only the block's own straps.

Static IR drop inside the block is limited to 3% of each rail, 54 mV at ``tt_025C_1v80``, with each memory taken at
3 mW. The drop of the chip's grid up to the block's straps adds to this and must be kept within the chip's own share.

The sustained workload of the testbench (214,847 pixel clock cycles with template writes, reads and fetches) takes
the power below at ``tt_025C_1v80``, at each grade's pixel clock, on the extracted parasitics of each final layout. Each memory port's clock runs
only on the edges of its accesses, on the edge after each and in reset, so the memories' clock power follows their
access rate. The specification's 3 mW for each memory at full read rate at 88.8 MHz, 3.4 mW at 100 MHz, is included,
which makes the memory figures an estimate. Release 1.0, whose memory clocks ran on every cycle, took 126.6 mW on the same workload.

.. list-table::
   :header-rows: 1

   * - grade and revision
     - total
     - run
   * - 88.8 MHz base
     - 76.6 mW
     - t27-a
   * - 88.8 MHz ECO
     - 76.6 mW
     - t27-a
   * - 100 MHz base
     - 85.4 mW
     - t27-a
   * - 100 MHz ECO
     - 85.5 mW
     - t27-a

By kind, the 88.8 MHz base takes 16.4 mW in the clock tree, 21.8 mW in registers, 7.9 mW in logic and 30.4 mW in the
memories with their access power, and the 100 MHz base 17.8, 24.6, 8.6 and 34.4 mW (run t27-a). Leakage, the spare
bank's included, is 0.18 mW in each layout.

The power goals are at most 85 mW at 88.8 MHz and at most 95 mW at 100 MHz, the same energy for each pixel.

At that power the static drop is 1.6 mV (0.09%) on each rail of either revision of the 88.8 MHz grade, and 1.8 mV (0.10%)
at 100 MHz, with ideal supplies at the met5 straps (run t27-a).

Views
-----

``make views`` builds the hand-off views of both revisions of both grades from their final databases: those of the
88.8 MHz grade into ``build/views/base`` and ``build/views/eco``, and those of the 100 MHz grade into
``build/views/base_100`` and ``build/views/eco_100``. The four sets have the same files, and their abstracts differ only
in the antenna figures of the pins, which follow each layout's routing. Every configuration's sign-off compares the
abstract without those figures with release 1.1's, so the outline, pins and supply straps of all four are those of
release 1.1.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``hawkmoth.gds``
     - the routed layout with the memories merged in, and the pin shapes also on the drawing datatype
     - all
   * - ``hawkmoth.lef``
     - the abstract, with the signal pins, the met5 supply straps ``VDD`` and ``VSS`` as pins, and obstructions
     - all
   * - ``hawkmoth_slow.lib``
     - timing model
     - ``ss_100C_1v60``, largest extracted parasitics
   * - ``hawkmoth_fast.lib``
     - timing model
     - ``ff_n40C_1v95``, smallest extracted parasitics
   * - ``hawkmoth_typical.lib``
     - timing model
     - ``tt_025C_1v80``, nominal extracted parasitics
   * - ``hawkmoth.v``
     - the routed gate-level netlist, with scan
     - all
   * - ``hawkmoth_slow.spef``
     - the extracted parasitics of the routed layout
     - slow
   * - ``hawkmoth_fast.spef``
     - the extracted parasitics of the routed layout
     - fast
   * - ``hawkmoth_typical.spef``
     - the extracted parasitics of the routed layout, from the kit's nominal rules
     - typical
   * - ``hawkmoth_func.sdc``
     - the block's constraints in functional mode
     - ``func``
   * - ``hawkmoth_shift.sdc``
     - the block's constraints in scan shift
     - ``shift``

The abstract blocks every layer from li1 to met5 over the whole block, apart from the pins. No chip wiring can
therefore cross the block, and the chip's grid connects to the block's straps on met5.

Each Liberty file holds one cell, ``hawkmoth``, in a library named for its corner. It is a timing model that the router
writes from the routed database, in a session of its own for each corner, since a session with several corners gives
the fast model the slow corner's delays. The model contains the setup and hold checks of each input against its clock,
the delay from each clock to each output, the clock tree delays and the pin capacitances. It is written in functional
mode from the flow's constraints without the driving cell of the inputs, so that no arc contains the delay of a driver
that the chip replaces with its own. Scan is held off in the model, so ``scan_in`` has no checks and ``scan_out`` no
arcs. The model contains the block's on-chip variation derates (5% on cells and wires, 10% on the memories) and its
transition limit, so the chip must not derate the cell again. Exceptions between the two clocks do not enter
the model, which can make it tighter than the block's own timing.

The two SDC files are written by the router from the block's constraints once the clock tree is built, and they read
without any other file. Their clocks are propagated, and their port delays name a register clock pin of the block as
reference, the one nearest the mean clock arrival at the slow corner. They keep the block's own input driver and output
load.

The memories have a typical Liberty view only, which every model uses at its corner. Every figure in the views that
involves the memories is therefore an estimate.

The views of all four were built in the release rebuild of release 1.5 (run t27-r), from its layouts. No view session printed a warning of the timer or the
extraction, and each view is present and not empty. Each session that writes a timing model warned that the model leaves
out path exceptions given with -through or -to, so each model may be tighter than the block's own timing on the paths
that those exceptions cover, such as the crossings' maximum delays and the false hold paths between the clocks. Earlier,
the abstract and the slow model of the base revision's database after the clock tree read back into OpenROAD with 283
signal pins and two supply pins, and into OpenSTA with the same 283 signal ports. The views were not checked further. No
view has been used in a chip's timing or compared with flat timing of the block, the timing models were not compared
with the block's own sign-off timing, the abstract was not checked against the GDS by a DRC run at the chip level, and
the SDC files were not read by a tool other than the one that wrote them.

What the chip must guarantee
----------------------------

- ``layer_de`` stays high from the first pixel of a line to its last.
- ``tap_rgb`` carries the blended output of a pixel exactly twelve ``pclk`` cycles after its planes.
- ``reg_we``, ``reg_addr`` and ``reg_wdata`` hold while ``reg_req`` is high, and ``reg_req`` is low for at least one
  ``rclk`` cycle after each ``reg_ack``.
- Both clocks run while either reset is low, and each reset stays low for at least its minimum time.
- ``scan_mode`` and ``scan_en`` are 0 in functional mode.
- The chip's clock tree reaches the block's clock pins earlier by the block's mean insertion delay, and the port budgets
  above are met outside the block.
