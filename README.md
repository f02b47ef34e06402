# Hawkmoth-TTV

Hawkmoth-TTV is the warning-telltale verifier of an instrument-cluster SoC. It samples the four ARGB planes of the
display controller's blender and the blended pixel twelve clocks later, predicts each output pixel through three
over-blend stages, and checks twenty 64x64 telltale rectangles against templates held in ten
`sky130_sram_2kbyte_1rw1r_32x512_8` memories. Per-telltale mismatch counters give a frame verdict (`fail_vec`), a fault
strobe and an interrupt. A safety island configures it over a 32-bit request/acknowledge register port on its own clock.
The block is one flat sky130hd level, `hawkmoth`, with a 88.8 MHz pixel clock (`pclk`) and a 50 MHz register clock
(`rclk`).

![routed layout](runs/hawkmoth_route.png)

The picture is the routed design of run t20-x: the logic block on the west, two rows of five turned memories with
their lane strips, the 210 um middle channel, and the routing bands above and below the rows. Upright wires run on met2
and met4 in the logic block and the strips, level ones on met1 and met3 in the bands and the middle channel.

## Status

The base revision is signed off. `make signoff` from a clean checkout of commit 34e2d60 (run t20-y) rebuilt it to GDS
and the hand-off views, gave `SIGNOFF PASS` with every check of the sign-off command passing, and passed every one of
the project's own checks on the final layout. Later commits changed documents and the testbench alone, and the
sign-off's bench, gate simulation, mutant and coverage checks passed again with the new testbench on commit ebe54b9.
The RTL is frozen. The ECO revision is not yet made. Figures below come
from runs t20-x and t20-y, whose figures are equal, unless a row names another source.

| target | specification | measured | source |
|---|---|---|---|
| pixel clock, setup at ss 1.60 V 100 C | 11.26 ns, slack >= 0 | +0.892 ns in both modes | sign-off, run t20-x |
| hold at ff | >= 0 | +0.091 ns in both modes | sign-off, run t20-x |
| register clock, scan shift | 20 ns, 40 ns | met in both modes at both corners | sign-off corners and slack checks |
| uncertainty, port budgets, drivers and loads | as the locked limits | sign-off's sdc, constrained and clocks checks pass | sign-off, run t20-x |
| outline | 1.6:1 rectangle, fixed at RTL freeze | die 2,846.02 x 1,778.88 um (5,062,728 um²), 1.5999:1 | `make check-floorplan` |
| utilization | 46% of the core less macros and halos | 46.02% after the scan swap, 49.96% placed | `make check-floorplan` |
| pin sides | layer bus west, tap and strobe north, register port south | 283 of 283 pins on their side | `make check-floorplan`, `make check-final` |
| signal and grid layers | met1 to met4; met4 and met5 for the grid | signals on met1 to met4; supply wires on met1, met4, met5 | `make check-final`, sign-off routing check |
| static IR drop | within 3% per rail, 3 mW per memory | 0.23% (4.2 mV), supplies ideal at the met5 straps | sign-off, run t20-x |
| clock tree | clock slew at most 150 ps at typical; port registers near the mean arrival | 140 ps; `pclk` latency 4.58 ns and skew 0.53 ns at ss; port skew 0.22 ns | sign-off clocks check, run t20-x |
| routing, DRC, LVS, antennas | clean | no router violation; sign-off's routing, drc, lvs and antenna checks pass | sign-off, run t20-x |
| throughput | one pixel per clock | 1000 pixels per kilocycle | bench run workload |
| strobe latency | at most 4 clocks | 4 clocks | bench run workload |
| prediction latency | 12 clocks from the layer pins | prediction at edge 11; tap one clock early or late fails every pixel | bench runs tap_early, tap_late |
| size | about 36,000 cells (ceiling 72,000) | 31,753 cells at synthesis, 20 telltales | sign-off size check |
| coverage | 90% of lines and branches | 99.7% of lines, 97.7% of branches | `make function`, in CI |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 in control | `make function` on commit ebe54b9, in CI |
| template read registers | within 100 um of `dout1` (design review R2) | 0 of 320 over 100 um, farthest 31.9 um | `make read-registers`, in CI |
| scan chains | every flop on a chain, none across clocks | 7 chains of 1,434 or 1,435 `pclk` flops, 1 of 91 `rclk` flops; shift passes through all 8 | `make check-final`, `make scan-shift` |
| ECO size | at most 300 cells, a few flip-flops | 65 cells, no flip-flop (checker trial synthesis) | `make eco-trial` |

