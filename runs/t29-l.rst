t29-l: free spares within reach of the watchdog-release fix
============================================================

The watchdog-release fix changes the next state of 40 registers, the verdict's active set (``u_verdict.active[0]`` to
``[19]``) and the two copies of the frame's enables in each template lane (``g_lane[k].u_lane.frame_active[0]`` and
``[1]``). A metal-only change cannot alter a flip-flop, so each register needs a spare gate that forms its old next
state AND the complement of a clear. The clear is the watchdog closure (``close_watchdog``) for the verdict's bits and
the closure without a frame start past the lanes (``close_watchdog`` AND NOT any of the verdict's frame-start markers 0
to 10) for the lanes' bits. This run lists, before any layout work, what release 1.6's four layouts offer for that.

``flow/fix_listing.tcl`` reads one routed database with the slow Liberty and the platform's wire model (1.724e-4 pF/um),
and writes ``fix_listing.txt``. It lists every free spare as the metal-only stage judges it (ECO revision, section
Metal-only revision) with the tie value of each input and the one-cell clears that its Liberty function allows. For each
changed register it gives the centre, the driver of the data input and the clear spares within reach, by the stage's
rule that the net from the spare to the data pin is no longer than the length at which 2.2 R (c L + C) meets 1.2 ns. It
then gives each register a spare of its own where the spares in reach allow, finds the clear nets by their truth tables
over the registers that feed them, and gives the span and drive of the clear nets and the free buffers and inverters in
reach of each lane. It ran on commit 3fda662, with four threads, on the final databases of the development build, which
equal run t28-r's, in under two seconds each. A run with a spare prefix that names no cell stopped with FLW-403.

Free spares and clear spares
----------------------------

The free spares number 674 and 680 on the bases, as in run t27-b, and 409 and 412 on the edge rule's layouts, whose ECO
connects 265 and 268. With every input tied low as it stands, ``and2``, ``maj3``, ``a21o`` and ``and3b`` make a clear
that takes the clear's complement, ``nor2b`` and ``nor3b`` one that takes the clear itself, and ``mux2_2`` either. The
``a2bb2oi`` spares need one input moved to the high output of their tie cell first, and none of them is in reach of a
changed register. A spare that serves two registers is counted in reach of both, so the column of registers without a
spare of their own comes from the assignment of one spare each.

88.8 MHz base (0x01)
~~~~~~~~~~~~~~~~~~~~

674 free spares of 54 masters, 39 of 40 registers with a spare of their own.

.. list-table::
   :header-rows: 1

   * - bits
     - clear spares in reach
     - nearest
     - without a spare of their own
     - buffers in reach, nearest
   * - ``active[0]`` to ``[19]``
     - 9 to 58
     - 11.5 to 167.0 um
     - none
     - 3, 934.8 um
   * - lane 0
     - 9 and 9
     - 65.1 um and 59.6 um
     - none
     - 20, 120.7 um
   * - lane 1
     - 9 and 9
     - 200.2 um and 208.3 um
     - none
     - 14, 250.6 um
   * - lane 2
     - 5 and 5
     - 47.9 um and 47.8 um
     - none
     - 20, 41.1 um
   * - lane 3
     - 7 and 7
     - 36.2 um and 30.7 um
     - none
     - 27, 153.7 um
   * - lane 4
     - 4 and 5
     - 400.1 um and 334.8 um
     - none
     - 11, 72.9 um
   * - lane 5
     - 4 and 4
     - 187.3 um and 181.4 um
     - none
     - 12, 271.9 um
   * - lane 6
     - 3 and 3
     - 29.8 um and 18.3 um
     - none
     - 16, 49.5 um
   * - lane 7
     - 3 and 3
     - 412.6 um and 407.6 um
     - none
     - 12, 9.5 um
   * - lane 8
     - 3 and 3
     - 5.0 um and 9.3 um
     - none
     - 7, 495.4 um
   * - lane 9
     - 1 and 1
     - 201.6 um and 203.4 um
     - one
     - 8, 426.9 um

88.8 MHz edge rule (0x02)
~~~~~~~~~~~~~~~~~~~~~~~~~

409 free spares of 31 masters, 31 of 40 registers with a spare of their own.

