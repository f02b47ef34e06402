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
t32-a).

## Release 1.10

Release 1.10 is commit 958753d. It mends two faults of release 1.9's template lanes in all four revisions at both
grades (design review rows X1 and X2). A template read that has waited four cycles now goes ahead only of fetches of
pixels in lines of one or two pixels, so the first line of a frame keeps its fetches, and a frame-start pixel drops the
previous frame's leftover fetch only when it fetches for both telltales of the memory, so a frame's last fetch is served
when the port is free. A template read now waits at most nine cycles for the port, and an access is answered within 6
`rclk` and 43 `pclk` cycles, which keeps the interface's bound of 40 `rclk` cycles down to a pixel clock of 63.2 MHz.
Every layout is new, made by the same flow and ECO stages as release 1.9's, and each go or no-go gave GO at its first
attempt (run t32-a), so no script or patch of an ECO was set aside; `eco/retired/` keeps those of earlier releases that
the layouts no longer need, outside the build and CI, with the commit at which each runs.

The release rebuild (run t33-r) ran `make signoff` once, uninterrupted, from a clean checkout of commit 958753d with
`build/` in a new folder. It took 153 minutes and ended with exit 0. All eight configurations signed off, and every
project check that `make signoff` runs passed, the revisions' bench, the context check and the parent layout of both
grades included:

    SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

Commit a257f3a adds one case to the testbench's run `frames` and the rule `make lane-mutants`, and changes no RTL,
constraint or layout script: a template read that meets a fetch of one telltale of its memory alone must be answered
with its word, on every memory, and a read port that takes such a read together with that fetch fails the case at
both grades. Run t34-r ran `make signoff` once, uninterrupted, from a clean
checkout of commit a257f3a on a machine with no earlier build. It took 163 minutes, ended with exit 0 and gave the same
eight SIGNOFF PASS lines, and the 150 figures of the sign-off record came out equal. Later commits change documents and
run records alone. Earlier releases are described in the Hawkmoth-TTV release notes.

## Targets and results

Figures come from run t33-r, the release rebuild of commit 958753d, except where a row names another run. Columns are the
revisions 0x01, 0x02, 0x03 and 0x04 at 88.8 MHz, then at 100 MHz.

| target | 88.8 MHz | 100 MHz | run |
|---|---|---|---|
| setup at ss, functional (ns) | +0.815, +0.808, +0.813, +0.803 | +0.737, +0.738, +0.737, +0.735 | t33-r |
| setup at ss, scan shift (ns) | +1.380, +1.380, +1.372, +1.371 | +1.767, +1.766, +1.764, +1.766 | t33-r |
| hold at ff (ns) | +0.085, +0.076, +0.083, +0.075 | +0.081, +0.091, +0.083, +0.091 | t33-r |
| port budgets, slew, capacitance, fanout, routing, DRC, LVS, antennas | pass | pass | t33-r |
| clock slew at tt, at most 150 ps | 149.0 ps | 139.3 ps | t33-r |
| workload power at tt, at most 85 or 95 mW [1] | 79.31, 79.39, 79.33, 79.41 mW | 88.95, 89.04, 88.95, 89.05 mW | t33-r |
| static IR drop, within 3% [1] | 0.090% | 0.102% | t33-r |
| pixels per 1,000 clocks, strobe latency | 1,000, 4 clocks | 1,000, 4 clocks | t33-r |
| lines and branches covered, at least 90% | 99.7%, 97.9% | 99.7%, 97.9% | t33-r |
| mutants caught, at least 85% and 70% in control | 29/30, 19/20 (0x04: 29/30, 20/20) | the same | t34-r |
| about 36,000 cells (at synthesis) | 33,258, 33,490, 33,222, 33,498 | the same | t33-r |
| utilization 46% at the RTL freeze; floorplan's cells now, spare bank at most one point | 47.22%, 0.75 points | 47.22%, 0.79 points | t32-a |
| cells added or moved by an ECO, at most 300, on its own start | 0x02: 0, 0x03: 42, 0x04: 0 | 0x02: 0, 0x03: 38, 0x04: 0 | t33-r |
| spares used by 0x02 and by 0x04 | 265 | 259 | t32-a |
| each ECO netlist equal to its patched RTL | pass | pass | t33-r |
| mask layers that differ from the start | 0x02 and 0x04: `mcon` to `met4`; 0x03: those and `diff`, `poly`, `licon1`, `li1`, `psdm`, `npc` | the same | t33-r |
| endpoints keep their loss plus 50 ps; 0x03's own registers 75 ps | pass | pass | t33-r |
| revision field of `ID` on the layouts, by the strap check | 0x01 to 0x04 | 0x01 to 0x04 | t33-r |
| hand-off SPEFs against sign-off's insertion delays, within 5 ps | 0.0 ps at every corner | 0.0 ps at every corner | t33-r |
| models against flat timing, worst optimism at most 10 ps [2] | 2.1 ps | 2.2 ps | t33-r |
| models against flat timing, worst pessimism, traced where over 50 ps | 42.3 ps | 42.4 ps | t33-r |
| parent layout: pins routed, strap pins reached, violations | 283, 122, 0 | 283, 122, 0 | t33-r |
| each revision's bench, 71 runs | pass | pass | t34-r |
| read port's hand mutants caught by run `frames` at both grades' periods (`make lane-mutants`) | 1 of 1 | the same RTL | t34-r |
| template read port: no fetch lost outside the interface's list, longest read wait | none, 9 cycles (`make lane-port-search`) | the same RTL | t32-a |
| register port answers exactly once across a `prst_n` fall, 10 ps steps | 1,200 of 1,200 steps | the same RTL | CI on 2c776b8 |

