# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P16](runs/p16_final.png)

The picture is run P16's final database (run P17 changed only the threshold
variants of 18 cells in place), without fill and decap cells, drawn
by `make picture`: SRAM columns on the north edge, the decoder in the
channels and the south band, flip-flops in orange, other cells in blue, macro
clock pins in red, pins in green.

## Status

The design is not signed off. Release 1.2 is commit 6b957d7: the design of c7019b7, routed by run P16 and
finished by run P17, whose hold ECO stage (commit abd0e84) raises the worst
hold from +5.2 to +10.8 ps on the same layout (record P17). Its sign-off
reads SIGNOFF OPEN with one listed goal, and its release run SIGNOFF FAIL
on that goal. Release 1.1, commit ec2883a (run P16), has the same design
and layout with +5.2 ps of hold. Release 1.0, commit d4cdd83 built by run
P12, has the header-parser fault S1 and should not be used.

Releases 1.1 and 1.2 differ from release 1.0 in four ways, each with its
record and its review:
- the group tracker keeps eight groups and moves past a copy during its
  length step (record G1, design review section 9);
- one- and two-pixel copies in an image with an entropy image take the fast
  length and distance paths when they fit the group queue, so `make
  entropy-rate` passes (short copy cost 0.9844 against 1.9531 before;
  record T10, design review section 10);
- the header parser waits one cycle longer before it reads the group count
  of the entropy image and before it clears the code tables. Before commit
  99f540f, and in release 1.0, a file with an entropy image whose last
  entropy-image token reached an idle back end (a slow input) could be
  decoded with too few groups, giving wrong pixels or a missed error code 3
  (design review section 10, finding S1). A copy that overflows the image no
  longer pops the group queue (finding S2). Both have listed bench cases;
- the clock tree hook stitches the scan chains again in tree order and holds
  links inside one leaf to 15 ps of hold (record H1).

