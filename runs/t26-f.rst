t26-f: both grades with the revision strap, without spares
===========================================================

Release 1.4's layouts of both grades and both revisions, built in the working checkout with ``make final eco-layout``
(and ``GRADE=100``), both grades without the spare bank. The base of each grade is synthesized and laid out anew from
the RTL with the revision strap, and the ECO revision is the ECO that adds cells, on that base, with strap bits 0 and 1
moved in metal. Timing figures are the flow's own at the slow corner (setup) and the fast corner (hold) on the
extracted layout, unless marked as sign-off's.

Synthesis and strap
-------------------

Synthesis of the RTL with the strap counts 32,020 cells, 10,144 of them flip-flops, and of the patched RTL 32,185
(``make synth``, ``make eco-synth``). The strap check found all eight tie
cells by name after synthesis, after the floorplan's tie repair and after placement, each with one output on its
read term: ``a22oi_1`` gates for bits 0, 1, 2, 5 and 6, an ``a221o_1``, an ``o2bb2ai_1`` and an ``a22o_1`` for the
others. The register comparison of the two revisions, on the base netlist with strap bits 0 and 1 moved, listed the
20 ``local_fail`` registers alone.

.. code-block:: text

   strap 0x01 in the base, 0x02 in the revision; bits moved: 0 1
   20 points differ
   [INFO FLW-0298] strap bit 0: _25423_/A2 moved from HI to LO of u_regs.u_revision_strap.g_bit[0].u_tie
   [INFO FLW-0298] strap bit 1: _25458_/A2 moved from LO to HI of u_regs.u_revision_strap.g_bit[1].u_tie

First layouts and the scan input buffer
---------------------------------------

The first 88.8 MHz layouts (base setup +0.266 ns, hold +0.084 ns; ECO 257 cells added, none removed) were signed off
as a trial of the ECO configuration. All checks passed but three: ``record``, since the figures moved, ``rebuilt``,
since the views had not been written, and ``electrical``, which found ``scan_in[1]`` meeting its first flip-flop with
no buffer. The scan inputs are stitched after the ports are buffered, so a scan input had a buffer only where a later
repair put one, and in release 1.1's layout every 88.8 MHz scan input happened to have one. Both grades now give each
scan input a buffer beside its pin when the chains are stitched (``SCAN_INPUT_BUFFERS``, commit 34ff582), as the
100 MHz grade already did, and the 88.8 MHz layouts were built again. The electrical check then passed on the ECO. The
trial sign-off of the 100 MHz ECO configuration passed every check but ``record`` (setup +0.816 ns, hold +0.089 ns,
power 85.86 mW, 251 cells added by sign-off's count).

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 399 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   SIGNOFF FAIL hawkmoth_eco_100 (not signed off): 31 passed; failed: record; not applicable: levels, faults

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - base setup at ss, hold at ff
     - +0.360, +0.097 ns
     - +0.597, +0.096 ns
   * - ECO cells added, removed, resized, moved (stage count)
     - 249, 0, 0, 0
     - 256, 0, 0, 0
   * - ECO nets rerouted (stage count)
     - 940
     - 964
   * - ECO setup at ss, hold at ff
     - +0.346, +0.097 ns
     - +0.593, +0.096 ns
   * - scan chains of both revisions
     - 1,436 flip-flops in each of chains 0 to 5, 1,437 in chain 6 and 91 in chain 7
     - the same
   * - endpoint comparison, both modes
     - every endpoint keeps its loss plus 50 ps; the ECO's own worst +1.290 ns (``local_fail[9]``, func)
     - the same; the ECO's own worst +1.190 ns (``local_fail[0]``, func)

The endpoint comparison and the chain figures were read on the first 88.8 MHz layouts and on the 100 MHz layouts;
the release rebuild (run t26-r) repeats both on the final layouts. The GDS comparison of base and ECO lists the same 14
mask layers at both grades, six of them at or below li1 (Hawkmoth-TTV integration notes, section Revisions).
