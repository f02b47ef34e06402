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

The routed 88.8 MHz base revision with its spare bank (run t27-b), and the cells that 0x03 adds to it with their
routed nets (run t30-a).

## Release 1.8

Release 1.8 is commit a76e99b. It delivers revisions 0x03 and 0x04 at both grades on a second set of base masks, after
release 1.7's metal-only fix on the first set missed. 0x03 adds 27 cells to 0x01's routed layout by the ECO that adds
cells, and 0x04 is the edge rule in metal on 0x03. A watchdog closure releases the telltales in both, so that `ACTIVE`
reads 0 and software can reload a telltale while the display is stopped. Release 1.7's four layouts are rebuilt DEF
for DEF. The release rebuild (run t30-r) ran `make signoff` from a clean checkout and signed off all eight
configurations:

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

The rebuild started at commit 675c099 and was fast-forwarded twice, as its record says: to take the fix configurations'
sign-off record (run t30-s) and to mend the memory clock check of the fix netlists, which had run them with the locked
testbench. That check then passed on all eight netlists. Earlier releases are described in the Hawkmoth-TTV release
notes.

## Targets and results

Figures come from run t30-r on the layouts of commit a76e99b, except where a row names another run. Columns are the
revisions 0x01, 0x02, 0x03 and 0x04 at 88.8 MHz, then at 100 MHz.

| target | 88.8 MHz | 100 MHz | run |
|---|---|---|---|
| setup at ss, functional (ns) | +0.262, +0.261, +0.260, +0.254 | +0.565, +0.577, +0.569, +0.582 | t30-r |
| setup at ss, scan shift (ns) | +2.052, +2.042, +2.050, +2.042 | +1.077, +1.078, +1.078, +1.081 | t30-r |
| hold at ff (ns) | +0.093, +0.093, +0.093, +0.093 | +0.071, +0.071, +0.071, +0.071 | t30-r |
| port budgets, slew, capacitance, fanout, routing, DRC, LVS, antennas | pass | pass | t30-r |
| clock slew at tt, at most 150 ps | 134.2 ps | 133.3 ps | t30-r |
| workload power at tt, at most 85 or 95 mW [1] | 76.57, 76.65, 76.57, 76.66 mW | 85.43, 85.51, 85.43, 85.52 mW | t30-r |
| static IR drop, within 3% [1] | 0.090% | 0.102% | t30-r |
| pixels per 1,000 clocks, strobe latency | 1,000, 4 clocks | 1,000, 4 clocks | t30-r |
| lines and branches covered, at least 90% | 99.7%, 97.8% or more | 99.7%, 97.8% or more | t30-r |
| mutants caught, at least 85% and 70% in control | 28/30, 19/20 | 28/30, 19/20 | t30-r |
| about 36,000 cells (at synthesis) | 32,010, 32,175, 32,068, 32,456 | the same | t30-r |
| utilization 46%, at most 47% with spares | 46.17%, 46.91% | 46.17%, 46.98% | t30-r |
| cells added or moved by an ECO, at most 300, on its own start | 0x02: 0, 0x03: 24, 0x04: 0 | 0x02: 0, 0x03: 25, 0x04: 0 | t30-r |
| spares used by 0x02 and by 0x04 | 265 | 268 | t30-r |
| each ECO netlist equal to its patched RTL | pass | pass | t30-r |
| mask layers that differ from the start | 0x02 and 0x04: `mcon` to `met4`; 0x03: those and `diff`, `poly`, `licon1`, `li1`, `psdm`, `npc` | the same | t30-r |
| endpoints keep their loss plus 50 ps; 0x03's own registers 75 ps | pass | pass | t30-r |
| revision field of `ID` on the layouts, by the strap check | 0x01 to 0x04 | 0x01 to 0x04 | t30-r |
| hand-off SPEFs against sign-off's insertion delays, within 5 ps | 0.0 ps at every corner | 0.0 ps at every corner | t30-r |
| models against flat timing, worst optimism at most 10 ps [2] | 4.2 ps | 3.2 ps | t30-r |
| models against flat timing, worst pessimism, traced where over 50 ps | 14.6 ps | 12.4 ps | t30-r |
| parent layout: pins routed, strap pins reached, violations | 283, 122, 0 | 283, 122, 0 | t30-r |
| each revision's bench, 71 runs | pass | pass | t30-r |

