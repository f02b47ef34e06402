Hawkmoth-TTV integration notes
==============================

Hawkmoth-TTV is the warning-telltale verifier of the instrument-cluster SoC. It is a hard block on sky130hd with its
memories inside, placed beside the display controller's blender. It taps the four input planes of the blender and,
twelve clocks later, the blended output, and it reports to the controller's safe-state multiplexer and to the safety
island. Its ports and registers are defined in Hawkmoth-TTV interface, and its construction in Hawkmoth-TTV
specification. These notes describe release 1.5.

Speed grades
------------

The block is delivered for two pixel clocks. Both speed grades are built from the same RTL and the same synthesized
netlist, in the same outline, with the same ports, pin positions and pin order, memories and supply straps, so either
is a drop-in for the other in the chip's floorplan. They differ in their layouts after placement, in their clock
trees and in the port budgets, which keep the same shares of the pixel period. The make variable ``GRADE`` selects
the grade.

.. list-table::
   :header-rows: 1

   * - grade
     - ``pclk``
     - for pixel rates
     - ``GRADE``
   * - 88.8 MHz
     - 11.26 ns
     - up to 88.8 MHz
     - 88.8, the default
   * - 100 MHz
     - 10.0 ns
     - above 88.8 MHz and up to 100 MHz
     - 100

A display whose pixel rate is 88.8 MHz or less takes the 88.8 MHz grade, which takes less power. A faster display, up
to 100 MHz, takes the 100 MHz grade. The chip's clock tree must be balanced to the insertion delay of the grade that it
takes (section Port timing), since the port budgets count from the block's mean clock arrival. The ``pclk`` trees of
the two grades differ by 0.66 ns at the slow corner (run t27-a), so a chip tree balanced to one grade and given the
other moves every port's timing by that much.

Revisions
---------

Each speed grade is delivered in two revisions with the same ports, pins, outline, memories, power grid, clock tree
and placement. They differ only in the checker's rule for edge-class pixels and in the revision field of ``ID`` (bits
15:8), by which software tells them apart.

.. list-table::
   :header-rows: 1

   * - revision
     - revision field
     - ``ID`` reads
     - edge-class pixels
   * - base
     - 0x01
     - 0x484D0114
     - never a mismatch
   * - ECO
     - 0x02
     - 0x484D0214
     - a mismatch when any channel differs from the template colour by more than twice the tolerance

The ECO revision carries the edge rule, so it is the one to integrate once that rule is approved. The base revision
serves a chip whose approval still rests on the rule without edge checks.

The revision field comes from the revision strap, eight tie cells of the block, one a bit. The base revision connects
bit 0 to the high output of its cell and bits 1 to 7 to the low outputs, which gives 0x01. The ECO revision moves bits
0 and 1 (``ID`` bits 8 and 9) to the other outputs of their own cells, which gives 0x02 (Hawkmoth-TTV specification,
section Revision strap). The strap check reads 0x01 on each final base layout and 0x02 on each ECO layout (run t27-r).

Each grade's ECO revision is made on that grade's routed base. The base holds a bank of spare cells, and the ECO
revision connects the spares on which its patch was laid out in the contact, metal and via layers alone, with no cell of
the base added, moved, resized or removed (Hawkmoth-TTV specification, section Spare bank and metal-only ECO). A chip
can therefore take either revision without other changes to its floorplan, its grid or its clock tree.

Masks
-----

Both revisions of a grade use the same masks at or below ``li1`` and the same two top masks, and differ in the eight
contact, metal and via masks between them. The layer comparison of base and ECO GDS (``make mask-diff``) gives the same
eight layers at both grades (runs t27-b and t27-r).

.. list-table::
   :header-rows: 1

   * - layers
     - in the base and ECO revision of a grade
   * - every layer at or below ``li1``, among them ``nwell``, ``diff``, ``tap``, ``poly``, ``licon1``, ``li1``, the
       implants and ``npc``
     - the same
   * - ``mcon`` 67/44, ``met1`` 68/20, ``via`` 68/44, ``met2`` 69/20, ``via2`` 69/44, ``met3`` 70/20, ``via3`` 70/44,
       ``met4`` 71/20
     - differ
   * - ``via4``, ``met5``
     - the same

