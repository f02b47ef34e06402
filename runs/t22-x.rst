t22-x: what moved the ECO's cell count
========================================

The ECO of run t21-e added 341 cells by sign-off's count, 41 over its goal of 300. These runs of ``make eco-layout`` on
the routed base of run t21-a (the same database as the release rebuild t21-r) looked at where the cells went, and at
three changes, each judged by the stage's own count in ``eco.rpt`` and the repair and antenna lines of ``eco.log``. The
stage's count includes antenna diodes, which sign-off leaves out; sign-off counted the first and the last run.

Where the cells went in t21-e
-----------------------------

The patch logic took 293 cells: 12 to 16 for each telltale, most of them 14 (the edge compare, its choice and the gate
that joins them to the old next state) and 10 for the two read-data bits. The repair then added 41 buffers and the
antenna repair 7 repeaters. The buffers were on wires of three kinds: the choice of edge pixels, from the class
registers in the lanes to the mismatch registers; the compare's result, from the tolerance and difference registers to
the mismatch registers; and old nets that a new gate read far from their driver. A list of the buffers with the places
of their driver and loads showed gates that stood far from all their pins, such as a choice gate at (1,839, 84) um whose
inputs come from (1,833, 1,765) um. The placement took the median of its pins' x and y apart, and with the pins in two
far clusters the median fell between them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - patch form
     - function of the choice patch
     - first places of new cells
     - patch cells
     - repair buffers
     - antenna repeaters and gates
     - added, stage
     - added, sign-off
   * - t21-e
     - doubled tolerance, nine bits
     - copy of the ECO netlist's gates
     - median of pins
     - 293
     - 41
     - 7
     - 346
     - 341
   * - t22-x1
     - doubled tolerance, nine bits
     - copy of the ECO netlist's gates
     - shortest added wire
     - 293
     - 38
     - 7
     - 343
     - not run
   * - t22-x2
     - rounded-up half, eight bits
     - copy of the ECO netlist's gates
     - shortest added wire
     - 276
     - 32
     - 7
     - 320
     - not run
   * - t22-x3
     - rounded-up half, eight bits
     - cone of the patched RTL
     - median of pins
     - 236
     - 51
     - 10
     - 313
     - not run
   * - t22-x4
     - rounded-up half, eight bits
     - cone of the patched RTL
     - shortest added wire
     - 236
     - 34
     - 4
     - 283
     - 274

t22-x4 is the ECO of run t22-e.

Findings
--------

- The placement by shortest added wire (a base net costs the way to its nearest pin, a new net the growth of its box)
  saved 3 buffers with the old patch, and 17 buffers and 6 antenna repeaters and gates with the new one. The buffers
  left are mostly on the choice wires from the lanes and on the compare results, which must cross from one cluster of
  old pins to another.
- The rounded-up half saved 17 patch cells when the function was a copy of the gates that synthesis for speed made.
  Synthesis for speed builds it as a tree of AND-OR gates; built for area from the RTL's sum and compare, on the
  inverted differences that the old compare already has, it is a chain of seven majority gates and one gate for the top
  bit. In small trials of one telltale's compare, built for area, the doubled tolerance took 12 cells and the rounded-up
  half 9, both with the inverted differences as inputs.
- Synthesis options on the patch of t21-e (eight or sixteen tries, more forms, rebuilding adders and chains from the
  gates) gave 291 to 294 cells against 293, and were not kept.
- The read-data bit 8 keeps a copy of its old cone with the ID select held (8 cells). A choice that clears the bit
  whenever ``ID`` is selected would take about two, but it is not equal: the read multiplexer's selects are registers of
  their own, and a proof register by register cannot know that only one of them is set.