# Hawkmoth-TTV

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC. It taps the four ARGB planes of the
display controller's blender and the blended pixel twelve clocks later, predicts each pixel through three over-blend
stages, and checks twenty 64x64 telltales against templates in ten `sky130_sram_2kbyte_1rw1r_32x512_8` memories,
giving frame verdicts, a fault strobe and an interrupt. A safety island configures it over a 32-bit register port on
`rclk`. The block is one flat sky130hd level, `hawkmoth`, built from one RTL and floorplan at two speed grades, with
the pixel clock `pclk` at 88.8 MHz or 100 MHz. Each grade ships as a base revision (0x01) and an ECO revision (0x02),
in which edge-class pixels count as mismatches beyond twice the tolerance. Revisions 0x03 and 0x04, which add the release
of the telltales at a watchdog closure, are specified and verified in RTL, but their metal-only layouts missed timing and
are not delivered.

<img src="runs/hawkmoth_bank_route.png" alt="routed 88.8 MHz base revision" width="400">

The routed 88.8 MHz base revision with its spare bank (run t27-b).

## Release 1.7

Release 1.7 is commit 3f573ae. It keeps release 1.6's RTL, block constraints and four layouts, which it rebuilds DEF for
DEF, and adds revisions 0x03 and 0x04, in which a watchdog closure releases the telltales so that `ACTIVE` reads 0 and
software can reload a telltale while the display is stopped. Their RTL patch, model and testbench pass every run of
each revision's bench, but the metal-only fix on the released base masks missed its go or no-go in three attempts at
each grade, at -2.387 ns (88.8 MHz) and -4.853 ns (100 MHz) of setup on the fix's registers (run t29-b). Both grades
therefore build and sign off 0x01 and 0x02 alone, and the misses stand in `signoff/pending`. `make signoff` in a clean
checkout of the release commit (run t29-r) rebuilt the four layouts and their views, signed them off, ran every own
check and view check, and ended with exit 0:

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults

Earlier releases are described in the Hawkmoth-TTV release notes.

## Targets and results

Sign-off figures come from run t27-a, the recorded sign-off of commit 9a3539f (`runs/signoff.csv`), which runs t28-r and
t29-r gave again on the same layouts, and the figures of the project's own checks from run t29-r on commit 3f573ae.
The last row gives the fix revisions' attempts, under the column of the revision that each starts from.

| target | 88.8 MHz base | 88.8 MHz ECO | 100 MHz base | 100 MHz ECO | run |
|---|---|---|---|---|---|
| setup at ss, functional | +0.262 ns | +0.261 ns | +0.565 ns | +0.577 ns | t27-a |
| setup at ss, scan shift | +2.052 ns | +2.042 ns | +1.077 ns | +1.078 ns | t27-a |
| hold at ff | +0.093 ns | +0.093 ns | +0.071 ns | +0.071 ns | t27-a |
| port budgets, slew, capacitance, fanout | pass | pass | pass | pass | t27-a |
| clock slew at tt, at most 150 ps | 134.2 ps | 134.2 ps | 133.3 ps | 133.3 ps | t27-a |
| workload power at tt, at most 85 or 95 mW | 76.57 mW | 76.65 mW | 85.43 mW | 85.51 mW | t27-a [1] |
| static IR drop, within 3% | 0.090% | 0.090% | 0.102% | 0.102% | t27-a [1] |
| pixels per 1,000 clocks, strobe latency (1,000, 4 clocks) | 1,000, 4 | 1,000, 4 | 1,000, 4 | 1,000, 4 | t27-a |
| routing, DRC, LVS, antennas | pass | pass | pass | pass | t27-a |
| outline, pins and straps of release 1.1, straps' ends open | pass | pass | pass | pass | t29-r |
| utilization 46%, at most 47% with spares | 46.17%, 46.91% | [2] | 46.17%, 46.98% | [2] | t29-r |
| no control output unknown after reset | pass | pass | pass | pass | t29-r |
| every memory access closed by the next edge | pass | pass | pass | pass | t29-r |
| register port at every clock phase | | | pass | pass | t29-r |
| about 36,000 cells (at synthesis) | 32,010 | 32,175 | 32,010 | 32,175 | t27-a |
| lines, branches covered, at least 90% | 99.7%, 97.8% | 99.7%, 97.8% | 99.7%, 97.8% | 99.7%, 97.8% | t27-a |
| mutants caught, at least 85% and 70% in control | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | 28/30, 19/20 | t27-a |
| scan shift through every chain | pass | pass | pass | pass | t29-r |
| ECO cells added or moved, at most 300 | | 0 | | 0 | t27-a |
| spares used by the ECO | | 265 | | 268 | t29-r |
| ECO netlist equal to the patched RTL | | pass | | pass | t27-a |
| ECO mask layers that differ, `mcon` to `met4` only | | 8 | | 8 | t29-r |
| base endpoints keep the ECO's loss plus 50 ps | | pass | | pass | t29-r [3] |
| revision field of `ID` on the layouts, by the strap check | 0x01 | 0x02 | 0x01 | 0x02 | t29-r |
| models against flat timing, worst optimism at most 10 ps [4] | 3.8 ps | 3.8 ps | 8.7 ps | 8.7 ps | t29-r |
| models against flat timing, worst pessimism, traced where over 50 ps | 8.0 ps | 8.0 ps | 10.3 ps | 10.2 ps | t29-r |
| port budgets met in a chip's context with the models | pass | pass | pass | pass | t29-r |
| parent layout: pins routed, strap pins reached, router and antenna violations | 283, 122, 0, 0 | 283, 122, 0, 0 | 283, 122, 0, 0 | 283, 122, 0, 0 | t29-r |
| fix revisions 0x03 and 0x04, worst setup of the fix's registers in attempt 3, all NO-GO, not delivered | -2.387 ns (0x03) | -6.152 ns (0x04) | -6.931 ns (0x03) | -4.853 ns (0x04) | t29-b |

