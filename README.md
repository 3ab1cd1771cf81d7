# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P11](runs/p11_final.png)

The picture is run P11's final database, without fill and decap cells, drawn
by `make picture`: SRAM columns on the north edge, the decoder in the
channels and the south band, flip-flops in orange, other cells in blue, macro
clock pins in red, pins in green.

## Status

The design is not signed off. Release 1.0 is being built again, from commit
d4cdd83, by run P12. Its first build, run P11 of commit f93fcb0, passed its
own sign-off with only the listed copy-rate goal open, but the release run
(`signoff run --release`) failed the `rtl` check on the same database. The
cause was three flip-flops that synthesis had made as copies of the prefix
decoder's `current_group` bits, without the RTL's names. Commit d4cdd83 maps
every memory to flip-flops before synthesis, so that no such copy is made.
On its synthesized netlist the `rtl` check proves every register and macro
input, in the main reading and in the release run's, with no point left to
random runs (record S2 of runs/runs.rst).

The figures of the table come from P11, the last run with a whole sign-off,
and runs/signoff.csv holds them. When this was written, P12 had routed
its layout with no violation, and the flow's final report read -13.6 ps of
setup and +6.7 ps of hold with the flow's margins (P11: -44.1 ps and
-4.1 ps); its hold ECO stage was running, and its sign-off had not run. The records are in
runs/runs.rst.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | +6.1 ps worst in `func` and `mbist`, on the symbol loop from `u_table_ram[0]` to the address of `u_table_ram[1]` (estimate: typical-only SRAM views); +48.6 ps at TT, +68.3 ps at FF | P11 sign-off | met |
| Hold, 8 ps uncertainty, every mode and corner | +0.08 ps worst (FF, into `u_row_ram[0]`, estimate); -1.07 ps before the ECO stage | P11 sign-off | met |
| Routing, DRC, LVS, IR drop (3%) | 0 router violations, DRC and LVS pass, 0.93% drop (estimate) | P11 sign-off | met |
| Netlist register by register against the RTL | P11: passes in the main run (22 of 30,924 compare points rest on 64 random runs of 20,000 cycles), fails in the release run. d4cdd83's synthesized netlist: every point proved in both runs | P11 sign-off and release run; record S2 | open until P12's release run |
| Pixels bit-exact with libwebp | bench passes on the RTL (12 runs) and on P11's netlists from four starts | P11 sign-off | met |
| At least 0.5 pixels a cycle over the workload | 0.6003 | P11 sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9168 on the workload (long-code hits in `wl_swatches_64x64`), listed after three attempts; short copies 0.9844 of the specified cycles; 0.9793 with an entropy image (`make entropy-rate`, RTL) | P11 sign-off | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 cycles; on the routed netlist 25,616 from the test ports and 25,622 over AHB-Lite | P11 sign-off and `make mbist-sim` on P10E's database, the same file | met |
| Mutants | pass; survivor 110 proved equivalent at the ports (`make formal-m110`) | P11 sign-off; proofs of d656e21 | met |
| Power on the workload | 107.8 mW (estimate); 107.8 mW and 0.92% IR drop with MBIST group G1 | P11 sign-off and its MBIST IR-drop run | recorded |
| Each SRAM clock within 20 ps of its loop's registers at SS (finding D1) | worst -12.9 ps (`u_cache_ram`), `u_table_ram[1]` +1.4 ps | P11 clock report | met |
| Outline 1.6:1, die 77,000 to 79,800 um2 | die 355.968 x 222.480 um, 79,196 um2, 51.8% utilization | P11 | met |

## Release 1.0

Release 1.0 is to be commit d4cdd83, built by run P12 with one clean `make
signoff`, followed by `signoff run signoff/skiff_wld.toml --release` on its
database. It is not signed off.When this was written P12 was in its
hold ECO stage, and neither its sign-off, its steps nor the release run had
started, so none of them has a verdict here.

The first build, P11 of f93fcb0, is not a release. Its own sign-off read
SIGNOFF OPEN with only the listed copy-rate goal, and its release run failed
`rtl`:

    PASS  gatesim      24 of 24 items passed, 4768 s
    FAIL  rtl          4 of 6 items passed, 5841 s
            note: 3 registers of the final netlist have no partner: _144707_, _144708_, _144709_

That release run had passed every other check it finished, and it was
stopped with the session that ran it while `drc` and `mutants` were still
running, so it printed no verdict. P11's own sign-off had proved 9,450 of
9,472 registers and left 22 compare points to random runs. The release run
read the RTL a second time, optimised, and reported 78 registers that
differ, every one behind the three unnamed flip-flops. Those are copies of
`u_prefix_decoder.current_group[2:0]` (each has the same D input as one of
its bits) that Yosys's `memory_dff` made as the address register of the
`descriptors` array's read port. Commit d4cdd83 is the fix, and it changes
nothing but synthesis (record S2).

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
- the hold miss of the routed layout (by the ECO stage), the pin order and
  pin table, the MBIST sequence on the routed netlist from both paths, and
  the hand-off views with their load test, all shown on P11's database so
  far.
- mutant 110, shown equivalent at the ports by `make formal-m110`, whose
  assumptions on the engine's neighbours are now proved as well (commit
  d656e21, after d4cdd83, which adds proofs only).

The hand-off views are built by `make handoff` into `build/handoff/` from
the final database: the GDS, the LEF abstract (free M7 tracks open, supply
pins on M9), Liberty and SPEF for the slow and fast corners, the netlist and
the SDC of each mode. The pin table is `doc/skiff_wld_pins.csv`, and the
integration notes (doc/integration.rst) give the pin order, the MBIST
sequence with its cycle counts, power, IR drop, clock insertion delays and
every known miss. Both, and the figures of the load test, come from P11 (and
P10E, the same database) until P12's steps have run.

Open in release 1.0:
- P12's sign-off, steps and release run (see above).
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
- the margins are thin: setup +6.1 ps on the symbol loop in P11, and hold
  +0.08 ps after the ECO stage, whose remaining paths under its 5 ps margin
  had no cell it may swap.
- hold buffers: 9,758 in P11 (2,178 on SRAM inputs, 5,730 on scan paths);
  not reduced by design, though P12's flow inserted fewer (record P12).
- the proofs of mutant 110 start from all registers at zero with the reset
  free, so a power-up state before the reset is not covered.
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
