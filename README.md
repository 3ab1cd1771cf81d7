# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P21](runs/p21_final.png)

The picture is run P21's final database, without fill and decap cells,
drawn by `make picture`: SRAM columns on the north edge, the decoder in the
channels and the south band, flip-flops in orange, other cells in blue,
macro clock pins in red, pins in green.

## Status

The design is not signed off. Release 1.6 is commit dfc6ed6, which adds
record P21 to runs/runs.rst: the design of 07f66fa with the ECO stages of
411c56b, the power grid's V7 cut pitch of d69de98 and the router's
line-end rules of 63eb055, judged by run P21
(`make signoff SIGNOFF_FLAGS=--record` from an empty build, record P21).
Its sign-off reads SIGNOFF OPEN: every check passes, and the listed goal
is open. Every step of `make signoff` passes but `short-edges`, the
project's own measure of gaps at short edges on M1 to M3, which finds
23,690 on M1 (listed below). Its release run reads SIGNOFF FAIL on the
listed goal alone, which a release run counts as failed. The figures
below come from P21 unless they name another run, and runs/signoff.csv
holds those that sign-off records. The records are in runs/runs.rst.

Releases 1.0 to 1.3 (commits d4cdd83, ec2883a, 6b957d7 and ea52a8f) should
not be used, because their decoders mishandle some errors and ABORTs (run
records P18 and P19). Release 1.4 (commit 7360893) has release 1.5's
design but misses the `core_clk` port skew limit (record P19). Release
1.5 (commit 7afe06c) breaks V7.M7.EN.1 of the flow's deck at the north
ends of the M7 supply straps, in windows that its sign-off did not draw
(record P21).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | +2.8 ps worst in `func` and `mbist`, on the `s_axis_tkeep[0]` input into the bit reader's `fifo_data[1]`; the `fabric_rst_n` input into its synchronizer +14.9 ps; the worst path into a register +20.4 ps (the bit reader's `offset_q[1]` into `window_q[82]`); the worst path into a table address +16.6 ps (estimate: typical-only SRAM views); worst +53.7 ps at TT, +74.3 ps at FF | P21 sign-off; paths into registers and tables from a timing run outside it | met |
| Hold, 8 ps uncertainty, every mode and corner | +5.4 ps worst (FF, the scan link from the bit reader's `fifo_data[96]` into the table builder's `ends[125]`), after 44 threshold swaps of the hold ECO stage aimed at 12 ps | P21 sign-off | met |
| Port skew at the `core_clk` port registers, at most 62.5 ps | 46.9 ps at SS, 43.4 ps at TT and 40.7 ps at FF (`s_axis` input register `fifo_keep[6]`), after the clock ECO stage (P19: 84.3 ps) | P21 sign-off | met |
| Routing, DRC, LVS, IR drop (3%) | 0 router violations, DRC and LVS pass (also on the windows of `--seed 164`), 1.35% drop on VSS, 1.31% on VDD (estimate); every V6 and V7 supply cut at least 11 nm inside its M7 strap's end, over the whole die | P21 sign-off and `make check-final` | met |
| Gaps at short edges on M1 to M3, by the design rule manual's edge lengths (rules S.1 to S.6), over the whole GDS | 23,690 on M1 (tip to side 6,017, tip to tip 567 and 1,284, corner to corner 15,822), each at a landing pad of the router's `VIA12` on a cell pin; none on M2 or M3 | P21, `make short-edges` | open (listed) |
| Netlist register by register against the RTL | the check passes; 20 of 31,131 compare points (top bits of both block walkers' `x_left` and `blocks_per_row`, of three unit widths and of five other registers, and bit 0 of three table-builder registers) rest on 20,000 random cycles, the rest proved | P21 sign-off | met, not a full proof |
| Pixels bit-exact with libwebp, one event with the right code for every decode | bench passes on the RTL and netlists of 07f66fa, with the faults run | P21 sign-off | met |
| At least 0.5 pixels a cycle over the workload | 0.6038 | P21 sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9168 on the workload (long-code hits in `wl_swatches_64x64`), listed after three attempts; short copies 0.9844 of the specified cycles; with an entropy image 1.0000, stretch cost 0.9845 and short copies 0.9844 (`make entropy-rate` at 07f66fa) | P21 sign-off; `make entropy-rate` | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 cycles; on the routed netlist 25,622 (bench count), and the run sequence 25,616 cycles from the test ports and 25,622 over AHB-Lite, clean and with a stuck macro in G1 and in G2 | P21 sign-off and its `make mbist-sim` | met |
| Mutants | pass; survivors 110 and 100 proved equivalent at the ports (`make formal-m110`, `make formal-m100` at 07f66fa) | P21 sign-off | met |
| Power on the workload | 108.3 mW (estimate); 108.3 mW and 1.30% IR drop with MBIST group G1 | P21 sign-off and its MBIST IR-drop run | recorded |
| Each SRAM clock within 20 ps of its loop's registers at SS (finding D1) | -15.2 ps (`u_palette_ram`) to +17.1 ps (`u_window_ram[4]`) | P21 clock report | met, 2.9 ps to spare |
| Hold buffers, with the hold margin kept | 4,702: 2,534 on SRAM inputs, 444 on scan paths, 1,446 other, 278 shared, at +5.4 ps of hold, under P7's +5.7 ps | P21, `make hold-buffers` | count met, margin not kept |
| Outline 1.6:1, die 77,000 to 79,800 um2 | die 355.968 x 222.480 um, 79,196 um2, 52.1% utilization | P21 | met |

## Release 1.6

Release 1.6 is commit dfc6ed6. It is not signed off. Its RTL and
constraints are those of 07f66fa and its testbench that of a685ae5, as in
releases 1.4 and 1.5. Its flow is release 1.5's with the V7 cut pitch of
0.080 um in the power grid (d69de98), so that every supply cut lies at
least 11 nm inside the end of its M7 strap, and with the router's
line-end rules on M1 to M3 (4bd929c, 63eb055); db7a786 adds the
gap measure and the strap-end check. Run P21 built it with `make signoff
SIGNOFF_FLAGS=--record` from an empty build in a clean clone: the main
variant to global routing at d69de98, then the ECO stages and the steps
at 63eb055 (the run was stopped once at the start of the clock stage's
detailed route to take 63eb055's M1 rule): the clock stage (12 leaves on
two copies of their branch buffers, then the main flow's detailed route,
with no violation left), the setup stage (4 threshold swaps) and the
hold stage (44), then the whole sign-off and every step. `signoff run
signoff/skiff_wld.toml -D variant=eco --release` then ran on the same
final database, in its own output folder, in 47 minutes at six
jobs beside the steps. It reads:

    PASS  lvs          7 of 7 items passed, 400 s
    PASS  slack        63 of 63 items passed, 835 s
    PASS  bench        16 of 16 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1636 s
    PASS  clocks       24 of 24 items passed, 1640 s
    PASS  gatesim      24 of 24 items passed, 1982 s
    PASS  routing      6 of 6 items passed, 2239 s
    PASS  rtl          7 of 7 items passed, 2575 s
    PASS  mutants      2 of 2 items passed, 2833 s
    PASS  drc          3 of 3 items passed, 2858 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_copy_pixels_per_cycle: 0.9168 (at least 1) [open: ...]
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL skiff_wld (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The `goals` check fails on the listed goal, which the release run counts
as a failure, and every other check passes; `record` finds P21's
recorded figures again. `signoff run ... --only drc --seed 164` on the
same GDS, which draws the windows of the places where release 1.5
breaks V7.M7.EN.1, passes too. The hand-off views are built by `make handoff`
into `build/handoff/` from the final database: the GDS, the LEF abstract
(free M7 tracks open, supply pins on M9), Liberty and SPEF for the slow
and fast corners, the netlist and the SDC of each mode. P21's views passed
their load test (284 signal pins, 1,854 free M7 channels). The pin table
is `doc/skiff_wld_pins.csv`, exported from P12's final database; P21's
export has the same 284 rows. The integration notes (doc/integration.rst)
give P21's pin order, MBIST sequence, power, IR drop, clock insertion
delays and every known miss.

## Open items

- runs of cache hits on green codes longer than the 8-bit root take two
  table reads a pixel (design review finding C1), so
  `bench_copy_pixels_per_cycle` reads 0.9168, and the release run fails on
  it. Three designs that read every green code once reach 1.0000 in the
  bench, but miss the symbol loop at placement by 196 to 481 ps (runs T3,
  T4 and T6), so the decoder stays and the goal is listed.
- gaps at short edges on M1. `make short-edges` measures every facing pair
  of edges on M1 to M3 of the final GDS by the lengths of its two edges, as
  the ASAP7 design rule manual words rules S.1 to S.6 (the flow's deck
  tests whole polygons, so its tip rules never see a wire that also has
  long edges, and sign-off does not judge the deck's M1.S.2, which stock
  blocks break too). P21 has 23,690 such gaps, all on M1: 6,017 tip to
  side under 25 nm, 567 and 1,284 tip to tip under 31 nm, and 15,822
  corner to corner under 20 nm (19.2 nm). Each touches a landing pad of
  the router's `VIA12` on a cell pin, whose edges stand out of the pin
  and face the neighbouring pin at 18 nm. The line-end rules of
  `flow/route_rules.tcl` removed every such gap on M2 and M3 and most M1
  tip gaps on a trial block (record T13); the M1 corner gaps would need a
  corner rule of 20 nm for the router, where the kit's LEF asks 18, and
  with such a rule the router stopped converging at 24 corner violations
  on the trial block (record T14). The step fails, and `make signoff`
  with it.
- thin margins. Setup is met by +2.8 ps on the `s_axis_tkeep` inputs into
  the bit reader, whose registers the clock ECO stage clocks about 40 ps
  earlier than P19 did (P19: +33.9 ps on such a path; P20: +4.4 ps); the
  setup ECO stage's own timing read these paths over its 10 ps aim and
  left them.
  Hold is met by +5.4 ps at the fast corner, on the scan link from
  `fifo_data[96]` into `u_table_builder.ends[125]`, under the hold
  stage's 12 ps aim and P7's +5.7 ps: every cell on that path, its start
  register included, is already the slowest threshold variant, so only a
  rerouting ECO could add delay there. The `core_clk` port skew has
  15.6 ps to spare, and the clock of `u_window_ram[4]` arrives 17.1 ps
  after the mean of its registers, against the 20 ps of finding D1. Flat
  timing at the SoC can read hold a few ps worse than the block alone.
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
  synthesis change since P12 makes them harder was not looked into. P21's
  release run, on the same database, compares the same 9,541 registers
  and leaves the same 20 points; in P19 and P20 the release run compared
  9,499 and proved them all, and why those runs differed was not looked
  into.
- the `s_axis` input paths are longer than in P16, and since the clock
  ECO stage their registers are clocked earlier: the timing models' setup
  time at the slow corner is 233.4 ps (P20: 228.8 ps, P19: 195.3 ps, P16:
  2.4 ps), and the slack against the 0.5 ns budget 74.4 ps (P20: 79.1 ps,
  P19: 111.3 ps), met.
- the static IR drop reads 1.35% on VSS and 1.31% on VDD (estimate,
  within 3%). The worst VDD point is a `core_clk` buffer in the column of
  rows at x = 281 um, which are fed from one end, and the worst VSS point
  a clock buffer on the VSS rail under the SRAM columns that branch `pdn`
  mends (records I1 and T11).
- P21 holds 4,702 hold buffers (2,534 on SRAM inputs, 444 on scan paths),
  as P19 and P20 did, against 4,344 in P18 and 4,100 in P16 and P17.
- in images with an entropy image, the last copy of an image never fits
  the group queue (2 cycles more an image), and in images narrower than
  eight pixels most copies of three pixels or more still refill the queue
  (about 11 cycles each at width 1).
- the proofs of mutants 110 and 100 (`make formal-m110`, `make
  formal-m100`) start from a reset state, so a power-up state before the
  reset is not covered. The lemmas of `formal/m100` name the header
  parser's state numbers and the prefix decoder's step numbers.
- the faults run checks an ABORT against a deferred read past the end of
  a main image only, with one `fabric_clk` phase and no output stall. An
  ABORT while another deferred fault of the front end waits (a sub-image
  over 4,096 blocks, a transform given twice, bad cache bits, a code or
  table fault, pool overflow), or in the cycle of an engine fault, is not
  run; the header parser treats them in the same branch.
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
| `tests/short_edges/` | the generator of small layouts with known gaps, and the runner that holds `scripts/short_edges.py` to them |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the flow's SDC |
| `flow/` | flow settings and hooks: scan replacement and stitching, macros, pins, power grid, M7 tracks, port buffers, clock tree, routing rules, ECO, hand-off views |
| `scripts/` | floorplan and scan check, gaps at short edges, clock report, netlist simulations (scan shift, MBIST), four-state run, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `formal/` | formal proofs of mutant 110 against the design, with their harnesses |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and records, recorded sign-off figures, the layout picture |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also uses OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout (its Python scripting, for the gap measure), Python
3 with Pillow (whose bundled libwebp is the reference decoder and encoder),
NumPy and pytest.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests against libwebp, `make entropy-rate`, `make
tracker-sim` and `make mbist-races` on the RTL (about 5 minutes together),
`make short-edges-test` (the gap measure on seven small layouts with known
gaps, seconds),
`signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement
(with scan chains) followed by the floorplan check, and `signoff run --early`
on the placed database. It took 41 minutes in a clean clone of b99234e
with the mutants and the flow on 4 cores, beside a flow run.

`make signoff` builds the design from a clean checkout through global
routing (P21 took 1 hour 21 minutes to that point on 8 threads), then
runs three ECO stages in the `eco` variant, the first of which routes the
layout, and on their result the whole sign-off and its steps. The clock
ECO stage (`make flow-eco-clock`, 1 hour 6 minutes in P21, 34 GB at its
peak in detailed routing) takes the global route, moves the leaves whose
`core_clk` port registers lie more than 40 ps after the mean arrival onto
a copy of their branch buffer at their centre, fed by a relay from the
buffer one level up, routes the layout with the main flow's detailed
route, and fails when a port register lies more than 62.5 ps from the
mean. Before every detailed route, `flow/route_rules.tcl` gives the router
the design rules' line-end spacing on M1 to M3 in the database's copy of
the technology. The setup ECO stage (`make flow-eco-setup`, 5 minutes) swaps cells
on paths with less than 10 ps of setup at the slow corner for their faster
threshold variant, and the hold ECO stage (`make flow-eco-hold`, 21
minutes with fill, final report and GDS) cells on paths with less than
12 ps of hold at the fast corner for their slower one, the start register
where no other cell can be slowed; neither reroutes. Each stage writes
its own database, so any of them can run again from its input. P21 ran
the whole sequence from an empty build, once stopped and restarted at
the clock stage's detailed route (record P21). The steps
then run on the result: the sign-off, the IR-drop run with MBIST group
G1, the floorplan check on the final database, the gaps at short edges
on M1 to M3 of the final GDS (`make short-edges`), the clock report, the scan
shift and MBIST simulations of the routed netlist, the four-state run,
the hand-off views and their load test (75 minutes in P21, beside the
release run), and lists each step's verdict in `build/signoff/steps.txt`. `make signoff-steps` runs the steps alone on a
finished layout (`FLOW_VARIANT=eco` for the result of an ECO stage). `make
flow-eco` is a heavier ECO stage, timing repair followed by a full reroute,
outside the build and CI; it last ran at commit d4cdd83 (2 hours 23
minutes on P12's routed database, 35 GB at its peak; its result fails
setup by 4.8 ps on the symbol loop, record E2), and it writes the same
`eco` variant as the stages above. `make handoff` writes the GDS, LEF abstract,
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