.. list-table::
   :header-rows: 1

   * - bits
     - clear spares in reach
     - nearest
     - without a spare of their own
     - buffers in reach, nearest
   * - ``active[0]`` to ``[19]``
     - 7 to 46
     - 11.5 to 167.0 um
     - none
     - 2, 934.8 um
   * - lane 0
     - 4 and 4
     - 71.2 um and 65.8 um
     - none
     - 14, 120.7 um
   * - lane 1
     - 5 and 5
     - 304.7 um and 296.6 um
     - none
     - 10, 254.0 um
   * - lane 2
     - 3 and 3
     - 47.9 um and 47.8 um
     - none
     - 15, 41.1 um
   * - lane 3
     - 6 and 6
     - 144.2 um and 149.6 um
     - none
     - 20, 153.7 um
   * - lane 4
     - 2 and 2
     - 400.6 um and 334.8 um
     - none
     - 7, 72.9 um
   * - lane 5
     - 3 and 3
     - 254.4 um and 248.5 um
     - one
     - 10, 271.9 um
   * - lane 6
     - 1 and 1
     - 426.0 um and 423.2 um
     - both
     - 12, 49.5 um
   * - lane 7
     - 2 and 2
     - 412.6 um and 407.6 um
     - both
     - 8, 9.5 um
   * - lane 8
     - 1 and 1
     - 9.8 um and 9.3 um
     - both
     - 5, 498.9 um
   * - lane 9
     - 0 and 0
     - none and none
     - both
     - 7, 426.9 um

100 MHz base (0x01)
~~~~~~~~~~~~~~~~~~~

680 free spares of 59 masters, 36 of 40 registers with a spare of their own.

.. list-table::
   :header-rows: 1

   * - bits
     - clear spares in reach
     - nearest
     - without a spare of their own
     - buffers in reach, nearest
   * - ``active[0]`` to ``[19]``
     - 41 to 113
     - 9.3 to 228.4 um
     - none
     - 15, 432.7 um
   * - lane 0
     - 15 and 15
     - 10.8 um and 32.5 um
     - none
     - 27, 106.1 um
   * - lane 1
     - 29 and 29
     - 168.1 um and 166.3 um
     - none
     - 26, 380.9 um
   * - lane 2
     - 4 and 4
     - 140.8 um and 129.3 um
     - none
     - 35, 133.8 um
   * - lane 3
     - 5 and 5
     - 116.3 um and 107.2 um
     - none
     - 22, 87.3 um
   * - lane 4
     - 3 and 3
     - 37.8 um and 27.2 um
     - none
     - 13, 537.4 um
   * - lane 5
     - 4 and 4
     - 8.2 um and 14.1 um
     - none
     - 35, 28.8 um
   * - lane 6
     - 4 and 4
     - 544.5 um and 550.7 um
     - none
     - 21, 177.8 um
   * - lane 7
     - 3 and 3
     - 39.2 um and 35.6 um
     - one
     - 14, 534.4 um
   * - lane 8
     - 1 and 1
     - 505.6 um and 483.6 um
     - both
     - 9, 45.4 um
   * - lane 9
     - 1 and 1
     - 115.8 um and 129.9 um
     - one
     - 11, 350.7 um

100 MHz edge rule (0x02)
~~~~~~~~~~~~~~~~~~~~~~~~

412 free spares of 36 masters, 29 of 40 registers with a spare of their own.

.. list-table::
   :header-rows: 1

   * - bits
     - clear spares in reach
     - nearest
     - without a spare of their own
     - buffers in reach, nearest
   * - ``active[0]`` to ``[19]``
     - 33 to 82
     - 9.3 to 228.4 um
     - none
     - 7, 439.3 um
   * - lane 0
     - 9 and 9
     - 17.9 um and 34.2 um
     - none
     - 16, 106.1 um
   * - lane 1
     - 25 and 25
     - 353.7 um and 357.4 um
     - none
     - 17, 400.1 um
   * - lane 2
     - 3 and 3
     - 159.7 um and 155.1 um
     - none
     - 23, 133.8 um
   * - lane 3
     - 3 and 3
     - 273.8 um and 286.5 um
     - none
     - 15, 87.3 um
   * - lane 4
     - 0 and 0
     - none and none
     - both
     - 8, 537.4 um
   * - lane 5
     - 3 and 3
     - 8.2 um and 14.1 um
     - one
     - 23, 28.8 um
   * - lane 6
     - 0 and 0
     - none and none
     - both
     - 13, 177.8 um
   * - lane 7
     - 0 and 0
     - none and none
     - both
     - 9, 534.4 um
   * - lane 8
     - 0 and 0
     - none and none
     - both
     - 5, 54.7 um
   * - lane 9
     - 0 and 0
     - none and none
     - both
     - 6, 350.7 um

Distances are from the spare's centre to the register's. The buffers' column counts the free buffers and inverters whose
drive reaches the box of themselves and the group's registers with the group's clear loads, and gives the smallest such
box's half perimeter.

Clear nets
----------