[1] Figures that involve the memories are estimates. The drop is read with ideal supplies at the 61 met5 strap pins of each net.
[2] At the slow, typical and fast corners in functional mode and in scan shift, with the models' hold guard band of 10 ps (integration notes, Timing models).

## Closed and open

Closed in release 1.8:

- Revisions 0x03 and 0x04 are delivered at both grades on a second set of base masks, each GO at its first attempt (run t30-a).
- Review row U4: `ACTIVE` keeps the closed frame's set while a frame start with fresh enables stands in frame-start markers 0 to 10, and the lock cases of run `release` fail on release 1.7's patch and pass now (specification, Watchdog release).
- The margin between an `ENABLE` write and a template write is simulated at both clock ratios: 16 and 18 edges between accesses, margins of 2 and 4 edges.
- The hand-off SPEFs are extracted as sign-off extracts them and agree with its insertion delays at every corner for all eight sets, which closes release 1.7's 78 ps shortfall (runs t30-c and t30-r).
- The bench of 0x04 takes 28.2 s and 31.8 s under sign-off, under the aim of 40 s (run t30-r).

Open:

- The metal-only fix on the first set of masks missed in three attempts at each grade and stays a listed miss in `signoff/pending` (run t29-b). An edge-rule revision with the fix needs mask set B.
- The timing models carry a hold guard band of 10 ps on every input, which costs up to 10 ps of hold slack at the chip where no optimism was found (run t30-c).
- The SPEF check times the functional mode and the final DEF, not the hand-off netlist, and its 5 ps would not catch the via resistances alone (3.2 ps). The via resistances are written out in the extraction script (run t30-c).
- The stage's own check of held nets' pins (0x03) was not seen to fail by itself, since the database refuses a new pin on a held net first, and the metal-only stage's stops on a malformed table of the trial's nets and on a start's net that loses its pins were not seen to fail either (ECO notes, Watchdog release).
- The bench models of the memory wrapper and of the write lock are bound only in the project's own runs. Sign-off runs 0x01 and 0x02 with the locked bench, which accepts either of their `ID` values, so on those layouts only the strap check holds the value. 0x03 and 0x04 run their own copies, which hold it exactly.
- At 100 MHz the bench's `rclk` keeps one phase to `pclk`, so the write margin at other phases rests on the derived bound of 15 edges (specification, Watchdog release).
- The 75 ps that 0x03's registers keep is 50 ps and the edge rule's largest loss on 0x01 from run t24-a, which was not measured again on 0x03.
- The released model locks a telltale's writes on the layer stage's enables for 0x01 and 0x02, where the RTL locks on `ACTIVE`.
- The 88.8 MHz base keeps +0.262 ns and the 100 MHz base +0.565 ns, for each grade's repair margin (0.1 and 0.4 ns), and neither grade was laid out without it (run t27-a).
- Three mutants survive at both grades and in every revision (runs t23-a and t30-r).
- Memory figures are estimates from a typical-only view, and the closing edge is checked without delays (specification, Memory pin timing).
- DRC does not check the density rules (run t20-w), and no DRC or LVS of a parent merged with the block's GDS, and no chip clock tree to the block's pins, was run (integration notes, Parent layout).
- A commit taken by a frame shorter than the pipeline is not tested (review row S6).
- The models leave out exceptions given with `-to` or `-through`, and their clock-to-output arcs hold no derate, so the chip must derate them by 5% (integration notes, Timing models).
- The chip must repair antenna faults on its wires to the block's inputs (integration notes, Parent layout).

The Hawkmoth-TTV release notes list the other open items of earlier releases, which release 1.8 leaves as they were.

## Building and testing

The test command is `make ci`, which `.ci/run` runs in CI. It runs the sign-off command's lock, design, bench, mutant
and coverage checks, the flow through detailed placement at both grades with early sign-off, equivalence at 88.8 MHz,
and the project's checks with their bad cases. `make signoff` rebuilds the four revisions of both grades to GDS and
the views in `build/views/`, signs off the eight configurations in `signoff/` at the release bars, runs every project
check, compares each view set's hand-off SPEFs with sign-off's insertion delays (`make spef-check`) and checks each
set in a chip's context (`make context-timing`) and in a parent layout (`make parent-layout`). `GRADE=100` selects the
100 MHz grade, and 88.8 MHz is the default. `FIX=0` builds release 1.7's two revisions of a grade alone.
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