[1] Figures that involve the memories are estimates. The drop is read with ideal supplies at the 61 met5 strap pins of each net.
[2] The ECO adds no cell, so its figure is the base's.
[3] The ECO's own worst setup is +0.359 ns at 88.8 MHz and +1.162 ns at 100 MHz.
[4] At the slow, typical and fast corners in functional mode and in scan shift. The integration notes' Views section gives each corner and mode.

## Closed and open

Closed in release 1.7:

- Revisions 0x03 and 0x04 are specified by the edges of the closure, with review rows U1 to U3, and each revision's bench holds `ID` to exactly its value (specification, Watchdog release; run t29-r).
- The pixel on the watchdog's expiry edge is not counted, as bench run `release` shows (review row S1).
- Scan shift's insertion delays are measured on each layout and equal the functional ones, and the context takes both modes' from the measurement (run t29-c).
- The 100 MHz models' 8.7 ps optimism comes from the 430 um port net of `layer_argb[1]`, which the model lumps at its pin (run t29-c).
- The repair by moves ran in the fix's attempts and kept 104 moves (run t29-b).
- All four final DEFs and netlists of run t29-r equal run t28-r's.

Open:

- The metal-only fix of 0x03 and 0x04 missed at both grades, so after a watchdog closure `ACTIVE` keeps the closed frame's enables until the next frame opens in the delivered revisions (run t29-b, `signoff/pending`). Binding put the patch up to 2,715 um from the trial's places. A next attempt needs the trial to place and buffer on the free spares' sites.
- With a watchdog limit of 11 or less, the fix can accept a template write that meets a fetch, a fault found by reading the design after run t29-r and not simulated (review row U4, specification, Watchdog release).
- The fix layouts' views, context and parent were not built, and of the own checks only equivalence, the layer comparison and the strap and spare checks ran on them (run t29-b).
- The hand-off SPEFs are extracted by the router, not by sign-off's extractor, so they give a tree about 78 ps shorter than the published insertion delay, about 3.5 ps of it from the router's lower via resistances (run t29-c).
- The bench model of the memory wrapper is bound only in the project's own runs, since sign-off's bench may not reach inside the design. The bench of 0x04 takes 41 s under sign-off, over its 40 s aim (run t29-b).
- Each revision's bench holds `ID` to exactly its value on the RTL, but sign-off runs the locked bench on the layouts' netlists, which accepts either revision's `ID`, so on the layouts only the strap check holds the value (specification, Revision strap).
- The margin of one edge at 100 MHz between an `ENABLE` write and a template write that could meet a fetch after a closure follows from the handshake's stages and was not simulated (specification, Watchdog release).
- The released model locks a telltale's writes on the frame's enables from the frame start's edge n, where the RTL locks on `ACTIVE` from edge n+14. The fix revisions' model follows `ACTIVE`, and 0x01 and 0x02 keep the released rule.
- The 88.8 MHz base keeps +0.262 ns and the 100 MHz base +0.565 ns, for each grade's repair margin (0.1 and 0.4 ns), and neither grade was laid out without it (run t27-a).
- Three mutants survive at both grades and revisions (runs t23-a and t27-a).
- Memory figures are estimates from a typical-only view, and the closing edge is checked without delays (specification, Memory pin timing).
- DRC does not check the density rules (run t20-w), and no DRC or LVS of a parent merged with the block's GDS, and no chip clock tree to the block's pins, was run (integration notes, Parent layout).
- A commit taken by a frame shorter than the pipeline is not tested (review row S6).
- The models leave out exceptions given with `-to` or `-through`, and their clock-to-output arcs hold no derate, so the chip must derate them by 5% (integration notes, Timing models).
- The chip must repair antenna faults on its wires to the block's inputs (integration notes, Parent layout).

The Hawkmoth-TTV release notes list the other open items of earlier releases, which release 1.7 leaves as they were.

## Building and testing

The test command is `make ci`, which `.ci/run` runs in CI. It runs the sign-off command's lock, design, bench, mutant
and coverage checks, the flow through detailed placement at both grades with early sign-off, equivalence at 88.8 MHz,
and the project's checks with their bad cases. `make signoff` rebuilds both revisions of both grades to GDS and the
views in `build/views/`, signs off the four configurations in `signoff/` at the release bars, runs every project
check and checks each view set in a chip's context (`make context-timing`) and in a parent layout (`make
parent-layout`). `GRADE=100` selects the 100 MHz grade, and 88.8 MHz is the default. `signoff/pending` holds the
two misses of the watchdog release's fix. With `FIX=1` a grade also builds revisions 0x03 and 0x04 and signs them off
with `signoff/hawkmoth_fix*.toml` and `signoff/hawkmoth_eco_fix*.toml`.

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
| `tests/` | bad inputs for the checks, the memory clock and memory word monitors, mutants, the chip context's netlist |
| `runs/` | run table, run records, pictures, sign-off record |
| `tools/` | everything that names the tools |