``close_watchdog`` is a net at every start, driven by an ``and3_2`` (7.590 kOhm) next to the verdict. The OR of markers
0 to 10 is a net at none, because synthesis folded it with ``lane_fs`` and ``frame_load`` into the load enable of the
next frame's enables (``_04207_``). Its pieces are the NOR of markers 0 to 5 (``_04206_``, ``nor3_1`` ``_26961_``), the
OR of markers 6 to 9 (``_04202_``, ``or4_1`` ``_26957_``) and the register of marker 10. The box of the 40 registers
takes these drivers in.

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz base
     - 88.8 MHz edge rule
     - 100 MHz base
     - 100 MHz edge rule
   * - ``close_watchdog`` (``_01447_``, ``and3_2`` ``_24228_``) at
     - (163.30, 112.88) um
     - (163.30, 112.88) um
     - (183.54, 167.28) um
     - (183.54, 167.28) um
   * - half perimeter, 40 registers and the drivers
     - 3,488.9 um
     - 3,488.9 um
     - 3,903.9 um
     - 3,903.9 um
   * - clear loads of the 40
     - 0.1061 pF
     - 0.1059 pF
     - 0.1245 pF
     - 0.1295 pF
   * - drive that one stage needs
     - 0.771 kOhm
     - 0.771 kOhm
     - 0.684 kOhm
     - 0.680 kOhm
   * - ``buf_16`` (1.460 kOhm): slew over the 40, longest net it drives with their loads
     - 2.272 ns, 1,552.1 um
     - 2.272 ns, 1,553.4 um
     - 2.561 ns, 1,445.0 um
     - 2.577 ns, 1,416.3 um
   * - half perimeter of the 20 lane registers alone, drive that one stage needs
     - 2,816.9 um, 1.024 kOhm
     - 2,816.9 um, 1.024 kOhm
     - 3,094.5 um, 0.932 kOhm
     - 3,094.5 um, 0.924 kOhm
   * - free spares that drive the 40 or the 20 lane registers in one stage
     - none
     - none
     - none
     - none
   * - 20 verdict registers and the closure's driver: half perimeter, drive that one stage needs
     - 409.8 um, 4.212 kOhm
     - 409.8 um, 4.213 kOhm
     - 303.9 um, 4.357 kOhm
     - 303.9 um, 4.357 kOhm
   * - free spares that drive the verdict's 20 in one stage, smallest box with one of them
     - 3, 934.8 um (``buf_8``)
     - 2, 934.8 um (``buf_8``)
     - 15, 432.7 um (``inv_12``)
     - 7, 439.3 um (``inv_16``)

Free ``buf_16`` spares number 1, 1, 4 and 3, and ``buf_12`` spares 1, 0, 4 and 1.

What the listing means for the fix
----------------------------------

The verdict's 20 bits can each take a one-cell clear at every start. The closure's own net cannot carry the clear to
them, since its ``and3_2`` has 7.590 kOhm where 4.212 to 4.357 kOhm are needed. At 88.8 MHz the only free spares that
drive all 20 in one stage stand more than 500 um north of the verdict's registers, so the verdict's clear must be split
over two or more nets or driven from there. No net holds the complement of ``close_watchdog``, so the spares of the AND
form need an inverting stage, which the buffer stage can give, while ``mux2_2``, ``nor2b`` and ``nor3b`` take the clear
itself.

The lanes' clear has four inputs (``close_watchdog``, ``_04206_``, ``_04202_`` and marker 10), so it takes at least two
spare gates beside the verdict. Its net spans 2,817 to 3,904 um, which confirms the lower bound of 2,200 um
in the fix's plan, but no free spare drives it in one stage at the 1.2 ns aim, ``buf_16`` included. The plan's statement
that a ``buf_12`` or ``buf_16`` drives it in one stage does not hold on these layouts. The lanes' clear must be a tree,
with a trunk of at least two stages across the die and a buffer for each lane or pair of lanes. Every lane has at least
five free buffers or inverters in reach of its two registers at every start.

The bits without a spare of their own are all lane bits: one at the 88.8 MHz base (lane 9), four at the 100 MHz base
(lanes 7 to 9), nine on the 88.8 MHz edge rule (lanes 5 to 9) and eleven on the 100 MHz edge rule (lanes 4 to 9). On the
88.8 MHz edge rule lane 9, and on the 100 MHz edge rule lanes 4 and 6 to 9, have no clear spare in reach at all, since
the edge rule's ECO took the bank's spares there. These bits cannot take a one-cell clear. Each needs a clear spare
beyond reach followed by a free buffer in reach of its register, or another form. The form of the fix therefore differs
between the starts, in lanes 4 to 9, one lane more than the lanes 5 to 9 that the plan's review named at 100 MHz.

Not checked
-----------

Reach and drive are the metal-only stage's estimates from half perimeters, the slow Liberty's drive resistance and the
met1 wire capacitance. Nothing was routed, extracted or timed. The tree, the release gates and the bits' clear spares
were not assigned together, so a spare counted for a register may also be the one that the tree needs. ``make
fix-listing`` writes the listing of both starts of a grade. One entry was checked by hand: lane 9's bit 0 on the 88.8
MHz base is 201.6 um from ``spare_p259`` (``and3b_4``), whose reach with a 0.0016 pF data pin is 630.4 um.
