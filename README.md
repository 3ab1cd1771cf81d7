# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P18](runs/p18_final.png)

The picture is run P18's final database, without fill and decap cells,
drawn by `make picture`: SRAM columns on the north edge, the decoder in the
channels and the south band, flip-flops in orange, other cells in blue,
macro clock pins in red, pins in green.

## Status

The design is not signed off. Release 1.3 is commit ea52a8f: the design of
72fc3f2, built from a clean clone to GDS and judged by run P18 (`make
signoff SIGNOFF_FLAGS=--record`, record P18). Its sign-off reads SIGNOFF OPEN with one listed goal, every step of `make signoff` passes,
and its release run SIGNOFF FAIL on that goal alone. The figures below come from P18 unless
they name another run, and runs/signoff.csv holds those that sign-off
records. The records are in runs/runs.rst.

Releases 1.0 to 1.2 (commits d4cdd83, ec2883a and 6b957d7) should not be
used. Their decoder has five faults after an error or ABORT and in the
order of faults, mended in 72fc3f2:
- an error or ABORT in the cycles in which the first input beats are taken
  leaves the bit reader stopped with a beat taken and no drain, so the
  decoder hangs until `core_rst_n`, and one that meets the reader's start
  drains a packet of which nothing was taken;
- an error or ABORT whose flush meets the issue of the main image's IMAGE
  token starts the predictor's or cross-color unit's block walker after the
  flush, which hangs the decoder;
- PIXELS keeps the previous decode's count when a decode ends between the
  main IMAGE token and its first pixel, the tag-wrap cache clear included;
- IMAGE_SIZE keeps the width alone after an ABORT or fault between the
  width and height fields;
- a fault that the front end finds (a read past the last byte among them)
  is reported ahead of a copy fault before it in stream order, which the
  engine checks only when it takes the copy.
