# Hawkmoth-TTV

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC. It taps the four ARGB planes of the
display controller's blender and the blended pixel twelve clocks later, predicts each pixel through three over-blend
stages, and checks twenty 64x64 telltales against templates in ten `sky130_sram_2kbyte_1rw1r_32x512_8` memories,
giving frame verdicts, a fault strobe and an interrupt. A safety island configures it over a 32-bit register port on
`rclk`. The block is one flat sky130hd level, `hawkmoth`, built from one RTL and floorplan at two speed grades, with
the pixel clock `pclk` at 88.8 MHz or 100 MHz. Each grade ships in four revisions on two sets of base masks:

| revision | `ID` revision field | change | made from | masks | sign-off configuration |
|---|---|---|---|---|---|
| base | 0x01 | | the RTL | set A | `hawkmoth`, `hawkmoth_100` |
| edge rule | 0x02 | edge-class pixels count as mismatches beyond twice the tolerance | 0x01, in metal on its spare bank | set A base layers | `hawkmoth_eco`, `hawkmoth_eco_100` |
| watchdog release | 0x03 | a watchdog closure releases the telltales | 0x01, by the ECO that adds cells | set B | `hawkmoth_fix`, `hawkmoth_fix_100` |
| both | 0x04 | the edge rule and the watchdog release | 0x03, in metal on the same spares as 0x02 | set B base layers | `hawkmoth_eco_fix`, `hawkmoth_eco_fix_100` |

<img src="runs/hawkmoth_bank_route.png" alt="routed 88.8 MHz base revision" width="400"> <img src="runs/hawkmoth_bank_fix_cells.png" alt="cells that 0x03 adds at 88.8 MHz" width="400">

The routed 88.8 MHz base revision with its spare bank, and the cells that 0x03 adds to it with their routed nets (run
t31-a).

## Release 1.9

Release 1.9 is commit 204cb55. It mends three faults of release 1.8's RTL in all four revisions at both grades. Each
pixel is now classed by its own row and column for any line length and blanking, a template read waits at most four
cycles for the memory's read port, and the register port takes the `pclk` reset through a synchronizer on `rclk`
(design review rows W1 to W3). Every layout is new, made by the same flow and ECO stages as release 1.8's, and each go
or no-go gave GO at its first attempt (run t31-a). The release rebuild (run t31-r) ran `make signoff` from a clean
checkout and signed off all eight configurations:

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

The rebuild built its layouts at commit 8e20500 and was fast-forwarded twice, as its record says. Before its first
sign-off run it took the sign-off record of the new layouts and the bench's lane cases on all ten memories (c0f5a79).
Its two fix configurations then failed the record check alone, on the cells that 0x03 adds, which the record had kept
from release 1.8, and its 100 MHz context check failed on the models' hold optimism. At 204cb55, which records those
cells and raises the 100 MHz models' hold guard band to 40 ps, the two fix configurations were signed off again and
the 100 MHz views, context check and parent layout were run again in the same build. No commit between 8e20500 and
204cb55 changes an input of a layout stage. Earlier releases are described in the Hawkmoth-TTV release notes.

## Targets and results

Figures come from run t31-r on the layouts of commit 204cb55, except where a row names another run. Columns are the
revisions 0x01, 0x02, 0x03 and 0x04 at 88.8 MHz, then at 100 MHz.