A chip therefore makes the common layers of a grade once and chooses the revision with the eight masks that differ.
The two grades share no mask, since their layouts differ after placement. The comparison judges the layers that the
kit's layer map names as drawn mask layers, and fails on a grade with the spare bank when one at or below ``li1``
differs.

Views
-----

``make views`` builds the hand-off views of both revisions of both grades, together with the layouts that they come
from. ``make signoff`` builds them too. Each set is a folder of its own.

.. list-table::
   :header-rows: 1

   * - grade
     - revision
     - views
     - one set alone
     - layout database
   * - 88.8 MHz
     - base
     - ``build/views/base``
     - ``make views-base``
     - ``build/flow``
   * - 88.8 MHz
     - ECO
     - ``build/views/eco``
     - ``make views-eco``
     - ``build/eco_flow``
   * - 100 MHz
     - base
     - ``build/views/base_100``
     - ``make views-base_100 GRADE=100``
     - ``build/flow_100``
   * - 100 MHz
     - ECO
     - ``build/views/eco_100``
     - ``make views-eco_100 GRADE=100``
     - ``build/eco_flow_100``

``make views-grade`` builds the two sets of the grade in ``GRADE``. Every set holds the files below. The GDS and the
netlist are copies of the final layout's (``results/sky130hd/hawkmoth/base/6_final.gds`` and ``6_final.v`` in the
layout database's folder), and the other files are written from its routed database.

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
     - the routed gate-level netlist, with scan and the spare cells
     - all
   * - ``hawkmoth_slow.spef``
     - the extracted parasitics of the routed layout, from the kit's largest rules
     - slow
   * - ``hawkmoth_fast.spef``
     - the extracted parasitics of the routed layout, from the kit's smallest rules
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

The four abstracts differ only in the antenna figures of the pins, which follow each layout's routing. ``make dropin``
writes each abstract without those figures as ``hawkmoth_dropin.lef`` in the same folder, and every configuration's
sign-off compares it with release 1.1's, so the outline, pins and supply straps of all four are those of release 1.1.
The abstract blocks every layer from li1 to met5 over the whole block, apart from the pins. No chip wiring can
therefore cross the block, and the chip's grid connects to the block's straps on met5.

Each Liberty file holds one cell, ``hawkmoth``, in a library named for its corner. It is a timing model that the router
writes from the routed database. The model contains the setup and hold checks of each input against its clock,
the delay from each clock to each output, the clock tree delays and the pin capacitances. It is written in functional
mode from the flow's constraints without the driving cell of the inputs, so that no arc contains the delay of a driver
that the chip replaces with its own. Scan is held off in the model, so ``scan_in`` has no checks and ``scan_out`` no
arcs. The model contains the block's on-chip variation derates (5% on cells and wires, 10% on the memories) and its
transition limit, so the chip must not derate the cell again. Exceptions between the two clocks do not enter the model,
which can make it tighter than the block's own timing.

The two SDC files are written by the router from the block's constraints once the clock tree is built, and they read
without any other file. Their clocks are propagated, and their port delays name a register clock pin of the block as
reference, the one nearest the mean clock arrival at the slow corner. They keep the block's own input driver and output
load. The 88.8 MHz grade's files equal release 1.1's in both modes apart from the name of that reference register,
since the layout puts another register nearest the arrival (``make release-sdc``, run t27-r).

The memories have a typical Liberty view only, which every model uses at its corner. Every figure in the views that
involves the memories is therefore an estimate.