All five are closed in release 1.3. The bench's faults run
(`+test=errors,faults`) shows each of them on the old RTL and passes on the
new. Release 1.3 also corrects the specification, interface and
integration notes where they misstated the design: the event timing, the
`fabric_clk` range, the reset-gate paths, narrow predictor rows, the CTRL
bits and the order of faults. Release 1.0 also has the header-parser fault
S1 (design review section 10).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | +16.7 ps worst in `func` and `mbist`, on the `fabric_rst_n` input into its synchronizer; the symbol loop into the table addresses +21.4 ps (estimate: typical-only SRAM views); the worst register path +39.9 ps (`m_axis_tready` into the pixel count); worst +54.7 ps at TT, +75.0 ps at FF | P18 sign-off | met |
| Hold, 8 ps uncertainty, every mode and corner | +10.3 ps worst (FF, `u_subimage_store.subimage_wd[298]` into write data of `u_subimage_ram[2]`, estimate), after 3 threshold swaps of the hold ECO stage aimed at 12 ps | P18 sign-off | met |
| Port skew at the `core_clk` port registers, at most 62.5 ps | 61.9 ps (`s_axis` input register `fifo_data[65]`) | P18 sign-off | met, 0.6 ps to spare |
| Routing, DRC, LVS, IR drop (3%) | 0 router violations, DRC and LVS pass, 1.28% drop on VSS, 0.87% on VDD (estimate) | P18 sign-off | met |
| Netlist register by register against the RTL | the check passes; 20 of 31,131 compare points (top bits of both block walkers' `x_left` and `blocks_per_row`, of three unit widths and of five other registers, and bit 0 of three table-builder registers) rest on 20,000 random cycles, the rest proved | P18 sign-off | met, not a full proof |
| Pixels bit-exact with libwebp, one event with the right code for every decode | bench passes on the RTL and netlists of 72fc3f2, with the faults run | P18 sign-off | met |
| At least 0.5 pixels a cycle over the workload | 0.6038 | P18 sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9168 on the workload (long-code hits in `wl_swatches_64x64`), listed after three attempts; short copies 0.9844 of the specified cycles; with an entropy image 1.0000, stretch cost 0.9845 and short copies 0.9844 (`make entropy-rate` at b99234e) | P18 sign-off; `make entropy-rate` | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 cycles; on the routed netlist 25,622 (bench count), and the run sequence 25,616 cycles from the test ports and 25,622 over AHB-Lite, clean and with a stuck macro in G1 and in G2 | P18 sign-off and its `make mbist-sim` | met |
| Mutants | pass; survivors 110 and 100 proved equivalent at the ports (`make formal-m110`, `make formal-m100` at b99234e) | P18 sign-off | met |
| Power on the workload | 108.3 mW (estimate); 108.4 mW and 1.28% IR drop with MBIST group G1 | P18 sign-off and its MBIST IR-drop run | recorded |
| Each SRAM clock within 20 ps of its loop's registers at SS (finding D1) | -19.1 ps (`u_subimage_ram[3]`) to +12.4 ps (`u_window_ram[0]`) | P18 clock report | met, 0.9 ps to spare |
| Hold buffers, with the hold margin kept | 4,344: 2,279 on SRAM inputs, 445 on scan paths, 1,350 other, 270 shared, at +10.3 ps of hold | P18, `make hold-buffers` | met |
| Outline 1.6:1, die 77,000 to 79,800 um2 | die 355.968 x 222.480 um, 79,196 um2, 52% utilization | P18 | met |

## Release 1.3

Release 1.3 is commit ea52a8f. It is not signed off. Its RTL, constraints
and flow are those of 72fc3f2, and its testbench differs from the one P18
ran only by a shared task (ff821ff). Run P18 built it with
one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 72fc3f2
(moved after placement to b0fdc7b, whose later changes the flow does not
read): synthesis to GDS on eight flow threads, the hold ECO stage (three
threshold swaps), the whole sign-off and every step. `signoff run
signoff/skiff_wld.toml -D variant=eco --release` then ran on the same
final database, in its own output folder, in 53 minutes at six jobs. It
reads:

    PASS  slack        63 of 63 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 2192 s
    PASS  gatesim      24 of 24 items passed, 2323 s
    PASS  rtl          7 of 7 items passed, 2844 s
    PASS  mutants      2 of 2 items passed, 3030 s
    PASS  drc          3 of 3 items passed, 3194 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_copy_pixels_per_cycle: 0.9168 (at least 1) [open: ...]
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL skiff_wld (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, and `record` finds P18's recorded figures again. The
one failing item is the listed goal, as in releases 1.0 to 1.2. The
hand-off views are built by `make handoff` into `build/handoff/` from the
final database: the GDS, the LEF abstract (free M7 tracks open, supply pins
on M9), Liberty and SPEF for the slow and fast corners, the netlist and the
SDC of each mode. P18's views passed their load test (284 signal pins,
1,854 free M7 channels). The pin table is `doc/skiff_wld_pins.csv`,
exported from P12's final database; P18's export has the same 284 rows.
The integration notes (doc/integration.rst) give P18's pin order, MBIST
sequence, power, IR drop, clock insertion delays and every known miss.

## Open items

- runs of cache hits on green codes longer than the 8-bit root take two
  table reads a pixel (design review finding C1), so
  `bench_copy_pixels_per_cycle` reads 0.9168, and the release run fails on
  it. Three designs that read every green code once reach 1.0000 in the
  bench, but miss the symbol loop at placement by 196 to 481 ps (runs T3,
  T4 and T6), so the decoder stays and the goal is listed.
- thin margins: the clock of `u_subimage_ram[3]` arrives 19.1 ps before
  the mean of its registers, against the 20 ps of finding D1, because the
  clock tree hook can move a macro's branch only earlier (it read
  -27.5 ps at placement); the `s_axis` input register `fifo_data[65]` is
  clocked 61.9 ps after the mean of the `core_clk` port registers, against
  a port skew limit of 62.5 ps. Setup is met by +16.7 ps on the
  `fabric_rst_n` input and +21.4 ps on the symbol loop, and hold by
  +10.3 ps at the fast corner. Flat timing at the SoC can read hold a few
  ps worse than the block alone.
- the `rtl` check leaves 20 of its 31,131 compare points to 20,000 random
  cycles, which find no difference (P12: none left). They are top bits of
  both block walkers' `x_left` (bits 12 and 13) and `blocks_per_row` (bit
  11), of three unit widths in the transform chain (bits 12 and 13 of
  each), of the header parser's `after_multiply`, the code reader's
  `stage_addr`, the table builder's `longest_total` and the prefix
  decoder's `length_total` and `distance_total`, and bit 0 of three of the
  table builder's registers (`region_low_q`, `sub_base`, `sub_total`). The
  check's solver stops each point at 3,000 conflicts (its ABC command
  line), so these points are undecided, not found different. Which
  synthesis change since P12 makes them harder was not looked into. The
  release run's own `rtl` check on the same database leaves 3 other points
  of 31,085 (in the code reader) and compares 9,499 registers where the
  sign-off run compared 9,541; why the two differ was not looked into.