[1] Figures that involve the memories are estimates. The drop is read with ideal supplies at the 61 met5 strap pins of each net.
[2] At the slow, typical and fast corners in functional mode and in scan shift, with the models' hold guard band of 40 ps (integration notes, Timing models).

## Closed and open

Closed in release 1.10:

- Review row X1: a template read that has waited four cycles goes ahead only of fetches of lines of one or two pixels, so the full frame after a frame of one-pixel lines keeps its verdicts. The bench's sweeps of a read across that frame's first pixel fail on release 1.9 at offsets 5 and 6 (memory 0) and 14 and 15 (memory 9) and pass now, in every revision at both grades (runs t32-a and t33-r).
- Review row X2: a frame-start pixel drops the previous frame's leftover only when it fetches for both telltales, and the interface lists that pixel. The cases of a frame's last fetch with the port free fail on release 1.9 and pass now (runs t32-a and t33-r).
- `make lane-port-search` searches one lane's read port over every input sequence and 635 pairs of origins: no fetch is lost outside the interface's list and a read waits at most nine cycles, while release 1.9's rule is refused (in CI and in `make signoff`).
- The specification and interface give the read's wait of nine cycles, the answer bound of 6 `rclk` and 43 `pclk` cycles and the busy run of four cycles that lines of 18 pixels give, where they had said three.
- The global-route rule judges the guides that detailed routing gets, after the reroute of the stage's repairs (tools notes).

Closed after release 1.10:

- A template read that meets a fetch of one telltale of its memory alone is tested. Run `frames` reads a word of each memory while only its even telltale fetches, in every cycle of the read port; the read must be answered with its word within the bound and the next frame's count must stand. A read port that takes the read together with the fetch of its cycle (in `hm_template_lane`, `request_any` without `fetch_request[0]`) never answers it, and `make lane-mutants`, in CI and in `make signoff`, sees run `frames` fail on it at both grades' periods. With the testbench of commit 1ffd353 that fault passes and the rule fails (run t34-r).

Open:

- The mends of releases 1.9 and 1.10 add about 11,500 um² of cells inside the outline fixed at the RTL freeze, so the floorplan's cells fill 47.22% of the free area at both grades instead of 46%, and the spare bank is held to one point of its own (0.75 and 0.79 points, run t32-a).
- The first global route of both grades ends its passes with gcell edges short of tracks (180 at 88.8 MHz and 60 at 100 MHz), in the vertical channels beside the lane strips. The reroute after the stage's repairs clears them and detailed routing leaves no violation, but those channels have no room left for more lane logic (run t32-a).
- A template read waits up to nine `pclk` cycles, against four in release 1.9, so the interface's bound of 40 `rclk` cycles now holds down to a pixel clock of 63.2 MHz instead of 55.9 MHz.
- `make lane-port-search` models the read port; the model was compared with the RTL cycle by cycle only in a harness outside the tree (1,800 random runs, no mismatch, run t32-a). The bench's case of three fetches in two cycles and its case of two 33-pixel lines pass on release 1.9 as well; they hold the port's order, not a fault of release 1.9. The bench's counts in frames of one-pixel lines with a read rest on the specification's order of the port, which the interface leaves open.
- Sign-off's bench on the RTL takes 41 to 70 s across the eight configurations on an idle machine, over sign-off's guidance of 40 s in all of them; the build and compilation before the first run take 33 to 58 s of it, and run `frames` 4 s (run t34-r, after the rebuild). In run t33-r, on another machine, it took 29.3 to 48.5 s.
- Counted against 0x01, 0x04's change is 0x03's 43 cells and 265 spares, 308 at 88.8 MHz and 297 at 100 MHz. Each ECO keeps the limit of 300 on its own start, which is how the specification counts it (design review row U2).
- The clock slew at the typical corner is 149.0 ps at 88.8 MHz, 1 ps inside its limit of 150 ps, against 131.1 ps in release 1.9 (runs t33-r and t31-r).
- The worst path of the scan shift mode at 88.8 MHz is the budget of `prst_n` to the origin clock gate of lane 7, which keeps +1.380 ns after a chain of buffers across the die (run t33-r).
- The 75 ps that 0x03's changed registers keep rests on a loss of 23 ps from run t24-a. On this release's layouts the edge rule costs those registers up to 634.9 ps at 88.8 MHz (the scan input of `frame_active[1]` in lane 7, which keeps +8.732 ns) and 43.3 ps at 100 MHz (0x02 against 0x01, run t33-r), more than the 25 ps that the margin leaves beyond 50 ps. They keep +0.793 and +1.116 ns in 0x03, so 0x04 passes.
- The 88.8 MHz base keeps +0.815 ns and the 100 MHz base +0.737 ns of setup, with each grade's repair margin of 0.1 and 0.4 ns, and neither grade was laid out without that margin.
- The reset sweep times the register port alone, with cell delays and no wires, not the routed netlist.
- The reference model has no template reads, so the bench's read cases make the pixels that a read may take don't-care.
- Mutants that survive sign-off's check: `return_out_valid` without its reset, in every configuration, which clears on the first `pclk` edge of any reset of the specification's length; in the control draw of 0x01 a memory's read gate without its opening during reset (`hm_sram`), and in those of 0x02 and 0x03 `read_fetch_held` without its reset. 0x04 loses no control mutant. No case was written for these (run t34-r; in run t33-r 0x03 lost no control mutant, and the two runs' draws were not compared).
- The metal-only fix on the first set of masks missed in three attempts at each grade and stays a listed miss in `signoff/pending` (run t29-b). An edge-rule revision with the fix needs mask set B.
- The timing models carry a hold guard band of 40 ps on every input at both grades, which costs that much hold slack at the chip where a model is not optimistic. Without it the models of this release's layouts would be up to 36.4 ps (88.8 MHz) and 18.2 ps (100 MHz) more optimistic on hold than flat timing, against the limit of 10 ps (integration notes, Timing models; run t33-r).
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

The Hawkmoth-TTV release notes list the other open items of earlier releases, which release 1.10 leaves as they were.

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
| `eco/` | the RTL, model and bench patches of the ECO and the watchdog release, notes and design descriptions; in `eco/retired/`, outside the build and CI, the ECO scripts of releases 1.3, 1.4 and 1.7 that the layouts no longer need, with the commit at which each runs (642cc04, 2985544, 3f573ae) |
| `signoff/` | sign-off configurations, locked limits, pending items, release 1.1's views, release 1.6's abstract |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `tests/` | bad inputs for the checks, the memory clock, memory word and write-lock monitors, mutants, the chip context's netlist |
| `runs/` | run table, run records, pictures, sign-off record |
| `tools/` | everything that names the tools |