The views of all four were built in the release rebuild of release 1.5 (run t27-r), from its layouts. No step that
wrote a view printed a warning of the timer or the extraction, and each view is present and not empty. Each step that
wrote a timing model warned that the model leaves out path exceptions given with -through or -to, so each model may be
tighter than the block's own timing on the paths that those exceptions cover, such as the crossings' maximum delays
and the false hold paths between the clocks. No view has been used in a chip's timing or compared with flat timing of
the block, the timing models were not compared with the block's own sign-off timing, the abstract was not checked
against the GDS by a DRC run at the chip level, and the SDC files were not read by a tool other than the one that wrote
them.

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
earlier by the block's mean insertion delay. That delay is given with the block's Liberty view, and its value for each
grade's base revision, measured by sign-off on the final layout (run t27-a, rebuilt in run t27-r), is given below.
Hold is checked with no external delay.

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

The ECO revision of each grade keeps the clock tree of its base revision unchanged, cell for cell (sign-off's frozen
check), and its mean ``pclk`` arrivals on the extracted layout lie within 18 ps of the base's (run t27-a).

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
is 0. The ``rclk`` chain holds only the ``rclk`` half of the register port and its synchronizers. Each scan input
reaches its chain through a buffer beside its pin.

The chain lengths of the delivered netlist are set by the stitching after placement. The bank's eight spare
flip-flops, tied at their inputs, are on the chains too, one on each. The floorplan and chain check finds all 10,152
scan flip-flops on the chains, with the same lengths in both revisions of both grades (runs t27-a and t27-r).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
   * - 0 to 5
     - ``pclk``
     - 1,437 each
   * - 6
     - ``pclk``
     - 1,438
   * - 7
     - ``rclk``
     - 92

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are its met5 straps, which run east to west across the whole block and also
supply the memories. The chip's grid connects to them on met5. The block uses met1 to met4 for signals and met4 and
met5 for its grid, so no chip wiring may cross it below met5, and over it met5 carries only the block's own straps.

Static IR drop inside the block is limited to 3% of each rail, 54 mV at ``tt_025C_1v80``. The drop of the chip's grid up
to the block's straps adds to this and must be kept within the chip's own share.

The power goals are at most 85 mW at 88.8 MHz and at most 95 mW at 100 MHz, the same energy for each pixel. The
sustained workload of the testbench (214,847 pixel clock cycles with template writes, reads and fetches) takes the
power below at ``tt_025C_1v80``, at each grade's pixel clock, on the extracted parasitics of each final layout. Each
memory port's clock runs only on the edges of its accesses, on the edge after each and in reset, so the memories' clock
power follows their access rate. The specification's 3 mW for each memory at full read rate at 88.8 MHz, 3.4 mW at
100 MHz, is included, which makes the memory figures an estimate. The static drop is read with ideal supplies at the
met5 straps.

.. list-table::
   :header-rows: 1

   * - grade and revision
     - workload power
     - static drop on ``VDD``
     - run
   * - 88.8 MHz base
     - 76.57 mW
     - 1.62 mV (0.090%)
     - t27-a
   * - 88.8 MHz ECO
     - 76.65 mW
     - 0.090%
     - t27-a
   * - 100 MHz base
     - 85.43 mW
     - 1.84 mV (0.102%)
     - t27-a
   * - 100 MHz ECO
     - 85.51 mW
     - 0.102%
     - t27-a

By kind, the 88.8 MHz base takes 16.4 mW in the clock tree, 21.8 mW in registers, 7.9 mW in logic and 30.4 mW in the
memories with their access power, and the 100 MHz base 17.8, 24.6, 8.6 and 34.4 mW (run t27-a). Leakage, the spare
bank's included, is 0.177 mW in each layout (run t27-a).

What the chip must guarantee
----------------------------

- ``layer_de`` stays high from the first pixel of a line to its last.
- ``tap_rgb`` carries the blended output of a pixel exactly twelve ``pclk`` cycles after its planes.
- ``reg_we``, ``reg_addr`` and ``reg_wdata`` hold while ``reg_req`` is high, and ``reg_req`` is low for at least one
  ``rclk`` cycle after each ``reg_ack``.
- Both clocks run while either reset is low, and each reset stays low for at least its minimum time.
- ``scan_mode`` and ``scan_en`` are 0 in functional mode.
- The chip's clock tree reaches the block's clock pins earlier by the block's mean insertion delay of its grade, and
  the port budgets above are met outside the block.