Run P16, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
c7019b7 (moved during its clock tree stage to 3d6ada6, whose only change
that the build reads is the netlist simulations' C++ optimisation), built
every change above. Its sign-off reads SIGNOFF OPEN: every check passes,
the one listed goal is open, and every step of `make signoff` passes
(record P16). Its worst setup path is the group tracker's head from the
read-select register (+5.5 ps), and its worst hold +5.2 ps after four swaps
of the hold ECO stage, less than P7's +5.7 ps and P13's +9.9 ps. Run P17,
the same command at abd0e84 in P16's clone, ran the hold ECO stage again
on P16's routed database, now aimed at 12 ps of hold: 18 threshold swaps
bring the worst hold to +10.8 ps, and sign-off again reads SIGNOFF OPEN
on the listed goal alone, with every step passing (record P17). The RTL checks of c7019b7
pass: the sign-off bench, coverage and mutants (`make mutants`), `make
entropy-rate`, `make tracker-sim`, `make mbist-races`, `make formal-m110`
and every listed run with assertions on. The commits after it change the
tracker's unit bench, the netlist simulations and the records, not the
design or the flow.

The figures of the table come from P17 (commit abd0e84, whose design is
that of c7019b7; P16's routed database with P17's hold ECO stage) unless
they name another run, and runs/signoff.csv holds those that sign-off
records. The records are in runs/runs.rst (records P17, P16, P13, I1,
T10 and T11).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | +5.5 ps worst in `func` and `mbist`, from the prefix decoder's `read_macro[1]` to the group tracker's `head_y[5]`; the symbol loop into the table addresses and enables +26.9 ps (estimate: typical-only SRAM views); `fabric_rst_n` port path +31.9 ps; worst +64.0 ps at TT, +81.2 ps at FF | P17 sign-off | met |
| Hold, 8 ps uncertainty, every mode and corner | +10.8 ps worst (FF, `u_subimage_store.subimage_wd[259]` into write data of `u_subimage_ram[2]`, estimate), after 18 threshold swaps of the hold ECO stage aimed at 12 ps (-5.5 ps in the routed database; P16: +5.2 ps after four swaps aimed at 5 ps) | P17 sign-off | met |
| Routing, DRC, LVS, IR drop (3%) | 0 router violations, DRC and LVS pass, 1.21% drop on VSS, 0.84% on VDD (estimate) | P17 sign-off | met |
| Netlist register by register against the RTL | the check passes; 20 of 31,083 compare points (top bits of both block walkers' `x_left` and `blocks_per_row`, of three unit widths and of five other registers, and bit 0 of three table-builder registers; listed under the open items) rest on 20,000 random cycles, the rest proved (P12: every point proved) | P17 sign-off | met, not a full proof |
| Pixels bit-exact with libwebp | bench passes on the RTL and netlists of c7019b7, with the cases of the S1 and S2 faults | P17 sign-off | met |
| At least 0.5 pixels a cycle over the workload | 0.6038 | P17 sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9168 on the workload (long-code hits in `wl_swatches_64x64`), listed after three attempts; short copies 0.9844 of the specified cycles; with an entropy image 1.0000, stretch cost 0.9845 and short copies 0.9844 (`make entropy-rate` at c7019b7; release 1.0: 1.9531) | P17 sign-off; `make entropy-rate` at c7019b7 | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 cycles; on the routed netlist 25,622 (bench count), and the run sequence 25,616 from the test ports and 25,622 over AHB-Lite, clean and with a stuck macro in G1 and in G2 | P17 sign-off and its `make mbist-sim` | met |
| Mutants | pass; survivor 110 proved equivalent at the ports (`make formal-m110` at c7019b7) | P17 sign-off | met |
| Power on the workload | 107.9 mW (estimate); 108.0 mW and 1.17% IR drop with MBIST group G1 | P17 sign-off and its MBIST IR-drop run | recorded |
| Each SRAM clock within 20 ps of its loop's registers at SS (finding D1) | -13.5 ps (`u_subimage_ram[3]`) to +13.3 ps (`u_table_ram[3]`) | P17 clock report | met |
| Hold buffers, with the hold margin kept | 4,100: 2,642 on SRAM inputs, 330 on scan paths, 852 other, 276 shared (P7: 7,366 at +5.7 ps of hold; P13: 4,296 at +9.9 ps; P12: 9,240), at +10.8 ps of hold | P17, `make hold-buffers` | met |
| Outline 1.6:1, die 77,000 to 79,800 um2 | die 355.968 x 222.480 um, 79,196 um2, 52% utilization | P17 | met |

## Release 1.2

Release 1.2 is commit 6b957d7. It is not signed off. It has the design of c7019b7 and the flow of abd0e84. Run P16
built it to the routed database from a clean clone, and run P17, `make
signoff SIGNOFF_FLAGS=--record` in the same clone moved to abd0e84, ran
the hold ECO stage again on that database (18 threshold swaps aimed at
12 ps of hold), with fill, the final report, the GDS and every step of
`make signoff`. `signoff run signoff/skiff_wld.toml -D variant=eco
--release` then ran on P17's final database, in its own output folder, in
52 minutes at six jobs. It reads:

    PASS  slack        63 of 63 items passed, 793 s
    PASS  gatesim      24 of 24 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 2402 s
    PASS  rtl          7 of 7 items passed, 2931 s
    PASS  drc          3 of 3 items passed, 3055 s
    PASS  mutants      2 of 2 items passed, 3135 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_copy_pixels_per_cycle: 0.9168 (at least 1) [open: ...]
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL skiff_wld (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, and `record` finds P17's recorded figures again. The
one failing item is the listed goal, as in releases 1.0 and 1.1. Against
release 1.1 only the threshold variants of 18 cells differ: the worst hold
is +10.8 ps instead of +5.2 ps, and setup, power, IR drop, the clock
report, the MBIST sequence, the hand-off views' load test and the stream
port timing read the same figures. The integration notes give P16's
figures with P17's where they differ.

## Release 1.1

Release 1.1 is commit ec2883a, whose design is that of c7019b7, built by
run P16. It is not signed off. Run P16 built it with one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, and `signoff run
signoff/skiff_wld.toml -D variant=eco --release` then ran on the same final
database, in its own output folder, with the clone at 7658e4b (whose
changes since c7019b7 are records, documents, the tracker's unit bench and
the netlist simulations' compile options), in 29 minutes at 12 jobs. It
reads:

    PASS  rtl          7 of 7 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 1555 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_copy_pixels_per_cycle: 0.9168 (at least 1) [open: ...]
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL skiff_wld (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, and `record` finds P16's recorded figures again. The
one failing item is the listed goal, as in release 1.0. Its `rtl` check
leaves 20 of 31,083 compare points to random cycles. Against release 1.0,
release 1.1 holds the fixes of the header-parser fault (S1) and of the
group pop on an overflowing copy (S2), the group tracker of record G1, the
short copies with an entropy image of record T10 and the second scan
stitching of record H1. Its margins are thinner: setup +5.5 ps and hold
+5.2 ps, against +17.7 ps and +9.4 ps in release 1.0. The hand-off views
of P16 passed their load test, the pin table did not change, and the
integration notes give P16's figures. The items listed as open below
apply to both releases unless an item says otherwise.

## Release 1.0

Release 1.0 is commit d4cdd83. It is not signed off. Run P12 built it with
one `make signoff SIGNOFF_FLAGS=--record` in a clean clone, and
`signoff run signoff/skiff_wld.toml -D variant=eco --release` then ran on
the same final database, in its own output folder, in 93 minutes at four
jobs. It reads:

    PASS  rtl          6 of 6 items passed, 3417 s
    PASS  gatesim      24 of 24 items passed, 3655 s
    PASS  mutants      2 of 2 items passed, 5430 s
    PASS  drc          3 of 3 items passed, 5576 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail bench_copy_pixels_per_cycle: 0.9168 (at least 1) [open: ...]
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL skiff_wld (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, `rtl` among them, and `record` finds P12's recorded
figures again. The one failing item is the goal that the sign-off run
reads as open: the release run counts a listed goal as a failure. It stays
listed in signoff/pending with its figure and cause. The first build of the
release, P11 of commit f93fcb0, failed `rtl` in its release run on three
flip-flops that synthesis had made as unnamed copies of the prefix
decoder's `current_group`; d4cdd83 maps every memory to flip-flops before
synthesis, so that no such copy is made (record S2).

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
- the netlist against the RTL: every register, macro input and output
  proved, in the sign-off run and in the release run.
- hold on the routed layout without a swap, the pin order and pin table,
  the MBIST sequence on the routed netlist from both paths, with a stuck
  macro in each of two groups reported with its number, and the hand-off
  views with their load test, all on P12's database.
- mutant 110, shown equivalent at the ports by `make formal-m110`, whose
  assumptions on the engine's neighbours are proved as well (commit
  d656e21, after d4cdd83, which adds proofs only).

The hand-off views are built by `make handoff` into `build/handoff/` from
the final database: the GDS, the LEF abstract (free M7 tracks open, supply
pins on M9), Liberty and SPEF for the slow and fast corners, the netlist and
the SDC of each mode. For release 1.0 they were built from P12's final
database, and the load test passed on them. The pin table is
`doc/skiff_wld_pins.csv`, exported from P12's final database, and the
integration notes (doc/integration.rst) give the pin order, the MBIST
sequence with its cycle counts, power, IR drop, clock insertion delays and
every known miss. For release 1.0 they gave P12's figures; they now give
P16's, where the mean clock arrival of the `s_axis` input registers lies
28.0 ps after that of all `core_clk` registers at the slow corner (11.7 ps
in P12), and the hand-off models carry it.

Open in release 1.0, and in release 1.1 unless the item says otherwise:
- runs of cache hits on green codes longer than the 8-bit root take two table
  reads a pixel (review finding C1), so `bench_copy_pixels_per_cycle` reads
  0.9168, and the release run fails on it. Three designs that read every
  green code once reach 1.0000 in the bench, but miss the symbol loop at
  placement by 196 to 481 ps (runs T3, T4 and T6), so the frozen decoder
  stays and the goal is listed.
- a fault in the header parser (design review S1): with a slow input, a
  file with an entropy image can be decoded with the group count read
  before its last entropy-image pixel is stored, so the pixels are wrong
  (`groups_unused` fed one beat every 100 cycles) or error code 3 is
  missed (a nine-group file). It is fixed on main at 99f540f, with both
  files in the listed `stalls` run, and routed and signed off (OPEN on
  the listed goal only) in P16.
- copies and cache-hit runs in an image with an entropy image: in release
  1.0 a four-group file decoded at 0.9793 pixels a cycle, and a copy took
  about 10 front-end cycles, because the group queue restarted after every
  copy. On main the group tracker keeps eight groups and moves past a copy
  during its length step (record G1), and one- and two-pixel copies that fit
  the group queue take the fast length and distance paths (record T10):
  `make entropy-rate` reads 1.0000 pixels a cycle, a worst stretch cost of
  0.9845 and a short-copy cost of 0.9844. T10's placement read -156.0 ps
  against -161.5 ps for its base, and P16 routed it. The last copy of an
  image never fits (2 cycles more an image), and in images narrower than
  eight pixels most copies of three pixels or more still refill the queue
  (about 11 cycles each at width 1).
- margins: setup +17.7 ps on the `fabric_rst_n` input path and +36.6 ps on
  the symbol loop, hold +9.4 ps at the fast corner; flat timing at the SoC
  can read hold a few ps worse than the block alone. P13 reads +18.5 ps on
  the symbol loop and +9.9 ps of hold. P16 and P17, of the present RTL, read
  +5.5 ps on the group tracker's head from `read_macro[1]`, +26.9 ps on
  the symbol loop into the tables and +31.9 ps on `fabric_rst_n`, so
  their setup margin is thinner than P12's and P13's. P16's hold is
  +5.2 ps; P17's hold ECO stage brings it to +10.8 ps.
- hold buffers: 9,240 in P12 (2,341 on SRAM inputs, 5,408 on scan paths).
  On main the chains are stitched again along the clock tree (record H1),
  and P13's final database holds 4,296 (347 on scan paths) with a worst
  fast-corner hold of +9.9 ps; `make scan-sim` passed on its re-stitched
  chains. P16 and P17 hold 4,100 (330 on scan paths); P16 at +5.2 ps of
  hold, under P7's +5.7 ps, and P17, after more threshold swaps on the
  same layout, at +10.8 ps.
- the `rtl` check leaves 20 of its 31,083 compare points to 20,000 random
  cycles, which find no difference (P12: none left). They are top bits of
  both block walkers' `x_left` (bits 12 and 13) and `blocks_per_row` (bit
  11), of three unit widths in the transform chain (bits 12 and 13 of
  each), of the header parser's `after_multiply`, the code reader's
  `stage_addr`, the table builder's `longest_total` and the prefix
  decoder's `length_total` and `distance_total`, and bit 0 of three of the
  table builder's registers (`region_low_q`, `sub_base`, `sub_total`). The
  check's solver stops each point at 3,000 conflicts (its ABC command
  line), so these points are undecided, not found different. Which
  synthesis change since P12 makes them harder was not looked into.
- the static IR drop rose to 1.22% in P12 and reads 1.35% in P13 (within
  3%). P13's worst point lies on the top VSS rail of the rows under the
  SRAM columns, which has no via to the M5 straps over stretches of up to
  43 um, because the straps end at the SRAM grid's halo just above it
  (record I1). P16 and P17 read 1.21% on VSS, the worst point again on
  that rail. Branch `pdn` stops the straps 1.5 um below the macros, which
  gives that rail all its vias. Routed in trial T11 (commit 5400ae6, with
  sign-off's `power` and `ir` checks only), the rail's worst falls from
  8.50 to 2.20 mV, but the block's worst VSS point moves to a `core_clk`
  buffer at x = 281 um, in rows that stop short of `u_subimage_ram[2]`
  and are fed from one end, at 7.94 mV (1.13%; 7.93 mV there in P16). The
  branch is not timed or signed off, and not on main.
- the proofs of mutant 110 start from all registers at zero with the reset
  free, so a power-up state before the reset is not covered.
- the MBIST races of the interface and a cache lookup right after a run
  pass on the RTL (`make mbist-races`, added after release 1.0, design
  review MB1), outside the sign-off bench, so no netlist run covers them.
- `make flow-eco` (timing repair, then a full reroute) ran to the end once,
  on P12's routed database as its own variant (record E2). It routed with no
  violation, but its sign-off reads SIGNOFF FAIL on setup, -4.8 ps on the
  symbol loop (+36.6 ps before), because the stage repairs before the
  reroute and nothing times the new wires. It is not used for the release,
  and it needs a repair after the reroute before it can close a layout.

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
on the placed database. It takes about 50 to 60 minutes on 8 cores (62 minutes in a clean clone of
fd85a3a, beside a flow run).

`make signoff` builds the design from a clean checkout to GDS (P12 took
4 hours 23 minutes to the GDS on 8 threads, 33 GB at its peak in detailed
routing), runs the hold ECO stage (`make flow-eco-hold`, 37 minutes in P12:
threshold swaps on paths with less than 12 ps of hold at the fast corner, no rerouting),
and on its
result runs the whole sign-off, the IR-drop
run with MBIST group G1, the floorplan check on the final database, the clock
report, the scan shift and MBIST simulations of the routed netlist, the
four-state run, the hand-off views and their load test, and lists each step's verdict in
`build/signoff/steps.txt`. `make signoff-steps` runs the steps alone on a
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
reset mutant (`formal/m110/`). `make tracker-sim` drives the group tracker alone with random images and checks every queued group (about a minute). `make mbist-races` runs the MBIST races of the interface and a
decode right after a run on the RTL (3 minutes). `make entropy-rate` measures copies,
cache-hit runs and back-to-back one- and two-pixel copies in images with an entropy
image on the RTL, and fails below one pixel a cycle or above the specified cycles.
Other targets: `make cases`, `make bench`, `make synth`, `make place`,
`make flow-eco`, `make picture`.
