# Skiff-WLD

Skiff-WLD is a WebP lossless image decoder block for a phone application
processor. It takes a WebP file on a 64-bit AXI4-Stream from the DMA, decodes
it bit for bit as the reference decoder (libwebp) does, and sends ARGB pixels,
two a beat, on a 64-bit AXI4-Stream to the frame writer. Software starts and
watches each decode over a 32-bit AHB-Lite register file. The block is one flat
level, `skiff_wld`, in ASAP7 at 800 MHz, with 20 SRAM macros at the default of
eight prefix-code groups (`GROUPS` = 8), implemented with
OpenROAD-flow-scripts through the project's own Tcl hooks.

![Routed layout, run P6](runs/p6_final.png)

The picture is run P6's final database: SRAM columns on the north edge, the
decoder in the channels and the south band, flip-flops in orange.

## Status

The design is not signed off. It has been taken to GDS twice (runs P5 and P6)
and the whole sign-off has run on both, in the three modes `func`, `shift` and
`mbist` at the slow, typical and fast corners. The last verdict, on P6
(commit 7fec4dd), is SIGNOFF FAIL, with four checks failing: `slack` (the
symbol loop misses setup by 31.5 ps at the slow corner), `clocks` (five MBIST
clock pins at 79 ps against 60), `electrical` (16 pins at 0.3224 ns against
0.32 at the fast corner) and `rtl` (registers that synthesis merged). Each
miss stands in `signoff/pending` with its figure, so the next run reads
SIGNOFF OPEN until they are closed. The RTL is frozen (specification, section
1). Figures come from the runs named, on the commits that runs/runs.rst gives.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 800 MHz, setup at SS 0.63 V 100 C | WNS -31.5 ps, 30 endpoints (symbol loop); +65.4 ps at TT, +80.9 ps at FF | P6 sign-off | open |
| Fabric clock 400 MHz | met | P6 sign-off | met |
| Hold, 8 ps uncertainty, every mode and corner | +11.1 ps worst (FF) | P6 sign-off | met |
| Scan shift 100 MHz | setup +1.80 ns, hold +11.1 ps | P6 sign-off | met |
| Port budgets and port-register skew | 34.9 ps against 62.5 ps | P6 sign-off | met |
| Pixels bit-exact with libwebp | model equal on 100 valid cases; bench passes on RTL, synthesized and final netlists | P6 sign-off (bench, gatesim) | met |
| At least 0.5 pixels a cycle over the workload | 0.652 | P6 sign-off | met |
| One pixel a cycle inside copies and cache hits | 0.9995 | P6 sign-off | open (listed) |
| MBIST March C- within 45,000 cycles | 25,622 on the routed netlist | P6 `make mbist-sim` | met |
| SLVT at most 25% of cells | see runs/runs.rst, table 7 | P6 floorplan check | met |
| Outline 1.6:1 at 52% | die 351.216 x 219.510 um, core 349.056 x 217.350 um, 52.7% | P6 sign-off | met |
| Layers M1 to M7, one M7 track in three free | 1,830 of 5,488 M7 tracks kept free, no signal above M7 | P6 floorplan check, sign-off routing | met |
| Full scan, at most 16 chains | 9,225 scan flip-flops in 16 chains, shifted on the routed netlist | P6 | met |
| Static IR drop 3% per rail | 0.91% on the workload and with MBIST group G1 (estimates: typical-only SRAM views) | P6 sign-off | met |
| Cells (plan about 50,000, ceiling 100,000) | 74,214 at synthesis, 83,598 placed | P6 sign-off | within the ceiling |

Closed: lock, design, bench, coverage (99.4% of lines, 97.4% of branches),
mutants (29 of 30 over all modules, 18 of 20 in control logic), gatesim,
size, equiv, structure, crossings, placement, macros, grid, routing, drc, lvs
(the kit has no LVS deck, so metal is traced to the cells' pins and the SRAMs
are black boxes), power, IR drop, corners, parasitics, constraints, SDC and
exceptions; the floorplan and scan check, the scan shift through all 16
chains, the MBIST count on the routed netlist, the four-state run and the
clock report.

Open:
- setup in the symbol loop (-31.5 ps at SS). The ECO stage
  (`make flow-eco`) repaired it to +7.1 ps on extracted parasitics, but its
  detailed routing reroutes every net over the old wires and does not
  converge, so there is no routed ECO result.
- clock slew at five flip-flops of the gated MBIST tree (79 ps against 60);
  slew at 16 pins at the fast corner (0.8% over).
- the `rtl` check, which fails on registers that synthesis merged with an
  equal one; equiv and gatesim pass.
- the copy rate (0.9995 against 1.0); one-pixel copies with a one-symbol
  distance code take four cycles where the plan gives two.
- review findings C1 (the table pool's reserve refuses wide roots more often
  than the pool needs, so some cache-hit runs take two cycles a pixel) and C2
  (the table builder rounds table sizes where the reference model does not);
  the bit reader does not flag a non-contiguous `tkeep` as error 7.
- one mutant survivor in all modules (the MBIST sequencer's table start) and
  two in control logic (table builder, backward-reference engine).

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
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table and records, recorded sign-off figures, the layout picture |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also uses OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with Pillow (whose bundled libwebp is the reference decoder and encoder),
NumPy and pytest.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests against libwebp, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
(with scan chains) followed by the floorplan check, and `signoff run --early`
on the placed database. It takes about 25 minutes on 8 cores.

`make signoff` builds the design from a clean checkout to GDS (about 80
minutes on 8 threads, 31 GB at its peak), runs the whole sign-off, the IR-drop
run with MBIST group G1, the floorplan check on the final database, the clock
report, the scan shift and MBIST simulations of the routed netlist, the
four-state run and the hand-off views, and lists each step's verdict in
`build/signoff/steps.txt`. `make handoff` writes the GDS, LEF abstract,
Liberty and SPEF for the slow and fast corners, netlist and SDC into
`build/handoff/`. Other targets: `make cases`, `make bench`, `make synth`,
`make place`, `make flow-eco`, `make picture`.
