# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P10 after the hold ECO](runs/p10_final.png)

The picture is run P10's final database after the hold ECO stage, without
fill and decap cells, drawn by `make picture`: SRAM columns on the north edge,
the decoder in the channels and the south band, flip-flops in orange, other
cells in blue, macro clock pins in red, pins in green.

## Status

The design is not signed off, and release 1.0 has not been made.

Run P10 is a clean `make signoff SIGNOFF_FLAGS=--record` of commit da39ca0.
Its sign-off read SIGNOFF FAIL on one hold path (-1.07 ps at the fast
corner), and all of its other steps passed. The hold ECO stage of commit
644542d (`make flow-eco-hold`, three threshold swaps, no rerouting) was then
run on P10's routed database, and sign-off of the result (run P10E) reads
SIGNOFF OPEN: 27 checks pass and the only open item is the listed copy-rate
goal. The figures of the table come from P10E unless stated, and
runs/signoff.csv holds them. The records are in runs/runs.rst.

P10E is not a release. It was built in two commands from two commits, not by
one clean `make signoff` of one commit, and `signoff run --release` was not
run on it. Since 644542d, `make signoff` runs the ECO stage itself and judges
its result, but it has not yet been run in one pass. On P10E's database the
floorplan check, clock report, scan shift simulation, MBIST sequence, MBIST
IR-drop run, hand-off views and load test were run again, each as its own
command, and pass. The four-state run reads only the RTL and a generic
netlist, and passed in P10's steps.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | +6.1 ps worst in `func` and `mbist`, on the symbol loop from `u_table_ram[0]` to the address of `u_table_ram[1]` (estimate: typical-only SRAM views); +48.6 ps at TT, +68.3 ps at FF | P10E sign-off | met |
| Hold, 8 ps uncertainty, every mode and corner | +0.08 ps worst (FF, into `u_row_ram[0]`, estimate); P10 before the ECO stage -1.07 ps | P10E sign-off | met |
| Routing, DRC, LVS, IR drop (3%) | 0 router violations, DRC and LVS pass, 0.93% drop (estimate) | P10E sign-off | met |
| Netlist register by register against the RTL | pass (30 of 31,017 compare points on 20,000 random cycles) | P10E sign-off `rtl` | met |
| Pixels bit-exact with libwebp | bench passes on the RTL (12 runs) and on P10E's netlists from four starts | P10E sign-off | met |
| At least 0.5 pixels a cycle over the workload | 0.6003 | P10E sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9168 on the workload (long-code hits in `wl_swatches_64x64`), listed after three attempts; short copies 0.9844 of the specified cycles | P10E sign-off | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 cycles; on the routed netlist 25,616 from the test ports and 25,622 over AHB-Lite | P10E sign-off, `make mbist-sim` on P10E | met |
| Mutants | pass | P10E sign-off | met |
| Power on the workload | 107.8 mW (estimate); 107.8 mW and 0.92% IR drop with MBIST group G1 | P10E sign-off and its MBIST IR-drop run | recorded |
| Each SRAM clock within 20 ps of its loop's registers at SS (finding D1) | worst -12.9 ps (`u_cache_ram`), `u_table_ram[1]` +1.4 ps | P10E clock report | met |
| Outline 1.6:1, die 77,000 to 79,800 um2 | die 355.968 x 222.480 um, 79,196 um2, 51.8% utilization | P10E | met |

Closed on P10: the `rtl` check (the synthesis hook had mapped the two
constant-loading registers with inverted state), finding B1 and the one-step
copy on a routed layout, and finding D1 again.

Open:
- runs of cache hits on green codes longer than the 8-bit root take two table
  reads a pixel (review finding C1), so `bench_copy_pixels_per_cycle` reads
  0.9168. Three designs that read every green code once reach 1.0000 in the
  bench, but miss the symbol loop at placement by 196 to 481 ps (runs T3, T4
  and T6), so the frozen decoder stays and the goal is listed.
- release 1.0: one clean `make signoff` of the release commit (now with the
  ECO stage) and `signoff run --release` on its database. The release bars
  allow nothing open, so the listed goal will stand in that run's report.
- the margins are thin: setup +6.1 ps on the symbol loop, which the one-step
  copy took from +59.7 ps in P9, and hold +0.08 ps after the ECO stage, whose
  remaining paths under its 5 ps margin had no cell it may swap.
- copies in an image with an entropy image cost about 10 front-end cycles,
  and runs of cache hits lose about 3 cycles at each entropy-image word. Both
  were counted on the RTL, and no bench case measures them.
- hold buffers: 9,758 on P10 (2,178 on SRAM inputs, 5,730 on scan paths),
  against 9,267 on P9; not reduced.

Figures marked as estimates rest on the typical-only views of the SRAM
macros: timing through the macros, power and IR drop.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `skiff_wld.sv` is the top |
| `models/` | the project's own simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference decoder, the case generator and the directed-file writer |
| `tests/cases/` | generated test files (the project's own; `tests/fixtures/` would hold outside files, and there are none) |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the flow's SDC |
| `flow/` | flow settings and hooks: scan replacement and stitching, macros, pins, power grid, M7 tracks, port buffers, clock tree, ECO, hand-off views |
| `scripts/` | floorplan and scan check, clock report, netlist simulations (scan shift, MBIST), four-state run, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `formal/` | formal proofs of mutant 110 against the design, with their harnesses |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and records, recorded sign-off figures, the layout picture |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also uses OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, SymbiYosys with Yices, Verilator,
Icarus Verilog, Python 3 with Pillow (whose bundled libwebp is the reference
decoder and encoder), NumPy and pytest.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests against libwebp, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
(with scan chains) followed by the floorplan check, and `signoff run --early`
on the placed database. It takes about 20 minutes on 8 cores.

`make signoff` builds the design from a clean checkout to GDS (P10 took
3.9 hours to the GDS on 8 threads, 33 GB at its peak in detailed routing),
runs the hold ECO stage (`make flow-eco-hold`, about 25 minutes: threshold
swaps on paths that miss hold at the fast corner, no rerouting), and on its
result runs the whole sign-off, the IR-drop
run with MBIST group G1, the floorplan check on the final database, the clock
report, the scan shift and MBIST simulations of the routed netlist, the
four-state run, the hand-off views and their load test, and lists each step's verdict in
`build/signoff/steps.txt`. `make signoff-steps` runs the steps alone on a
finished layout (`FLOW_VARIANT=eco` for the result of an ECO stage). `make
flow-eco` is a heavier ECO stage, timing repair followed by a full reroute,
which has not been run on a routed database. `make handoff` writes the GDS, LEF abstract,
Liberty and SPEF for the slow and fast corners, netlist and SDC into
`build/handoff/`, and `make handoff-load-test` reads the abstract and the
timing models into an empty top and times the stream ports at both corners.
`make mbist-sim` counts the MBIST cycles on the routed netlist and runs the
MBIST sequence of the integration notes from the test ports and over AHB-Lite.
`make outline` derives the outline from a synthesis report, `make pin-table`
exports the pin table and `make hold-buffers` lists the hold buffers by the
class of their endpoint. `make formal-m110` runs the proofs of the `assemble_valid`
reset mutant (`formal/m110/`). Other targets: `make cases`, `make bench`,
`make synth`, `make place`, `make flow-eco`, `make picture`.
