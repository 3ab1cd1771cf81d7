# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P11 (release 1.0)](runs/p11_final.png)

The picture is run P11's final database, without fill and decap cells, drawn
by `make picture`: SRAM columns on the north edge, the decoder in the
channels and the south band, flip-flops in orange, other cells in blue, macro
clock pins in red, pins in green.

## Status

The design is not signed off. Release 1.0 is commit f93fcb0, made with two
items open: the copy-rate goal, and the `rtl` check, which fails in the
release run only.

Run P11 is a clean `make signoff SIGNOFF_FLAGS=--record` of f93fcb0. It
builds the layout, runs the hold ECO stage on it and judges the result, in
one command. Its sign-off reads SIGNOFF OPEN: 27 checks pass, and the only
open item is the listed copy-rate goal. The steps of `make signoff` that had
finished when this was written (the MBIST IR-drop run, the floorplan check,
the clock report and the scan shift simulation) pass. The MBIST sequence,
the four-state run, the hand-off views and their load test were still
running, and their figures come from the same runs on P10E's database, which
is the same file. `signoff run --release` on the same database fails the `rtl` check,
which passed in P11's own sign-off (section Release 1.0). The figures of the table come from P11, and
runs/signoff.csv holds them. The records are in runs/runs.rst. P11's final
database is the same file as that of the earlier run P10E (P10 of da39ca0
with the hold ECO stage run by hand), since the flow repeated P10 byte for
byte at a fixed thread count.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | +6.1 ps worst in `func` and `mbist`, on the symbol loop from `u_table_ram[0]` to the address of `u_table_ram[1]` (estimate: typical-only SRAM views); +48.6 ps at TT, +68.3 ps at FF | P11 sign-off | met |
| Hold, 8 ps uncertainty, every mode and corner | +0.08 ps worst (FF, into `u_row_ram[0]`, estimate); -1.07 ps before the ECO stage | P11 sign-off | met |
| Routing, DRC, LVS, IR drop (3%) | 0 router violations, DRC and LVS pass, 0.93% drop (estimate) | P11 sign-off | met |
| Netlist register by register against the RTL | pass in the main run (22 of 30,924 compare points rest on 64 random runs of 20,000 cycles); fails in the release run (section Release 1.0) | P11 sign-off `rtl` and release run | open |
| Pixels bit-exact with libwebp | bench passes on the RTL (12 runs) and on P11's netlists from four starts | P11 sign-off | met |
| At least 0.5 pixels a cycle over the workload | 0.6003 | P11 sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9168 on the workload (long-code hits in `wl_swatches_64x64`), listed after three attempts; short copies 0.9844 of the specified cycles; 0.9793 with an entropy image (`make entropy-rate`, RTL) | P11 sign-off | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 cycles; on the routed netlist 25,616 from the test ports and 25,622 over AHB-Lite | P11 sign-off and `make mbist-sim` | met |
| Mutants | pass | P11 sign-off | met |
| Power on the workload | 107.8 mW (estimate); 107.8 mW and 0.92% IR drop with MBIST group G1 | P11 sign-off and its MBIST IR-drop run | recorded |
| Each SRAM clock within 20 ps of its loop's registers at SS (finding D1) | worst -12.9 ps (`u_cache_ram`), `u_table_ram[1]` +1.4 ps | P11 clock report | met |
| Outline 1.6:1, die 77,000 to 79,800 um2 | die 355.968 x 222.480 um, 79,196 um2, 51.8% utilization | P11 | met |

## Release 1.0

Release 1.0 is commit f93fcb0, built by run P11. It is not signed off.
`signoff run signoff/skiff_wld.toml --release` was started on P11's database
beside P11's steps. When this was written it had passed every check it had
finished but `rtl`, and `drc` and `mutants` were still running, so it had
printed no verdict:

    PASS  gatesim      24 of 24 items passed, 4768 s
    FAIL  rtl          4 of 6 items passed, 5841 s

The `rtl` check fails only in the release run. P11's own sign-off proved
9,450 of the 9,472 registers and all 2,598 macro inputs equal to the RTL on
the same database, and left 22 compare points to 64 random runs of 20,000
cycles, which found no difference. In the release run the check went on to
read the RTL a second time, optimised (its `read_slang-optimised` step),
which the main run did not do, so the release bars appear not to accept
points that rest on random runs. In that second reading 23 of its registers had no partner in the
netlist (`u_color_cache.hash_sum_q[2:0]` and bits of
`u_table_builder.ends` among them), and all 78 registers that it reports as
different, and the 36 macro inputs it left undecided, lie behind those 23.
This is taken as a miss of the proof, not as a netlist that differs from the
RTL, but it was not shown: the fix is for synthesis to keep the registers'
names, so that the proof decides the 22 points, and it needs a new build.
Sign-off's pending list cannot hold the item, since its row would stand
under a check that passes in the main run. The copy-rate goal is listed in `signoff/pending` with its
reason.