- the `s_axis` input paths are longer than in P16: the timing models'
  setup time at the slow corner is 197.2 ps (P16: 2.4 ps), and the slack
  against the 0.5 ns budget 114.6 ps (P16: 324.9 ps), met.
- the static IR drop reads 1.28% on VSS (estimate, within 3%). Its worst
  point is a `core_clk` buffer in the column of rows at x = 281 um, which
  are fed from one end (records I1 and T11).
- P18 holds 4,344 hold buffers (2,279 on SRAM inputs, 445 on scan paths),
  against 4,100 in P16 and P17, and its clock tree stage inserted 1,187
  more than P16's.
- in images with an entropy image, the last copy of an image never fits
  the group queue (2 cycles more an image), and in images narrower than
  eight pixels most copies of three pixels or more still refill the queue
  (about 11 cycles each at width 1).
- the proofs of mutants 110 and 100 (`make formal-m110`, `make
  formal-m100`) start from a reset state, so a power-up state before the
  reset is not covered. The lemmas of `formal/m100` name the header
  parser's state numbers and the prefix decoder's step numbers.
- the MBIST races of the interface and a cache lookup right after a run
  pass on the RTL (`make mbist-races`), outside the sign-off bench, so no
  netlist run covers them.
- `make flow-eco` (timing repair, then a full reroute) ran to the end once,
  on P12's routed database as its own variant (record E2). It routed with
  no violation, but its sign-off reads SIGNOFF FAIL on setup, -4.8 ps on
  the symbol loop, because the stage repairs before the reroute and nothing
  times the new wires. It is not used for a release.
- branch `pdn` stops the core straps 1.5 um below the macros, which gives
  the VSS rail under the SRAM columns all its vias (record I1). Routed in
  trial T11 on P16's floorplan, that rail's worst falls from 8.50 to
  2.20 mV, and the block's worst VSS point moves to a `core_clk` buffer at
  x = 281 um, in rows fed from one end, at 7.94 mV (1.13%). The branch is
  not timed or signed off, and not on main.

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

It runs the model's tests against libwebp, `make entropy-rate`, `make
tracker-sim` and `make mbist-races` on the RTL (about 5 minutes together),
`signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement
(with scan chains) followed by the floorplan check, and `signoff run --early`
on the placed database. It took 41 minutes in a clean clone of b99234e
with the mutants and the flow on 4 cores, beside a flow run.

`make signoff` builds the design from a clean checkout to GDS (P18 took
3 hours 6 minutes to the GDS on 8 threads, 33 GB at its peak in detailed
routing), runs the hold ECO stage (`make flow-eco-hold`, 12 minutes in P18:
threshold swaps on paths with less than 12 ps of hold at the fast corner, no rerouting),
and on its
result runs the whole sign-off, the IR-drop
run with MBIST group G1, the floorplan check on the final database, the clock
report, the scan shift and MBIST simulations of the routed netlist, the
four-state run, the hand-off views and their load test (80 minutes in
P18), and lists each step's verdict in `build/signoff/steps.txt`. `make signoff-steps` runs the steps alone on a
finished layout (`FLOW_VARIANT=eco` for the result of an ECO stage). `make
flow-eco` is a heavier ECO stage, timing repair followed by a full reroute
(2 hours 23 minutes on P12's routed database, 35 GB at its peak; its
result fails setup by 4.8 ps on the symbol loop, record E2). `make handoff` writes the GDS, LEF abstract,
Liberty and SPEF for the slow and fast corners, netlist and SDC into
`build/handoff/`, and `make handoff-load-test` reads the abstract and the
timing models into an empty top and times the stream ports at both corners.
`make mbist-sim` counts the MBIST cycles on the routed netlist and runs the
MBIST sequence of the integration notes from the test ports and over AHB-Lite.
`make outline` derives the outline from a synthesis report, `make pin-table`
exports the pin table and `make hold-buffers` lists the hold buffers by the
class of their endpoint. `make formal-m110` runs the proofs of the `assemble_valid`
reset mutant (`formal/m110/`), and `make formal-m100` those of the bit reader's
mutant 100 (`formal/m100/`, under 2 minutes). `make tracker-sim` drives the group tracker alone with random images and checks every queued group (about a minute). `make mbist-races` runs the MBIST races of the interface and a
decode right after a run on the RTL (3 minutes). `make entropy-rate` measures copies,
cache-hit runs and back-to-back one- and two-pixel copies in images with an entropy
image on the RTL, and fails below one pixel a cycle or above the specified cycles.
Other targets: `make cases`, `make bench`, `make synth`, `make place`,
`make flow-eco`, `make picture`.