| target | 88.8 MHz | 100 MHz | run |
|---|---|---|---|
| setup at ss, functional (ns) | +0.770, +0.762, +0.765, +0.756 | +0.669, +0.527, +0.680, +0.533 | t31-r |
| setup at ss, scan shift (ns) | +2.846, +2.835, +2.846, +2.829 | +2.322, +2.322, +2.322, +2.322 | t31-r |
| hold at ff (ns) | +0.085, +0.083, +0.085, +0.084 | +0.063, +0.062, +0.063, +0.061 | t31-r |
| port budgets, slew, capacitance, fanout, routing, DRC, LVS, antennas | pass | pass | t31-r |
| clock slew at tt, at most 150 ps | 131.1 ps | 135.9 ps | t31-r |
| workload power at tt, at most 85 or 95 mW [1] | 77.41, 77.48, 77.41, 77.48 mW | 88.30, 88.38, 88.31, 88.39 mW | t31-r |
| static IR drop, within 3% [1] | 0.090% | 0.102% | t31-r |
| pixels per 1,000 clocks, strobe latency | 1,000, 4 clocks | 1,000, 4 clocks | t31-r |
| lines and branches covered, at least 90% | 99.7%, 97.9% | 99.7%, 97.9% | t31-r |
| mutants caught, at least 85% and 70% in control | 29/30, 20/20 (0x03: 29/30, 19/20) | the same | t31-r |
| about 36,000 cells (at synthesis) | 32,915, 33,370, 33,001, 33,380 | the same | t31-r |
| utilization 46% at the RTL freeze; floorplan's cells now, spare bank at most one point | 47.07%, 0.72 points | 47.08%, 0.73 points | t31-a |
| cells added or moved by an ECO, at most 300, on its own start | 0x02: 0, 0x03: 33, 0x04: 0 | 0x02: 0, 0x03: 40, 0x04: 0 | t31-r |
| spares used by 0x02 and by 0x04 | 251 | 258 | t31-a |
| each ECO netlist equal to its patched RTL | pass | pass | t31-r |
| mask layers that differ from the start | 0x02 and 0x04: `mcon` to `met4`; 0x03: those and `diff`, `poly`, `licon1`, `li1`, `psdm`, `npc` | the same | t31-r |
| endpoints keep their loss plus 50 ps; 0x03's own registers 75 ps | pass | pass | t31-r |
| revision field of `ID` on the layouts, by the strap check | 0x01 to 0x04 | 0x01 to 0x04 | t31-r |
| hand-off SPEFs against sign-off's insertion delays, within 5 ps | 0.0 ps at every corner | 0.0 ps at every corner | t31-r |
| models against flat timing, worst optimism at most 10 ps [2] | 1.3 ps | 2.1 ps | t31-r |
| models against flat timing, worst pessimism, traced where over 50 ps | 11.4 ps | 42.0 ps | t31-r |
| parent layout: pins routed, strap pins reached, violations | 283, 122, 0 | 283, 122, 0 | t31-r |
| each revision's bench, 71 runs | pass | pass | t31-r |
| register port answers exactly once across a `prst_n` fall, 10 ps steps | 1,200 of 1,200 steps | the same RTL | t31-a |

[1] Figures that involve the memories are estimates. The drop is read with ideal supplies at the 61 met5 strap pins of each net.
[2] At the slow, typical and fast corners in functional mode and in scan shift, with the models' hold guard band of 10 ps at 88.8 MHz and 40 ps at 100 MHz (integration notes, Timing models).

## Closed and open

Closed in release 1.9:

- Review row W1: each fetch of a telltale takes the word buffer that its previous fetch did not, each pixel carries its buffer, and a dropped fetch gives its word's pixels the don't-care class. The lane cases of bench run `frames` fail on release 1.8's RTL and pass now, in every revision at both grades (runs t31-a and t31-r).
- Review row W2: a template read that has waited four cycles goes ahead of every fetch, and reads during one-pixel frames on every memory are answered in 11 to 13 `rclk` cycles, where release 1.8 answered none within 40 (run t31-a).
- Review row W3: the `pclk` reset reaches the `rclk` side only through a synchronizer on `rclk`. The reset sweep with gate delays passes on every step, and release 1.8's port fails 90 of 1,200 (`make reset-sweep`, in CI).
- The interface and integration notes give the write lock below the grade's pixel clock, the answer bound at lower pixel clocks, and the rules that they left open. The flow settings' comments give the values in use.
- The mutant check's survivors in the new lane logic are caught by cases on all ten memories (29 of 30 and 20 of 20).
- The spare trial locks the base through its repair, which had shifted a held base cell under a listed spare (run t31-a).

Open:

- The mends add about 10,000 um² of cells inside the outline fixed at the RTL freeze, so the floorplan's cells fill 47.07% and 47.08% of the free area instead of 46%, and the spare bank is held to one point of its own instead of 47% in all (run t31-a).
- The 75 ps that 0x03's changed registers keep rests on a loss of 23 ps from run t24-a. On this release's layouts the edge rule costs those registers up to 53.9 ps at 88.8 MHz and 41.7 ps at 100 MHz (0x02 against 0x01, run t31-a), more than the 25 ps that the margin leaves beyond 50 ps. They keep +1.518 and +1.466 ns in 0x03, so 0x04 passes.
- The 88.8 MHz base keeps +0.770 ns and the 100 MHz base +0.669 ns of setup, with each grade's repair margin of 0.1 and 0.4 ns, and neither grade was laid out without that margin.
- A template read that has waited four cycles can take the fetch of the first word of a frame that directly follows a line of one or two pixels (interface, Telltale checks).
- The reset sweep times the register port alone, with cell delays and no wires, not the routed netlist.
- The reference model has no template reads, so the bench's read cases make the pixels that a read may take don't-care.
- One mutant survives: `return_out_valid` without its reset, which clears on the first `pclk` edge of any reset of the specification's length.
- The metal-only fix on the first set of masks missed in three attempts at each grade and stays a listed miss in `signoff/pending` (run t29-b). An edge-rule revision with the fix needs mask set B.
- The timing models carry a hold guard band on every input, 10 ps at 88.8 MHz and 40 ps at 100 MHz, which costs that much hold slack at the chip where no optimism was found. The 100 MHz band was raised from 10 ps after the models of this release's layouts were 24.6 ps optimistic on `layer_argb[17]` (runs t30-c and t31-r).
- The SPEF check times the functional mode and the final DEF, not the hand-off netlist, and its 5 ps would not catch the via resistances alone (3.2 ps). The via resistances are written out in the extraction script (run t30-c).
- The stage's own check of held nets' pins (0x03) was not seen to fail by itself, since the database refuses a new pin on a held net first, and the metal-only stage's stops on a malformed table of the trial's nets and on a start's net that loses its pins were not seen to fail either (ECO notes, Watchdog release).
- The bench models of the memory wrapper and of the write lock are bound only in the project's own runs. Sign-off runs 0x01 and 0x02 with the locked bench, which accepts either of their `ID` values, so on those layouts only the strap check holds the value. 0x03 and 0x04 run their own copies, which hold it exactly.
- At 100 MHz the bench's `rclk` keeps one phase to `pclk`, so the write margin at other phases rests on the derived bound of 15 edges (specification, Watchdog release).
- The released model locks a telltale's writes on the layer stage's enables for 0x01 and 0x02, where the RTL locks on `ACTIVE`.
- Memory figures are estimates from a typical-only view, and the closing edge is checked without delays (specification, Memory pin timing).
- DRC does not check the density rules (run t20-w), and no DRC or LVS of a parent merged with the block's GDS, and no chip clock tree to the block's pins, was run (integration notes, Parent layout).
- A commit taken by a frame shorter than the pipeline is not tested (review row S6).
- The models leave out exceptions given with `-to` or `-through`, and their clock-to-output arcs hold no derate, so the chip must derate them by 5% (integration notes, Timing models).
- The chip must repair antenna faults on its wires to the block's inputs (integration notes, Parent layout).

The Hawkmoth-TTV release notes list the other open items of earlier releases, which release 1.9 leaves as they were.

## Building and testing

The test command is `make ci`, which `.ci/run` runs in CI. It runs the sign-off command's lock, design, bench, mutant
and coverage checks, the flow through detailed placement at both grades with early sign-off, equivalence at 88.8 MHz,
the reset sweep of the register port, and the project's checks with their bad cases. `make signoff` rebuilds the four revisions of both grades to GDS and
the views in `build/views/`, signs off the eight configurations in `signoff/` at the release bars, runs every project
check, compares each view set's hand-off SPEFs with sign-off's insertion delays (`make spef-check`) and checks each
set in a chip's context (`make context-timing`) and in a parent layout (`make parent-layout`). `GRADE=100` selects the
100 MHz grade, and 88.8 MHz is the default. `FIX=0` builds the base and edge-rule revisions of a grade alone.
`signoff/pending` holds the two misses of the metal-only fix on the first set of masks.

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS alone signs a revision off,
OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, Yosys, and the
four tools that [tools/README.rst](tools/README.rst) lists with their versions and steps.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, reset and scan benches |
| `constraints/` | SDC by mode and grade, the flow's and the timing models' SDC, the chip context's SDC |
| `flow/` | layout, spare, ECO, picture and view scripts, the context's timing and the parent layout, spare tables |
| `scripts/` | the project's own checks and reports, the abstract's openings |
| `eco/` | the RTL, model and bench patches of the ECO and the watchdog release, notes and design descriptions |
| `signoff/` | sign-off configurations, locked limits, pending items, release 1.1's views, release 1.6's abstract |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `tests/` | bad inputs for the checks, the memory clock, memory word and write-lock monitors, mutants, the chip context's netlist |
| `runs/` | run table, run records, pictures, sign-off record |
| `tools/` | everything that names the tools |