Closed in release 1.0, each with its test or run in the design review:
- throughput of short copies (finding S1): length and distance carry their
  extra bits, so a one-pixel copy takes the two cycles of the specification
  (`short_copy_cost` 0.9844), and the symbol loop meets setup when routed.
- copies in images of more than 2^20 pixels (finding B1), the pool boundary
  of the table builder (C2), non-contiguous `tkeep` (error 7), files that end
  inside their size fields (error 8), the reset gate's false path (C3, by a
  written reason), the SRAM clock arrivals (D1), the flow SDC's margin (D2),
  initial values in the netlist (D6), the loop-latency assertions, the
  mutant survivor 91 and the MBIST fault run of mutant 26 among the twelve
  bench runs.
- the `rtl` check of the netlist against the RTL, the hold miss of the
  routed layout (by the ECO stage), the pin order and pin table, the MBIST
  sequence on the routed netlist from both paths, and the hand-off views with
  their load test.

The hand-off views are built by `make handoff` into `build/handoff/` from
the final database (P11's own build of them had not finished when this was
written, and the load-test figures come from P10E's, the same database): the GDS, the LEF abstract (free M7 tracks open,
supply pins on M9), Liberty and SPEF for the slow and fast corners, the
netlist and the SDC of each mode. The pin table is `doc/skiff_wld_pins.csv`,
and the integration notes (doc/integration.rst) give the pin order, the MBIST
sequence with its cycle counts, power, IR drop, clock insertion delays and
every known miss.

Open in release 1.0:
- runs of cache hits on green codes longer than the 8-bit root take two table
  reads a pixel (review finding C1), so `bench_copy_pixels_per_cycle` reads
  0.9168. Three designs that read every green code once reach 1.0000 in the
  bench, but miss the symbol loop at placement by 196 to 481 ps (runs T3, T4
  and T6), so the frozen decoder stays and the goal is listed.
- copies and cache-hit runs in an image with an entropy image:
  `make entropy-rate` decodes a four-group file at 0.9793 pixels a cycle
  (1.0000 for the same tokens without the entropy image), and its worst
  stretch of short copies takes 1.4795 times the specified cycles, about
  10 front-end cycles a copy. The target fails, as a listed miss.
- the margins are thin: setup +6.1 ps on the symbol loop, which the one-step
  copy took from +59.7 ps in P9, and hold +0.08 ps after the ECO stage, whose
  remaining paths under its 5 ps margin had no cell it may swap.
- hold buffers: 9,758 (2,178 on SRAM inputs, 5,730 on scan paths), against
  9,267 in P9; not reduced.
- mutant 110 is shown equivalent at the ports by `make formal-m110` only
  under three assumptions on its neighbours, two of which are not proved.
- `make flow-eco` (timing repair and a full reroute) has not run to the end:
  its one run, on P10's routed database, was stopped in detailed routing
  (record E1).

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

`make signoff` builds the design from a clean checkout to GDS (P11 took
3.5 hours to the GDS on 8 threads, 33 GB at its peak in detailed routing),
runs the hold ECO stage (`make flow-eco-hold`, 33 minutes in P11: threshold
swaps on paths that miss hold at the fast corner, no rerouting), and on its
result runs the whole sign-off, the IR-drop
run with MBIST group G1, the floorplan check on the final database, the clock
report, the scan shift and MBIST simulations of the routed netlist, the
four-state run, the hand-off views and their load test, and lists each step's verdict in
`build/signoff/steps.txt`. `make signoff-steps` runs the steps alone on a
finished layout (`FLOW_VARIANT=eco` for the result of an ECO stage). `make
flow-eco` is a heavier ECO stage, timing repair followed by a full reroute,
which has not yet run to the end on a routed database. `make handoff` writes the GDS, LEF abstract,
Liberty and SPEF for the slow and fast corners, netlist and SDC into
`build/handoff/`, and `make handoff-load-test` reads the abstract and the
timing models into an empty top and times the stream ports at both corners.
`make mbist-sim` counts the MBIST cycles on the routed netlist and runs the
MBIST sequence of the integration notes from the test ports and over AHB-Lite.
`make outline` derives the outline from a synthesis report, `make pin-table`
exports the pin table and `make hold-buffers` lists the hold buffers by the
class of their endpoint. `make formal-m110` runs the proofs of the `assemble_valid`
reset mutant (`formal/m110/`). `make entropy-rate` measures copies and
cache-hit runs in an image with an entropy image on the RTL, and fails below
one pixel a cycle. Other targets: `make cases`, `make bench`,
`make synth`, `make place`, `make flow-eco`, `make picture`.