## RTL freeze

The RTL is frozen at commit df1a03b, the last commit that changed `rtl/`. From here on an RTL change needs a reason from
a report, a review or a failing test, and the outline above stays fixed. The one functional change planned, the edge
rule, is made as an ECO on the routed database, with its RTL change as a patch in `eco/`.

## Closed and open

Closed:

- Specification, interface and integration notes in `doc/`, with the design review table.
- RTL of every unit at twenty telltales, and the testbench with its reference model, written from the interface
  document. All ten bench runs pass on the RTL and on both netlists, with coverage and mutant bars met.
- Constraints for both modes, synthesis, floorplan, grid, scan chains, placement, clock tree, routing, filler cells and
  the GDS at full size, and the whole sign-off of the base revision in both modes.
- Hand-off views of the base revision (`make views`): GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
  and the SDC of each mode. Their use in a chip's timing is not checked.
- The ECO as an RTL patch with its trial synthesis.

Open:

- The layout ECO on the routed database, its own sign-off configuration and its bench run.
- Three mutants survive, none in control logic. Two remove the reset of a flip-flop (a synchronizer's second stage and
  a lane's return-valid flag) whose only sources are reset flip-flops, so with the clocks running during reset, as the
  interface requires, both hold 0 after the first edge. The third turns the class of an inactive telltale in lane 6
  into core. It reaches the ports only when frames last fewer than 12 `pclk` cycles, and in such frames a scratch
  bench outside the project found the unchanged design setting a `fail_vec` bit that the reference model does not
  expect, as if an `ENABLE` change reached the verdicts one frame early. The interface states no least frame length, so
  either that length or the design must be settled; until then no bench run covers it.
- DRC does not check the density rules, and static IR drop is read with ideal supplies at the met5 straps, so the chip's
  own grid comes on top.
- Setup and hold on paths through the memories are estimates, since the memory has a typical timing view only.
- The testbench accepts `fail_vec`, `irq` and the fall of the strobe within 24 `pclk` cycles of the reference model's
  frame closure, and register reads of values that pixels drive within a window, so it checks watchdog expiry only
  within that window. The rise of the strobe is checked to the cycle.
- The bench runs from random start states (the resets among them) run on the synthesized and final netlists in the
  sign-off's gate simulation, outside CI. The RTL runs start from the simulator's initial values.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, synthesis, the flow through detailed
placement with the floorplan, scan and read-register checks, equivalence of the placed netlist with the RTL, the early
sign-off of the placed design, the four-state reset check and the scan shift simulation through every chain.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs the whole sign-off
(`signoff run signoff/hawkmoth.toml`), and then the project's own checks on the final layout: the scan shift
simulation through the final netlist, the four-state reset check, the floorplan check with its utilization and
outline verdicts, the floorplan, grid and chain check of the final layout, and the read-register check. It fails if any of them fails. Open sign-off items stand in `signoff/pending`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT`, OpenROAD, KLayout and Verilator, and the four tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Only `SIGNOFF PASS` of `signoff run signoff/hawkmoth.toml` signs the design off.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, four-state reset check, scan shift bench |
| `constraints/` | SDC by mode (`func`, `shift`), the flow's SDC and the constraints of the timing models |
| `flow/` | floorplan, grid, scan, placement, routing and view scripts and settings |
| `scripts/` | floorplan, scan-chain and read-register checks |
| `eco/` | the functional ECO as an RTL patch |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records, pictures and the sign-off figures |
| `tools/` | everything that names the tools |
