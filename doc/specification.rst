==============================================
Skiff-WLD WebP Lossless Decoder: Specification
==============================================

1 Design
========

Skiff-WLD decodes WebP lossless images (RFC 9649) for a phone application
processor. It reads a complete file from a 64-bit AXI4-Stream on the west edge
and writes ARGB pixels, two a beat, to a 64-bit AXI4-Stream on the east edge.
Software starts and watches each decode through an AHB-Lite register file on the
south edge, where the interrupt, scan and memory-test ports also sit. Pixels
match the reference decoder (libwebp) bit for bit. A file beyond the hardware
limits of section 8 is stopped and flagged, and software then decodes it.

The block ``skiff_wld`` is implemented flat in ASAP7 with
OpenROAD-flow-scripts through the project's own Tcl hooks. It was planned at
about 50,000 standard cells. The first synthesis at ``GROUPS`` = 8 gave 73,993
cells, of which 20 are the SRAM macros, and the outline is sized from it
(section 4.1). The core clock runs at 800 MHz and the register clock at
400 MHz. The throughput must be at least 0.5 pixels a cycle over the sustained
workload of section 10, which gives the product's 400 Mpixel/s, and one pixel a
cycle inside copies and runs of cache hits.

The sizing parameter ``GROUPS`` is the number of prefix-code groups held on
chip. It is 8 by default and may be any even number from 4 to 16. The table
macros number ``GROUPS/2``, so the block has 18 to 24 macros. Throughput does
not depend on ``GROUPS``, but fewer groups send more files to software. Figures
in this document are for ``GROUPS`` = 8 unless stated.

The names used here (levels, modules, ports, clocks, modes, macros and
parameters) are used unchanged in the RTL, constraints, flow and sign-off
configuration. Ports, registers and stream formats are specified in the
Skiff-WLD Interface document.

The RTL is frozen from the first full pass to GDS (runs P5 and P6 of the run
log). A later RTL change must name the report, review finding or failing test
that calls for it. Since the freeze the RTL has taken the ``tkeep`` check of
error 7 (section 8.2), the one-step copy (section 6.2), the copy-reach fix
for images over 2^20 pixels (design review B1), the mends of findings S1 to
S4 of the short-copy review (design review section 10) and the mends of
faults after an error or ABORT and in the order of faults (run records P18
and P19).
Three known faults remain:
cache hits on green codes longer than the root take two table reads (design
review C1, section 8.4), two registers always load a constant (``probe_last``
in the table builder and two bits of ``after_multiply`` in the header parser),
which the synthesis hook has to keep by name so that the netlist matches the
RTL register by register (section 13.2; the check failed on run P9, whose
hook mapped them with inverted state, and passes on run P10), and 149
register bits drive nothing and are removed at the floorplan (design review,
finding D5).

2 Clocks and resets
===================

The block has two functional clocks, listed in table 1. They are asynchronous
to each other, and both are driven at 100 MHz by the tester in scan shift.

.. table:: Table 1. Clocks

   ==============  ====================  ============  ===========================
   Clock           Functional and MBIST  Scan shift    Domain
   ==============  ====================  ============  ===========================
   ``core_clk``    1.25 ns (800 MHz)     10 ns         decoder, macros, MBIST
   ``fabric_clk``  2.5 ns (400 MHz)      10 ns         AHB-Lite registers, ``irq``
   ==============  ====================  ============  ===========================

``fabric_clk`` may run at 0.4 to 1 times the ``core_clk`` frequency (320 to
800 MHz with ``core_clk`` at 800 MHz). The re-send of an event across a fabric
reset (section 5.2) and the order of commands rely on that range.

Each domain has one active-low reset port, ``core_rst_n`` and ``fabric_rst_n``.
The SoC asserts it asynchronously and releases it synchronously to the port's
own clock, with both clocks running. Apart from the reset synchronizers, every
flip-flop that has a reset uses a synchronous one, because ASAP7 has no scan
flip-flop with an asynchronous reset.
``fabric_rst_n`` is used directly as the reset of the register file.
``core_rst_n`` first passes one ``core_clk`` register (``core_reset_n``), and
that register resets all other core logic, so the core logic enters and leaves
reset one cycle after the port. The register was added because the port's
500 ps budget left too little time to reach about 9,000 flip-flops from the
port. Each release is timed against the port's input budget to every register, in
``func`` and ``mbist``, without a false path.

The reset level also forces the port handshakes from the moment it is asserted.
``core_rst_n`` holds ``s_axis_tready`` and ``m_axis_tvalid`` low, and
``fabric_rst_n`` holds ``hreadyout`` high and ``hresp`` low. These gates follow
the port level, not ``core_reset_n``. The registers behind them reset to the
same values, so a release never changes a handshake in the cycle in which it
happens. After a core reset the stream handshakes stay low for at least one
more cycle, because the logic behind them leaves reset one cycle after the
port. No port therefore accepts a transfer while the logic behind it is in
reset.

Each reset port reaches the other domain through a ``reset_sync``
(asynchronous assertion, two-flop synchronous release) followed by a
``sync_2ff``. Logic in the other domain uses only the ``sync_2ff`` output, as
a synchronous reset, so no asynchronous edge reaches the D input of a running
flip-flop. The other
domain therefore enters reset 2 to 4 of its own cycles after the port is
asserted. The behaviour of each reset and its minimum length are given in
section 9.

3 Modes
=======

Three modes are timed, each with its own SDC under ``constraints/``. Table 2
gives the static test inputs, which are held by case analysis. In ``shift``,
``test_se`` is left free with the test-port input delay, so the scan-enable
fan-out and the capture paths are timed at the shift period. The memory-test
outputs are ANDed with ``test_mbist`` at the port, so they are constant 0 in
``func`` and ``shift``.

.. table:: Table 2. Timing modes

   =========  =============  ===========  ==============  ====================
   Mode       ``test_mode``  ``test_se``  ``test_mbist``  Clocks
   =========  =============  ===========  ==============  ====================
   ``func``   0              0            0               1.25 ns and 2.5 ns
   ``shift``  1              free         0               both 10 ns
   ``mbist``  0              0            1               1.25 ns and 2.5 ns
   =========  =============  ===========  ==============  ====================

4 Floorplan
===========

4.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is tall, aimed at 52%
utilization. Utilization counts standard cells (taps, buffers and clock tree
included, fill and decap excluded) and macros over the core area. The core is
inset by 1.08 um (four rows) from the die on every side, and the pins sit on
the die boundary. Table 3 gives the areas from which the outline is derived.

.. table:: Table 3. Outline derivation

   =====================================================  ===============
   Item                                                   Area (um2)
   =====================================================  ===============
   18 x ``fakeram_256x128``, 16.72 x 84.0 um              25,280.6
   1 x ``fakeram7_2048x39``, 20.33 x 166.6 um             3,387.0
   1 x ``fakeram7_256x32``, 8.36 x 42.0 um                351.1
   Macros                                                 29,018.7
   Standard cells, synthesized (run P8)                   9,326.3
   Scan flip-flops and taps                               894.0
   Cells at the end, with 12% for tree and repair         11,446.7
   Core needed at 52%                                     77,818
   Core as built, 353.808 x 220.320 um                    77,951
   =====================================================  ===============

The derivation is made from each synthesis by ``scripts/outline.tcl``
(``make outline``). It reads the synthesis report, takes the SRAMs out at
their Liberty area and puts them back at their LEF outline, adds the scan
flip-flops, the tap cells and 12% on the sum for the clock tree and repair,
and gives the smallest die of 1.6:1 in whole rows and sites whose core holds
the cells and macros at 52%. It also checks the derived die against the
outline goals (die area 77,000 to 79,800 um2, aspect 1.59 to 1.61) and gives
the largest synthesized cell area that the area goal allows.

From run P8's synthesis it derives 824 rows of 0.27 um and 6,592 sites of
0.054 um: a die of 355.968 x 222.480 um (79,196 um2, aspect 1.600) and a core
of 353.808 x 220.320 um, 51.9% full by the estimate. The earlier outline of
813 rows (351.216 x 219.510 um), sized from the first synthesis, would be
53.3% full by the same estimate, above the floorplan check's 53%. The area
goal allows at most 9,654 um2 of synthesized cells (827 rows), 328 um2 more
than P8's.

4.2 Macro columns and channels
------------------------------

Every macro has its pins on M4 along one vertical edge, with the read data in
the lower 44% of the edge and the address, controls and clock at its upper end.
The macros therefore stand in columns of two at the north edge of the core,
each placed at the highest position that puts its clock pin on an M4 track. The
two macros of a column abut, and the upper one is mirrored about the x axis, so
that the clock and address pins of both meet at mid-column. The two table
columns are turned the other way, so that their read data meets at mid-column
and their address and clock pins lie at the column ends. A column with a
single macro takes the upper orientation, with its control pins at its south
end. Every column faces a channel, which holds the unit and its MBIST collars.
Columns that stand back to back abut, with no gap between them. Every macro has
a halo of 2 um.

Two abutted 256x128 macros make a column 168.0 um tall. The column leaves a
south band of 217.35 - 168.0 = 49.35 um of core below it, or about 47 um
outside its halo, which carries the main pixel path, the register file, the
MBIST sequencer and the south pins.

The macros take 9 x 16.72 + 20.33 + 8.36 = 179.17 um of the core width. The
remaining 349.056 - 179.17 = 169.89 um is shared by six channels, one east of
every column whose pins face east. The floorplan script rounds each down to
whole sites, which gives 28.296 um (28.3 um) per channel and leaves 0.11 um at
the east edge. Each channel has 24.3 um free of halos.

Table 4 gives the column positions, from west to east, measured from the die's
west edge. The lower macro of each column is the even-numbered one.
Orientations are in DEF terms (N is R0, FN is mirrored about y, FS about x, S
is R180).

.. table:: Table 4. Macro columns

   ===================================  ==================  ====  =====  =====
   Column (lower, upper)                x (um)              Pins  Upper  Lower
   ===================================  ==================  ====  =====  =====
   ``u_table_ram[0]``, ``[1]``          1.080 to 17.800     east  FN     S
   channel A (prefix decoder)           17.800 to 46.096
   ``u_table_ram[2]``, ``[3]``          46.096 to 62.816    west  N      FS
   ``u_window_ram[0]``, ``[1]``         62.816 to 79.536    east  S      FN
   channel B (window)                   79.536 to 107.832
   ``u_window_ram[2]``, ``[3]``         107.832 to 124.552  west  FS     N
   ``u_window_ram[4]``, ``[5]``         124.552 to 141.272  east  S      FN
   channel C (window, copy engine)      141.272 to 169.568
   ``u_window_ram[6]``, ``[7]``         169.568 to 186.288  west  FS     N
   ``u_cache_ram``                      186.288 to 206.618  east  S
   channel D (color cache)              206.618 to 234.914
   ``u_subimage_ram[0]``, ``[1]``       234.914 to 251.634  east  S      FN
   channel E (sub-images, transforms)   251.634 to 279.930
   ``u_subimage_ram[2]``, ``[3]``       279.930 to 296.650  west  FS     N
   ``u_row_ram[0]``, ``[1]``            296.650 to 313.370  east  S      FN
   channel F (row above, palette)       313.370 to 341.666
   ``u_palette_ram``                    341.666 to 350.026  west  FS
   ===================================  ==================  ====  =====  =====

The order follows the data flow from west to east. The cache macro is 166.6 um
tall and stands alone. The palette macro sits in the north-east corner, so the
east edge below it is free for routing. Channel D has macro pins on its west
side only, because the first sub-image column turns its back to it.

The prefix decoder sits at mid-height in channel A. The table macros'
read-data pins lie within 37 um of mid-column and their address and clock pins
78 to 84 um from it. The symbol loop's 512 read-data nets are driven by the
macros themselves, while its 40 address nets start at gates that repair can
buffer, so the read data is brought to the logic. In run P6, with the address
pins at mid-column, the upper tables' read data ran about 110 um to the loop's
first gates, and the loop missed by 31.5 ps. In run P7, with the columns
turned, the loop's read-data nets carry about 10 to 11 fF (28 fF in P6), and
the loop meets with 44.3 ps to spare (``rd_out[108]`` of ``u_table_ram[1]`` to
the bit window) and 58.7 ps on its paths into the table addresses.

4.3 Layers and power grid
-------------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. The global router
assigns layers by resistance, so timing-critical nets are moved from M2 and M3
(46 and 36 ohm/um) to the upper layers (12 to 20 ohm/um). M7 is vertical, and one
M7 track in three is left free over the whole die for SoC buses crossing the
slot. An obstruction on each of those tracks holds the block's routing to the
other two. The obstructions alone bring the global router's M7 capacity down to
about two thirds, so the router needs no extra adjustment for them. The free
tracks are given in the Skiff-WLD Integration Notes, section 5.

The grid uses M1 and M2 rails, M5 and M6 straps over the cells and the macros'
M4 supply stripes, single-track M7 straps on tracks that the block owns, and M8
and M9 straps that carry the supply. The supply pins are the M9 straps. IR drop
is analysed with the SoC's landing points on them as sources.

4.4 Pins
--------

Every pin has a fixed position, set by ``flow/pins.tcl`` from the die outline
and a fixed pitch, so the order does not depend on the placement and does not
move in a later run or an ECO. The script finds the ports by name and bus
index and stops when a signal port has no position. Within each group the
ports stand in the order listed, and a bus runs from bit 0 upwards.

The west edge holds the 75 pins of ``s_axis`` and the east edge the 76 pins of
``m_axis``, on M4 at a pitch of 0.48 um, from south to north: ``tvalid``,
``tready``, ``tlast``, ``tuser`` (east only), ``tkeep`` and ``tdata``.
Because the columns cover both edges above the south band, each group is
centred in the band between 4.0 um above the die's south edge and 2 um below
the column halos (47.9 um in run P8), where the bit reader's skid registers and the
pixel output registers sit. In run P8 the pins span 8.94 to 44.46 um on the
west edge and 8.70 to 44.70 um on the east edge.

The south edge holds the other 133 pins on M5 at a pitch of 0.96 um, in four
groups, each centred in its span of the die width, from west to east:

* scan, centred at 22% of the width: ``test_mode``, ``test_se``,
  ``test_si``, ``test_so`` (62.46 to 94.14 um in run P8).
* core clock and reset, centred at 45%, a little west of the middle because
  ``core_rst_n`` gates ``s_axis_tready`` without a register and the
  bitstream budget is the tighter one: ``core_clk``, ``core_rst_n``
  (159.71 and 160.67 um).
* AHB-Lite, centred at 66%: ``fabric_clk``, ``fabric_rst_n``, ``hsel``,
  ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``,
  ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` (192.68 to 277.16 um).
* memory test, centred at 85%: ``test_mbist``, ``test_mbist_done``,
  ``test_mbist_fail``, ``test_mbist_macro`` (299.20 to 305.92 um).

The pin table (name, direction, edge, layer and position) is written from a
database by ``scripts/pin_table.tcl`` (``make pin-table``). The table of run
P8 is ``doc/skiff_wld_pins.csv``.

5 Clocking
==========

5.1 Clock trees
---------------

The ``core_clk`` pin is on the south edge, a little west of its middle. One
tree drives every core flip-flop and the 20 macro clock pins, which lie at
mid-column (about 135 um from the south edge) for the paired columns, and at
the column ends for the two table columns. The tree must bring the arrival at
each macro clock pin within 20 ps of the mean arrival of the flip-flops at the
other end of the macro's paths (those its read data reaches and those that
reach its inputs, through the arcs that ``func`` enables) at the slow corner.
This is the figure carried in the symbol-loop budget (section 13.1). The
``fabric_clk`` tree is small and stays in the south band under the register
file.

The tree builder would put the macros on a branch of their own, clocked far
ahead of the flip-flops, so the flow takes their clock pins off the net before
the tree is built. Afterwards each macro gets a copy of the leaf buffer
nearest to its pin, placed beside the pin and fed from that leaf's trunk net,
so the macro sees the leaf level's insertion delay. A pin far from every leaf
is late by the trunk wire that has to reach it. The upper table macros' clock
pins lie at the north edge, about 120 um above the prefix decoder's leaves,
and in run P7 they arrived 46.8 ps after their registers' mean (design
review, finding D1). Where the copy arrives more than 15 ps late by the
placement estimate, the branch therefore starts one to three levels higher
in the tree, with a relay buffer for each level skipped. The first relay
stands beside the buffer that it copies, so the start net does not stretch,
and the others divide the line from there to the pin evenly, clear of the
macro columns. The macro then has as many buffers as its registers, and no
wire is longer than its share of the distance. The start whose arrival lies
nearest the registers' mean is kept, unless it delays the other sinks of its
net by more than 8 ps. Relays that hang on the
same net slow each other, so every branch still more than 15 ps off after
the first pass is tuned once more.
On the routed layouts of runs P9 and P10 every SRAM arrived within 19.2 ps
and 12.9 ps of its registers' mean at the slow corner, although the tree step's estimate had
left ``u_table_ram[1]`` at +34.7 ps. The timing ECO stage (``make flow-eco``,
which reroutes the whole layout) adds one more step for a
branch more than 10 ps from its registers' mean on the extracted parasitics:
the buffers that drive its pin alone are resized, each to the allowed buffer
that brings the pin nearest the mean. The tree builder uses BUFx24
throughout, and on a relay's long wire a BUFx12f is faster.

Clock wires are estimated on M5, which carries the trunks, and route on M4 to
M7. The flow reads the SDC again on the built tree, so the port budgets count
from the registers' mean clock arrival. ``scripts/clock_report.tcl`` gives
the arrival by register group (all registers, macros, and the registers at
each interface) at each corner, and each macro's offset from its registers'
mean, which fails above 20 ps at the slow corner.

A leaf net whose registers and buffer span more than 60 um is then cut by
bisection into groups of at most 45 um. The leaf buffer moves to the middle of
the nearest group, and every other group gets a copy of the buffer, fed from
the same trunk net, so the level count is unchanged. This mainly serves the
gated MBIST tree, whose few registers stand by the collars across the die, so
that its leaves spanned up to 138 um and reached 79.4 ps of slew at the typical
corner in run P6, against the 60 ps allowed. In run P7 the worst clock slew at
the typical corner is 27.0 ps.

The block has one clock gate (``clock_gate``, an ``ICGx1`` with test enable).
It drives the four MBIST controllers and the 20 fail flip-flops of the collars,
and is enabled while a run is active and while the core logic is in reset, so
that these flip-flops see their synchronous reset. The MBIST sequencer is on
the ungated clock. The test enable is the OR of ``test_mode`` and ``test_se``,
so the gated flip-flops are clocked throughout scan.

5.2 Clock-domain crossings
--------------------------

Every crossing is a ``sync_2ff`` on a level or toggle, or held data qualified by
such a toggle. Each is bounded in the SDC by ``set_max_delay
-ignore_clock_latency`` of one ``core_clk`` period of the mode (1,250 ps in
``func`` and ``mbist``, 10,000 ps in ``shift``) and has no hold check. The
shift bound is the longer one because the 4 ns port budgets of ``test_se`` and
the resets reach both domains. Table 5 lists the crossings.

.. table:: Table 5. Crossings

   ==================================  ================  ===========================
   Signal                              Direction         Scheme
   ==================================  ================  ===========================
   START, ABORT, MBIST_START           fabric to core    toggle each, ``sync_2ff``
   DONE, ERROR, MBIST_DONE events      core to fabric    toggle each, ``sync_2ff``
   decode busy, MBIST busy             core to fabric    level each, ``sync_2ff``
   error code, image size, pixels,     core to fabric    held data, sampled after
   MBIST fail and macro                                  the event's toggle
   ``core_rst_n`` into fabric domain   core to fabric    ``reset_sync``, ``sync_2ff``
   ``fabric_rst_n`` into core domain   fabric to core    ``reset_sync``, ``sync_2ff``
   ``test_mbist``                      pin to core       ``sync_2ff``, and an AND
                                                         gate on the test outputs
   ==================================  ================  ===========================

Two toggles that cross in separate synchronizers can arrive one cycle apart in
either order. Commands therefore leave the fabric side at most once every two
``fabric_clk`` cycles, which the wait state of a CTRL write guarantees, so the
core sees them in the order written.

A receiver's last-seen register resets to the sender's reset value. Each toggle
register is cleared while the receiving domain is seen in reset, and the
minimum reset lengths of section 9 let that cleared value reach the receiver
before it leaves reset, so no stale edge is taken as a command or an event.
Events that arise while the fabric side is seen in reset wait in the core. An
event sent within 15 ``core_clk`` cycles before the core sees a fabric reset is
sent again after the release, so that it cannot be lost in the reset.

6 Units and pipeline
====================

6.1 Units
---------

The decoder is one in-order pipeline from west to east. Sub-images (transform
data and the entropy image) pass through the same front end, backward-reference
engine and color cache, and are written to the sub-image store instead of the
transforms. Table 6 lists the units with the cell counts of the plan. The
synthesis is flat and reports only the total, 73,993 cells with the macros.

.. list-table:: Table 6. Units
   :header-rows: 1
   :widths: 22 50 18 10

   * - Unit (module)
     - Function
     - Macros
     - Planned cells
   * - ``bit_reader``
     - input skid buffer, byte alignment, bit window refill
     -
     - 2,000
   * - ``header_parser``
     - headers, transforms, color-cache and code-length codes, table build,
       limit checks, control sequencing
     - code lengths staged in ``u_window_ram[0]``
     - 11,000
   * - ``prefix_decoder``
     - symbol loop, group chosen per block from the entropy image
     - ``u_table_ram[0..3]``
     - 5,000
   * - ``backref_engine``
     - length and distance codes, distance map, window addressing, copy engine,
       recent-pixel register file
     - ``u_window_ram[0..7]``
     - 6,000
   * - ``color_cache``
     - hash, insert and lookup with in-flight compare, generation tags
     - ``u_cache_ram``
     - 4,000
   * - ``subimage_store``, ``xform_*``
     - sub-image store, inverse transforms, palette unbundling
     - ``u_subimage_ram[0..3]``, ``u_row_ram[0..1]``, ``u_palette_ram``
     - 10,000
   * - ``pixel_output``
     - two pixels a beat, ``tkeep``, ``tlast``, ``tuser``
     -
     - 1,500
   * - ``ahb_regs``, ``cdc_*``
     - register file, interrupt, crossings
     -
     - 3,500
   * - ``mbist_*``
     - sequencer, four controllers, one collar a macro
     -
     - 7,000
   * - repair
     - hold buffers on about 2,600 macro inputs, clock tree, timing repair
     -
     - 4,000

The front end (``decoder_front``) sends a token stream to the back end
(``decoder_back``) under valid and ready: an IMAGE token opens each image or
sub-image, followed by exactly its pixels as LITERAL, CACHE and COPY tokens.

6.2 Symbol loop
---------------

The prefix decoder reads one table entry a cycle. In the same ``core_clk``
cycle it takes the code length from the entry, shifts the bit window and forms
the next table address, through the table macro and its collar. An entry holds
a symbol and its length, or a pointer to a second-level table, which costs one
more cycle. A code with a single symbol costs no cycle. Table 7 gives the cost
of each token as built, which section 10 uses.

.. table:: Table 7. Front-end cycles per token

   ===========================  ==================================================
   Token                        Cycles
   ===========================  ==================================================
   literal pixel                one per green, red, blue and alpha code that has
                                more than one symbol (3 for an opaque image), and
                                at least 1
   cache hit                    1
   copy                         2 (length and distance symbols, or the length
                                symbol and a step for the extra bits of a
                                distance code of one symbol), then one pixel a
                                cycle in the back end
   extra-bit step               1 more for each length or distance symbol that
                                cannot skip its extra bits (below), and 1 more
                                for a distance code of one symbol after such a
                                length symbol
   copy with an entropy image   2 as above for a one- or two-pixel copy that
                                fits the group queue (section 6.2), otherwise
                                3 (length symbol, distance symbol, distance
                                extra-bit step) when the queued groups cover
                                the copy, and at least 5 when the queue is
                                refilled
   second-level read            1 more
   ===========================  ==================================================

A length or distance entry also holds its total, the code length plus the extra
bits of its prefix, in bits 10:9 and 7:5, and a distance entry keeps bit 5 of
its prefix in bit 11. The table builder writes a total of 15 or less, and 0
for a larger one, and reports the longest total written for each length and
distance code. The prefix decoder keeps the longest over the groups of the
image. When such an entry arrives, the bit window is shifted by the total, and
the next address is selected by the total among 16 candidates for starts of 0
to 15 bits, as many as for the code length. The candidates are formed from
two descriptor registers: the current group's distance code after a length
symbol, and after a distance symbol the green code of the pixel after the
copy, which the length entry loads. The copy length is registered
in the symbol's cycle and the distance is formed in the token's pending stage,
so the extra bits never enter the loop. An entry with a total of 0 still
starts the read at its total's address, and that read is dropped, so the zero
test reaches registers only. A symbol takes a step for its extra bits instead
in three cases:

* The image has an entropy image and the copy does not fit the group queue
  (below). Only the distance symbol takes the step.
* The total is over 15, as for long copies and far distances with long codes.
* At the start of the entry's cycle, the window holds fewer bits than the
  longest total of the symbol's code plus 15, and the input has not ended.

In an image with an entropy image, the group tracker keeps the groups of the
next eight pixels in a queue. It pushes up to three groups a cycle from the
entropy-image word that it holds, and reads the next word from
``u_subimage_ram[3]`` on a miss, during which nothing is pushed for 3
cycles. The queue's room does not count the pop of the same cycle, which
arrives late from the table entry, so the queue settles at seven groups. A
step that needs the group of the next pixel waits until the queue holds three
groups or every group of the image is queued.

The queue's head holds the group of the pixel after the current one, so the
pixel after a one-pixel copy has the head's group and the pixel after a
two-pixel copy the next one. A one-pixel copy fits the queue when the queue
holds two groups, and a two-pixel copy in an image at least two pixels wide
when it holds three, or in either case when every group left in the image is
queued and the pixel after the copy lies in the image. The fit needs the group
of that pixel, so the last copy of an image, which ends on its last pixel,
never fits. A one- or two-pixel copy there costs 4 cycles instead of 2, which
adds at most 2 cycles to an image. A copy whose distance code has one symbol
does not fit. Both fits are formed from registers before the length entry
arrives. The length entry then loads registers only: the chosen group, its
green descriptor, the fit and a pop of two groups for a two-pixel copy. The
distance entry of a copy that fits reads that green code at its total's
address, and its pop takes one or two groups while the producer goes on
pushing. Such a copy costs 2 cycles, like a copy without an entropy image.

Any other copy moves the queue past itself in the cycle after its length
symbol, or after its distance symbol when that symbol takes its step, and the
distance extra-bit step waits for the queue. When the copy is shorter than the
queue's content and the pixel after it lies in the current row or the next,
the queue drops as many groups and the producer carries on. Otherwise the
producer is moved to the pixel after the copy, in the same cycle when that
pixel lies in the current row or the next and a row a cycle further on, finds
its block in the following cycle, and refills the queue. A copy costs 3
cycles when its groups are dropped, and 4 after a length step. A refill adds
2 cycles when the new block is in the held word, 3 more for each word read,
and one for each row passed a cycle at a time. Back-to-back copies of one and
two pixels therefore take the 2 cycles of a copy without an entropy image,
and a run of copies of three pixels or more keeps the back end busy. In an
image narrower than eight pixels most copies pass more than one row and
refill the queue.

The bit reader inserts a 64-bit beat only while its register holds fewer than
64 bits. At the full input rate the window then holds at least 33 bits at the
start of a cycle, except after an extra-bit step of 17 or more bits, so the
last case arises mainly with a slower input. The reference model counts these
steps with the window at the full input rate.

6.3 Prefix table pool
---------------------

The table macros hold one pool of ``GROUPS`` x 1,024 entries of 16 bits, eight
to a word (8,192 entries at the default). The pool restarts at address 0 for
every image and sub-image, and every code of that image takes its tables from it
in bitstream order, with a base address and root width of its own. Root tables
fill the pool upward from address 0 and second-level tables fill it downward
from its top. Every table is aligned to its own size, so the loop forms the
address by concatenation and not by an add. The builder writes whole words of
eight entries, so every root starts and ends on a word, and the second-level
tables of one code form a region whose top is aligned both to its largest
table and to a word. The allocation rule is the
reference model's, and it is exact, because it decides which files are flagged
as a pool overflow:

* A code with a single symbol takes no table.
* A code whose longest code length L is 8 or less gets a root of 2^L entries,
  which takes at least one word.
* A code with L over 8 gets a root of 2^L entries when that root, placed at the
  next aligned address above the roots already placed, still leaves 640
  entries below the second-level tables for every code of the image not yet
  read. Every symbol of the code then takes one read.
* Otherwise it gets a root of 256 entries. Each 8-bit prefix that has longer
  codes gets a second-level table of 2^(M - 8) entries, where M is the longest
  code length under that prefix. These tables are placed downward from the
  lowest second-level table so far, below the next address that is aligned to
  the largest of them and to a word, largest first.
* When the roots reach above the lowest second-level table, the decode stops
  with code 6.

A code of the green alphabet with a single-level table reads every cache-hit
symbol in one cycle. The 640-entry reserve covers an 8-bit root and the
second-level tables of a typical 256-symbol code, but it does not guarantee
room for later codes, so a wide table can, on rare files, cause an overflow
that 8-bit roots would have avoided. Such a file goes to software.

For planning, a group of screen content has a green code with long codes but few
of them, red and blue codes of up to about 60 symbols (64 to 256 entries), a
single-symbol alpha code and a distance code of 64 to 128 entries. With 8-bit
roots such a group takes about 700 to 1,000 entries, so eight of them fit. The
largest tables that any code can need with 8-bit roots are 654 to 2,704 entries
for green (rising with the cache size), 630 for red, blue and alpha and 410 for
distance. One group with the largest cache therefore always fits at the default
size (5,004 entries and alignment), but not always at ``GROUPS`` = 4. The
pool used by the main image of each workload file is given in section 10.4.

6.4 Backward references and the window
--------------------------------------

The backward-reference engine adds the extra bits to the length and distance
prefixes, maps distance codes 1 to 120 through the distance map, and addresses
the window. The window holds the last 8,192 residual pixels of the current image,
four to a word, with words interleaved over the eight macros by address.

A copy that waits behind no earlier token has its distance symbol read from the
table in cycle D, is offered to the engine by the prefix decoder in cycle D + 2,
and issues its first pixel with its window read in cycle D + 5. The pixel is
loaded into the read registers (``read_valid``, and ``read_issued`` for a
window read) at the end of that cycle, 5 cycles after the table read, and its
data reach ``read_word`` one cycle later. A copy whose distance takes the
extra-bit step of section 6.2 is offered one cycle later, in cycle D + 3, where
D is the cycle of its distance symbol, or of its length symbol with a distance
code of one symbol after a length symbol that skipped its extra bits. After a
length symbol that takes its own step, a distance code of one symbol adds two
more steps, and the copy is offered in cycle D + 5. Only an output stall or a write that has already waited
(below) can hold the issue. An assertion in the engine checks the three
cycles from the token's acceptance to the issue in every simulation.

Resolved pixels are gathered four to a word, and a finished word waits in a
one-word write combiner until its macro is free. Reads take a window macro
first, so a write that meets a read on the same macro waits. A write that has
already waited a cycle goes first, and a read of its macro then waits one
cycle. Words are finished at most every fourth cycle, so the combiner is always
free for the next one.

Copies at distances 1 to 11 take their pixels from the recent-pixel register
file and never read the macros. The file holds the 11 most recent resolved
pixels (the color cache's resolved-pixel register and ten more) with their
cache indexes, and it is read at the cache's resolve stage, where the copied
pixel is chosen. The depth follows from the pipeline. A pixel reaches the
resolved-pixel register 6 cycles after it is issued, enters the combiner one
cycle later, and its word can wait 2 more cycles for a read, so a word is
readable 9 cycles after its last pixel was issued. That pixel lies up to 3
pixels after the copy's source, and a copy issues one pixel a cycle, so the
macros serve every distance from 12 on. Every stage added between the issue
and the write adds one to the depth.

6.5 Color cache
---------------

Every pixel is inserted into the cache in order. A pixel passes three stages:
lookup (the macro read of a CACHE token and a snapshot of the write queue),
hash (the multiply that forms the pixel's index, and the read data) and resolve
(the value is chosen). A lookup takes the newest match among the two pixels
resolved just before it, the inserts still in the write queue and the macro, so
it sees the pixel produced the cycle before. An assertion in the cache checks in
every simulation that a lookup resolved in the cycle after a pixel of the same
image with the same index returns that pixel. Inserts wait in a four-entry write
queue and are written in cycles without a lookup read. A hit is not written
back, because its entry already holds the value, so each pixel needs at most
one macro access.

A lookup of an entry not written in the current image returns zero, as in the
reference decoder, and that zero is then inserted at index 0. Entry 0 is
therefore kept in a register, cleared at every image start, and a lookup of
index 0 reads that register.

Each entry carries a 7-bit generation tag in bits 38:32, so a new image starts
with an empty cache without a clear. Tag 0 means empty and is never given to an
image. Each image or sub-image that uses a cache takes the next tag from 1 to
127, and images without a cache take none. After a core reset, after an MBIST
run, and when an image that uses a cache finds the tag at 127, the back end
stops issuing until its pipeline has drained and then writes tag 0 into all
2,048 entries (2,048 cycles). The tag then starts again at 1. A START during a
clear is accepted, and the decode waits for the clear before it reads input.

6.6 Sub-images and transforms
-----------------------------

The inverse transforms are applied in reverse of the order in which the
bitstream gives them. Predictor modes 14 and 15 predict as mode 0, as the
reference decoder does. The palette transform reads the palette once for every
output pixel, so a bundled image (two to eight pixels in each decoded pixel)
stalls the decoder while its pixels are expanded, at one output pixel a cycle.
The predictor needs the row above from the row macros, so a predictor row takes
at least about 10 cycles (7 for a row of one pixel). Rows narrower than about
12 pixels therefore run below one pixel a cycle.

Sub-image macros 0 to 2 hold the cross-color multipliers (green-to-red,
green-to-blue, red-to-blue), one byte a block and 16 blocks a word. Macro 3 holds
the predictor modes in words 0 to 127 and the entropy groups in words 128 to
255, one 4-bit value a block and 32 blocks a word. Macro 3 serves the entropy
lookup of the front end and the predictor lookup of the transforms. Both keep a
word buffer, and the front end wins a conflict. Requests between the front end
and macro 3 cross most of the die and are registered at both ends.

6.7 Output
----------

The pixel output packs two pixels a beat and drives every port from a register
at the east edge. ``m_axis_tready`` reaches only that register and a one-beat
skid register behind it. A stall of the output stalls the whole decoder.

7 Memories
==========

All macros are single-port ``fakeram`` views from the platform, with a typical
timing view only. Table 8 lists them with their MBIST numbers, which are also the
values of ``test_mbist_macro`` and ``STATUS.MBIST_MACRO``.

.. list-table:: Table 8. Macros
   :header-rows: 1
   :widths: 12 24 18 46

   * - Number
     - Instances
     - Macro
     - Content
   * - 0 to 3
     - ``u_table_ram[0..3]``
     - ``fakeram_256x128``
     - prefix table pool, eight 16-bit entries a word, one read a cycle
   * - 4 to 11
     - ``u_window_ram[0..7]``
     - ``fakeram_256x128``
     - last 8,192 residual pixels, four a word. While codes are read,
       ``u_window_ram[0]`` holds the code lengths of the code being built
       (up to 2,328 of 4 bits)
   * - 12
     - ``u_cache_ram``
     - ``fakeram7_2048x39``
     - color cache, one pixel and its tag an entry
   * - 13
     - ``u_palette_ram``
     - ``fakeram7_256x32``
     - palette, delta-decoded, entry i at address i
   * - 14 to 15
     - ``u_row_ram[0..1]``
     - ``fakeram_256x128``
     - row above for the predictors, 2,048 pixels, one read and one write
       every four pixels
   * - 16 to 19
     - ``u_subimage_ram[0..3]``
     - ``fakeram_256x128``
     - 4,096 blocks of each sub-image (section 6.6)

At other values of ``GROUPS`` the table macros are numbered 0 to ``GROUPS/2`` - 1
and every later number moves by ``GROUPS/2`` - 4.

Every macro is reached through its wrapper (``sram_256x128``,
``sram_2048x39``, ``sram_256x32``) and an MBIST collar. Read data is valid only
in the cycle after the read, so every consumer captures it then. The kit's
models OR a write into the old contents, so the project has its own simulation
model of each macro, which overwrites on a write, starts unknown and returns
unknown read data after a cycle without ``ce_in`` and on a write cycle. Every
simulation and the sign-off configuration use these models.

8 Hardware limits and errors
============================

8.1 Error codes
---------------

A decode ends with one code, readable in ``STATUS.ERROR``. Table 9 lists them.
When a file has several faults, the first found in stream order is reported. A
wrong version is reported before a width over 2,048. A copy that starts before
the first pixel of its image or runs past its last, and also reaches beyond
the window, is reported as code 7.

.. list-table:: Table 9. Error codes
   :header-rows: 1
   :widths: 8 92

   * - Code
     - Meaning
   * - 0
     - none
   * - 1
     - not a supported file: the ``RIFF``, ``WEBP`` or ``VP8L`` tag, the
       signature 0x2f or the version is wrong
   * - 2
     - image width over 2,048 pixels
   * - 3
     - more than ``GROUPS`` prefix-code groups, found when the entropy image
       is complete
   * - 4
     - an entropy, predictor or cross-color sub-image over 4,096 blocks
   * - 5
     - a copy distance over 8,192 pixels, which reaches outside the window
   * - 6
     - prefix table pool overflow (section 6.3)
   * - 7
     - malformed bitstream (section 8.2)
   * - 8
     - truncated bitstream (section 8.2)
   * - 9
     - aborted by software

Codes 2 to 6 are the hardware limits. Codes 2 to 5 are those of the
requirements. Code 6 is the specification's own: it follows from holding the
prefix tables in ``GROUPS`` x 1,024 entries. Height, palette size and cache
size need no limit of their own, because the format's own maximums fit.

8.2 Malformed and truncated bitstreams
--------------------------------------

Code 7 covers any bitstream that the format does not allow and the reference
decoder rejects. Examples are a prefix code that is incomplete or over-full
(other than a single-symbol code), code lengths that run past the alphabet, a
transform given twice, color-cache bits outside 1 to 11, and a copy that starts
before the first pixel of its image or runs past its last.

Code 7 also covers a malformed input beat: one whose ``tkeep`` is not
contiguous from bit 0, or a partial beat (``tkeep`` other than 0xFF) without
``tlast``. A beat with ``tkeep`` = 0x00 and ``tlast`` = 1 is allowed and adds
no byte. The bit reader checks each beat at the head of its input buffer and
reads no byte of a malformed beat, so for the decode the stream ends just
before it. The decode stops with code 7 when it needs a bit of that beat. If
the image is complete without it, the decode stops with code 7 once the last
pixel beat has been accepted, and no closing beat follows. A fault earlier in
the stream is reported instead (section 8.1). The code and IMAGE_SIZE are
therefore those that the reference model gives for the bytes of the beats
before the malformed one, with codes 0 and 8 replaced by 7. The beats after it
are drained up to ``tlast`` (section 8.3).

Code 8 is reported when the decoder needs a bit beyond the last byte of the
packet, that is, when ``tlast`` arrives before the image is complete. Bytes
after the image, up to ``tlast``, are read and ignored. The size fields of the
RIFF header and the ``VP8L`` chunk are not checked, and the packet length
governs. A file that ends inside its first 25 bytes, which hold the container
header and the image header, ends as follows:

* inside the ``RIFF``, ``WEBP`` or ``VP8L`` tag (bytes 0 to 3, 8 to 11 and 12
  to 15), with code 1 if a byte that is present differs from the tag, and
  otherwise with code 8,
* inside the RIFF size or the chunk size (bytes 4 to 7 and 16 to 19), or just
  before the signature (20 bytes), with code 8,
* inside the width field (bytes 21 and 22) or the height field (bytes 22 to
  24), with code 1 if the signature is not 0x2F, and otherwise with code 8.

IMAGE_SIZE (Skiff-WLD Interface, section 5.3) holds the width and height read
from the ``VP8L`` header once both 14-bit fields are complete, which takes 25
bytes. It reads 0 for a decode that stops before then, including a file that
ends inside the width or the height field. A file that has both fields keeps
its size when it fails later, for example on its version (code 1) or its width
(code 2).

8.3 Streams after an error or abort
-----------------------------------

Any error, including an ABORT from software (code 9), stops the decode in the
same way at both streams:

* Input: the bit reader stops decoding and accepts and discards beats up to and
  including the one with ``tlast``. If that beat was already accepted, nothing
  is drained. An ABORT that arrives before any beat of the file has been
  accepted drains nothing either, because waiting for a ``tlast`` that no DMA
  is sending would hang the decoder.
* Output: the pixels already sent stand. The stream is closed with one beat with
  ``tlast`` = 1, ``tkeep`` = 0x00 and ``tdata`` = 0, and with ``tuser`` = 1 if no
  pixel of the image was sent.

The decode ends, and its event is raised, when both streams are closed and any
cache clear of section 6.5 has finished. This holds for a normal end too. DONE is raised only after the last pixel beat has
been accepted and the input has been read up to its ``tlast`` beat. An ABORT
that reaches the core before the decode has ended gives code 9, even when the
last pixel beat has already been accepted, and no closing beat is then sent.
An ABORT that reaches the core after the decode has ended has no effect.
Nor has one that reaches it after an error has stopped the decode: that
error's code is reported.

Both closures need the DMA and the frame writer to keep moving. If either has
stopped, the decode cannot end, and ``core_rst_n`` is the way out (section 9).

8.4 Known shortfall
-------------------

The requirement of one pixel a cycle inside copies is read as one pixel a
cycle in the back end for every pixel of a copy, and one symbol a cycle in the
front end for its length and distance symbols (table 7). Back-to-back
one-pixel copies therefore reach 0.5 pixels a cycle. Copies and runs of cache
hits reach one pixel a cycle by that reading except in five cases, which are
open misses of the requirements:

* In an image with an entropy image a copy that does not fit the group queue
  takes a step for its distance extra bits and costs at least 3 front-end
  cycles (table 7). In images narrower than eight pixels most copies refill the
  queue, and back-to-back copies of three pixels in a one-pixel-wide image take
  about 11 cycles each, one less than with a length step. In wider images one-
  and two-pixel copies fit and take the 2 cycles of table 7, except the last
  copy of an image (section 6.2), and longer copies and runs of cache hits keep
  the back end busy. The ``copy_rate`` run reads 0.9844 for stretches of
  back-to-back one- and two-pixel copies there, and 1.0000 pixels a cycle with
  a worst stretch cost of 0.9845 over the copies and hits of its four-group
  file, the same as for its tokens without an entropy image.
* A length or distance symbol with a total over 15, or whose window is short
  of its code's longest total and 15 bits, takes a step for its extra bits
  (section 6.2).
* A cache hit whose green code could not get a single-level table
  (section 6.3), because the pool was short, takes two reads. A run of such hits
  falls to 0.5 pixels a cycle.
* A bundled palette image stalls while each decoded pixel is expanded
  (section 6.6).
* A predictor image with rows narrower than about 12 pixels waits for the row
  above (section 6.6).

The cache-hit case is shown by ``copy_pixels_per_cycle`` in the workload run
(0.9168, with ``wl_swatches_64x64``), judged as a goal at sign-off and listed
open there. Back-to-back one- and two-pixel copies, whose length and distance symbols
have totals of 15 or less, take the two cycles a copy of table 7, which
``short_copy_cost`` in the copies run checks as a goal at sign-off (0.9844)
for an image without an entropy image, and ``entropy_short_copy_cost`` in the
``copy_rate`` run for one with an entropy image (0.9844).

9 Resets
========

Table 10 gives what each reset does alone and both together. "Seen" means
through the other domain's ``reset_sync`` and ``sync_2ff``, which takes 2 to 3
cycles of that domain after assertion and 4 to 5 after release.

.. list-table:: Table 10. Reset behaviour
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core side
     - Fabric side
   * - ``core_rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` go low at once, so the output
       packet is cut without ``tlast`` and the rest of the input packet stays
       with the DMA. The core logic enters reset one cycle later, and the
       decode or MBIST run in progress is lost. After release the core logic
       leaves reset one cycle after the port, the cache clear of section 6.5
       runs, and a run starts if ``test_mbist`` is high (section 11).
     - From when the reset is seen, BUSY and MBIST_BUSY read 0, START and
       MBIST_START get ERROR, and no event is raised for the lost work.
       IRQ_STATUS, IRQ_ENABLE and the result fields keep their values. An
       event sent before the fabric side sees the reset may be raised or lost,
       and is never raised twice.
   * - ``fabric_rst_n`` alone
     - The decode or MBIST run goes on to its end. Its event is held and raised
       once the fabric reset is seen released. An event sent within 15 cycles
       before the reset was seen is sent again after the release.
     - All registers take their reset values, ``hreadyout`` is high and
       ``hresp`` low at once, ``irq`` is low from the next ``fabric_clk`` edge,
       and no transfer is accepted. After release, BUSY or MBIST_BUSY reads 1
       while the core reports work in progress, and the held event then sets
       IRQ_STATUS as usual. A held event counts as work in progress, so BUSY
       reads 1 until it is raised.
   * - both
     - as ``core_rst_n`` alone
     - all registers take their reset values

A reset can cut a stream in mid-packet, so the SoC must reset or flush the DMA
channel and the frame writer along with ``core_rst_n``.

Each reset must last at least 16 ``core_clk`` cycles and at least 8
``fabric_clk`` cycles, with both clocks running. The length is set by the
crossings. After one domain's reset is asserted, the other domain's crossing
logic is in reset within 4 of its own cycles, and it clears its toggle
registers. A toggle sent just before then still needs up to 3 cycles of the
first domain to pass its synchronizer, and the logic of the first domain must
still be in reset when the cleared value arrives, or it would act on a toggle
whose sender has since been reset. The core logic stays in reset one cycle
longer than ``core_rst_n``, so a reset of ``core_rst_n`` must last 4
``fabric_clk`` and 2 ``core_clk`` cycles, and one of ``fabric_rst_n`` 4
``core_clk`` and 3 ``fabric_clk`` cycles. At any ratio of the two clocks, 4
``fabric_clk`` cycles are at most half of the minimum length and 3
``core_clk`` cycles at most 3/16 of it, so the pair of conditions covers both.
At the nominal clocks each reset needs 12.5 ns of the 20 ns minimum, which
leaves 37% to spare. Within its own domain a synchronous reset clears every
pipeline and handshake at the first edge of the logic's reset.

10 Sustained workload
=====================

10.1 Content
------------

The sustained workload is the phone's lossless content: screen captures and
interface graphics. Its images are drawn by the project's generator
(``model/generate_cases.py``) and encoded by the reference encoder (libwebp
through Pillow, lossless, at Pillow's default method and quality). They are the
ten ``wl_`` cases of ``tests/cases/index.txt``, listed in table 11. The largest,
``wl_window_128x80``, holds more than 8,192 pixels, so the window wraps.
``wl_swatches_64x64`` is written by the project's own encoder instead, because
the reference encoder gives frequent cache hits short codes. It holds long runs
of cache hits in four entropy groups whose green codes reach 12, 13, 14 and 15
bits, so that the copy figure of section 10.3 counts hits that need
second-level reads.

.. table:: Table 11. Workload images

   ======================  =========  ================================================
   Case                    Size       Content
   ======================  =========  ================================================
   ``wl_window_128x80``    128 x 80   application window, title bar, text rows, buttons
   ``wl_dialog_64x48``     64 x 48    dialog over a desktop gradient
   ``wl_text_64x48``       64 x 48    text page with a selected line
   ``wl_icons_48x48``      48 x 48    grid of smoothed icons, translucent strip
   ``wl_toolbar_64x24``    64 x 24    toolbar of repeated buttons
   ``wl_header_64x32``     64 x 32    gradient header and flat panels
   ``wl_list_48x64``       48 x 64    list view with striped rows and scroll bar
   ``wl_chart_64x40``      64 x 40    bar and line chart
   ``wl_gallery_48x40``    48 x 40    photo gallery with four thumbnails
   ``wl_swatches_64x64``   64 x 64    dithered swatches in four groups, long-code hits
   ======================  =========  ================================================

Three literal-heavy images (the ``ph_`` cases: smooth noise with grain, a ring
texture with noise, and noisy color and alpha gradients) are decoded in the
workload run after its measured window, to characterize the rate outside the
workload. They are not part of the goal.

10.2 Derived rate
-----------------

The reference model (``model/workload.py``) derives the rate from the token
costs of table 7. It counts one cycle for every symbol read from a code with
more than one symbol, one more for every second-level read and for every
extra-bit step of section 6.2, one for every copied pixel after the first of
its copy, and one for a literal whose four codes all have a single symbol.
Sub-images are counted like the main image, and a bundled main image takes at
least one cycle an output pixel. The second
rate adds one cycle for every code-length symbol and one for every eight table
entries filled.

For an opaque image whose codes all have more than one symbol, with P output
pixels, L literals, H cache hits and C copied pixels in K copies, this gives

  cycles = 3L + H + C + K + S + B = P + 2L + K + S + B

where S counts the second-level reads and B the cycles of sub-images, headers
and tables. The rate P / cycles reaches 0.5 when 2L + K + S + B is at most P, so
literals must stay well under half of the pixels. A mix of 65% literals, 25%
hits and 10% copied pixels gives 0.43 even before the other terms, and fails.

10.3 Figures
------------

The bench's workload run (``+test=workload``) waits for the cache clear after
reset, then decodes the workload images one after another with
``s_axis_tvalid`` and ``m_axis_tready`` held high, and prints two figures.

``pixels_per_cycle`` is the sum of the output pixels over the sum of the cycles
from the end of each image's START write to its accepted ``tlast`` output beat.
The goal is at least 0.5.

``copy_pixels_per_cycle`` covers every copy and every run of consecutive cache
hits of the main images, taken in output pixel positions from the lists
(``NAME.runs.hex``) that the generator writes for each workload case. For each
run, only the output beats whose two pixels both belong to it count. With such
beats b0 to b1 accepted in cycles c0 and c1, it adds 2(b1 - b0 + 1) pixels and
c1 - c0 + 2 cycles. The figure is the ratio of the sums, so a decoder that gives
exactly one pixel a cycle scores 1.0. The goal is at least 1.0. The
literal-heavy run (``+test=literals``) prints ``literal_pixels_per_cycle`` for
the run records.

10.4 Mix
--------

Table 12 gives the mix of each workload image and its derived rate, from
``python3 model/workload.py`` at ``GROUPS`` = 8. The shares are of the coded
pixels of the main image, which are half the output pixels in the two bundled
palette images (``wl_text_64x48`` and ``wl_chart_64x40``). The pool
column is the main image's use of the table pool, from
``python3 model/webp_model.py FILE --stats``. The derived rate excludes code
reading and table filling, and the last column includes them. Measured rates
are kept in the run records.

.. table:: Table 12. Workload mix (reference model)

   ======================  ======  ========  ======  ======  ======  =====  =======  ========
   Case                    Pixels  Literals  Hits    Copied  Copies  Pool   Derived  W. codes
   ======================  ======  ========  ======  ======  ======  =====  =======  ========
   ``wl_window_128x80``    10,240  1.9%      3.3%    94.8%   528     1,536  0.927    0.896
   ``wl_dialog_64x48``     3,072   7.5%      5.6%    86.8%   220     768    0.854    0.788
   ``wl_text_64x48``       3,072   8.7%      31.2%   60.2%   60      520    0.990    0.941
   ``wl_icons_48x48``      2,304   7.0%      0.0%    93.0%   147     288    0.849    0.787
   ``wl_toolbar_64x24``    1,536   8.1%      8.4%    83.5%   66      288    0.844    0.773
   ``wl_header_64x32``     2,048   3.4%      13.8%   82.8%   55      520    0.929    0.863
   ``wl_list_48x64``       3,072   4.0%      0.0%    96.0%   191     384    0.908    0.866
   ``wl_chart_64x40``      2,560   8.0%      0.0%    92.0%   44      136    0.992    0.962
   ``wl_gallery_48x40``    1,920   52.3%     8.9%    38.8%   48      4,104  0.458    0.379
   ``wl_swatches_64x64``   4,096   2.3%      97.7%   0.0%    0       2,240  0.571    0.501
   workload total          33,920  7.2%      17.9%   74.9%   1,359          0.811    0.748
   literal-heavy total     8,064   100.0%    0.0%    0.0%    0       6,412  0.301    0.275
   ======================  ======  ========  ======  ======  ======  =====  =======  ========

The literal-heavy row gives the largest pool use of its three images. The
workload's derived rate of 0.811 pixels a cycle, or 0.748 with code reading, is
1.5 times the goal of 0.5. The second-level reads of ``wl_swatches_64x64``
hold its own rate to 0.571.

11 Memory BIST
==============

March C- runs at 800 MHz over every macro: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), which is ten operations a word, with solid
backgrounds of all zeros and all ones. One sequencer in the south band runs
three groups one after another through four controllers: one for the tables,
one for the window, one for the color cache and the sub-images, and one for
the row above and the palette. Table 13 gives the groups.

.. table:: Table 13. MBIST groups (GROUPS = 8)

   =======  ======================================  ==========  ============
   Group    Macros, in parallel                     Cycles      Macro power
   =======  ======================================  ==========  ============
   G0       color cache and tables                  20,480      10.5 mW
   G1       window                                  2,560       16.0 mW
   G2       sub-images, row above, palette          2,560       12.8 mW
   =======  ======================================  ==========  ============

The groups take 25,600 cycles and the sequencer adds about 10 for set-up and
the change of group, so a run takes 25,610 cycles from the sequencer's start to
its done. This holds at every value of ``GROUPS``, because the cache sets G0's
length. G1 has the highest macro power at the default size, and the IR-drop
check runs with it. At 16 groups G0 reaches 18.5 mW and takes its place.

A collar sits at every macro's pins. During a run it drives address, controls
and data from its controller, with the one-bit background spread over the
word. In the cycle after each read it compares the read data with the expected
background and sets a sticky fail flip-flop on a mismatch. The fail flip-flops
are cleared at the start of each run. Read data passes to the unit without a
register, so the functional latencies gain no cycle, and the collar mux costs
about 50 ps in the functional paths.

A run starts on a rising level of ``test_mbist`` or on an MBIST_START write.
The pin enters a ``sync_2ff``, and its last-seen flip-flop resets low, so a pin
held high through a core reset starts a run after release. A run always covers
all three groups. At its end ``STATUS.MBIST_DONE`` is set with the fail flag and
the number of the lowest-numbered failing macro (0 when none fails), and the
test outputs show the same result while ``test_mbist`` is high. The
registers behind the test outputs are cleared when a run starts and while the
synchronized pin is low, so after the pin rises again they read 0 until the run
that the rise starts has ended. They are ANDed with ``test_mbist`` at the
port, so they read 0 at once when the pin is low. At the port they therefore
change only with the pin or at the start or end of a run, and hold each value
for at least four cycles, because the sequencer accepts no new start for four
cycles after a run. Decoding is blocked during a
run, a START that reaches the core during a run waits for it, a request that
meets a run is served by that run, and the cache is cleared after it
(section 6.5). The macros' contents are lost.

12 Test and scan
================

12.1 Scan
---------

Scan is full. Every flip-flop except the reset synchronizers' is a scan
flip-flop (``SDFHx1``, whose only output is inverted, so each chain inverts at
every stage). The flow swaps the flip-flops after the floorplan and stitches
the chains after global placement, by location. Once the clock tree is built,
it stitches them again in tree order, taking the flip-flops of each leaf net
together in nearest-neighbour order, so that most links join two flip-flops
on one leaf buffer and need no hold buffer. Such a link is repaired to 15 ps
of hold at the tree stage, every other endpoint to the flow's 20 ps. There are 16 chains: chains 0
to 14 on ``core_clk`` and chain 15 on ``fabric_clk``, on ``test_si[i]`` and
``test_so[i]``, each port behind a buffer. No chain crosses a clock, so none
needs a lockup latch. Chains of one clock differ in length by one flip-flop at
most, and none ends on a synchronizer's first stage. Each stitching writes
the chain order to ``scan_chains.txt`` in the flow's reports.

In scan, ``test_mode`` and ``test_se`` are high during shift, and the tester
holds both reset ports high during shift and capture. Shift runs at 100 MHz on
both clocks. In the RTL ``test_so`` is tied to 0 and ``test_si`` is unread. A
netlist simulation (``make scan-sim``) shifts a walking one and alternating
bits through every chain of the routed netlist and checks each chain's length
and inversion.

12.2 Testbench
--------------

The self-checking top-level testbench (``tb/skiff_wld_tb.sv``) is written from
this specification and the Skiff-WLD Interface by someone other than the RTL's
author. It compares the pixels, error codes and registers with the files that
the reference model made under ``tests/cases/``, and checks at every cycle that
the handshakes are forced while each reset is low and that the memory-test
outputs are 0 while ``test_mbist`` is low and hold four cycles. Table 14 lists
its runs, which ``design.json`` names with their plusargs.

.. list-table:: Table 14. Bench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=workload``
     - the ten ``wl_`` images, with ``pixels_per_cycle`` and
       ``copy_pixels_per_cycle`` (section 10.3), and the activity for power,
       then the three ``ph_`` images with ``literal_pixels_per_cycle``
   * - ``+test=transforms``
     - each transform alone and in every order, predictor modes 0 to 15 and
       one-pixel rows and columns, palettes of 1 to 256 colors with every index
       width, an index past the palette, and the encoder at methods 0 and 6,
       quality 0 and with exact alpha
   * - ``+test=cache``
     - caches of 1 to 11 bits, hits on entries never written and on entry 0, a
       cache in a sub-image, one group with an 11-bit cache, and a tag wrap (one
       image writes an entry and 200 later images must read it as empty), then a
       second wrap in which one image writes an entry and 40 later images
       read it as empty, twice
   * - ``+test=codes``
     - 2 and 8 groups, unused groups, mixed block sizes, simple, single-symbol
       and normal codes with and without run lengths, 12- and 15-bit codes, a
       2,048-pixel row, 65 entropy blocks a row with block rows entered on
       literals, hit runs on 15-bit green codes at eight groups, and a code
       with sparse lengths whose table build must stay within 6,559 cycles
       (``code_sparse_lengths_cycles``, the count of run P8's RTL plus 3%)
   * - ``+test=copies``
     - distances 1 to 64 with plane and linear codes, all 120 distance-map codes
       at widths 16 and 3, lengths of every prefix up to 4,096 at distance 8,192
       with window wrap, and a short copy right behind a longer one
       (write-combiner conflicts), four one-pixel copies behind a long copy
       (a waiting window write meets reads of its own macro), back-to-back
       copies with 25-bit length and 27-bit distance symbols, which take their
       extra-bit steps, at the full input rate (``copy_total25``), with
       ``copy_sweep_pixels_per_cycle``, then stretches of back-to-back one- and
       two-pixel copies at distances 1, 11, 12 and 8,192 and mixed, whose
       cycles over the allowance of table 7 give ``short_copy_cost``, and last
       a 1,024 x 1,025 image whose bottom row copies from one and two rows up
       with their first pixels past pixel 2^20
   * - ``+test=errors,faults``
     - every error code 1 to 8 with both streams closed after each, files that
       fill the table pool exactly at ``GROUPS`` = 8 and as computed for 4 and
       one that overflows it by two entries, beats with a hole in ``tkeep``, a
       low byte cleared, and partial and empty beats without ``tlast``
       (code 7), files cut inside the RIFF and ``VP8L`` size fields (code 8,
       IMAGE_SIZE 0), an ABORT in mid-decode (code 9), then a good image.
       Then ``faults``: an ABORT swept across the first beats, across the
       release of a START held by the cache clear, across the main image's
       start with a predictor and with a cross-color transform, and between the
       width and height fields, and a packet that ends within 7 bytes of a copy
       from before the first pixel (code 7) or over 8,192 pixels back
       (code 5), and bad copies queued behind a long copy, so that the engine
       checks them after the front end has found a later fault (a sub-image
       or entropy image over 4,096 blocks, a transform given twice, 12 cache
       bits, a copy past the image's end), and an ABORT while the copies before
       a packet's end wait in the engine and in each fabric cycle around the
       read past that end, which must close ``m_axis`` within 8 ``core_clk``
       cycles of the CTRL write's answer. Each point must end with one event,
       the right code, PIXELS equal to the pixels sent, and the input drained
       to ``tlast`` only when a beat was taken
   * - ``+test=stalls +seed=7``
     - random gaps on ``s_axis_tvalid`` and stalls on ``m_axis_tready``, input
       96% starved, then three files sent one beat every 100 cycles, so the bit
       window runs dry inside the code-length fields
   * - ``+test=resets +seed=3 +second_seed=11``
     - START and MBIST_START during a core reset, a fabric reset inside an
       ERROR response, each reset alone and both during input, during output
       and with the output held, and each at 16 offsets across a START crossing,
       all at the minimum length with an access in the first cycle after each
       reset. The second seed repeats the sequence at another phase of
       ``fabric_clk``
   * - ``+test=registers``
     - reset values, read-only and unmapped addresses, transfer sizes, ignored
       transfers, interrupt enables and clearing, commands while busy, several
       bits in one CTRL write, ABORT when idle and in mid-decode
   * - ``+test=mbist``
     - a run from MBIST_START with its cycle count, commands refused during it,
       a decode after it, then a run from ``test_mbist`` with the outputs held
       while the pin stays high, with ``mbist_window_start_ns`` and
       ``mbist_window_end_ns`` bounding group G1 (four cycles inside it) for
       the IR-drop analysis. Each run must take between 25,600 and 45,000
       cycles
   * - ``+test=mbist_fault +mbist_stuck=u_table_ram[1]``
     - the same with data bit 0 of ``u_table_ram[1]`` held at 1 in the macro
       model: fail flag and macro number 1 over AHB-Lite and at the pins, and a
       second run clearing the result when it is accepted
   * - ``+test=mbist_fault +mbist_stuck=u_window_ram[5]``
     - the same with ``u_window_ram[5]`` (macro 9), so that bit 3 of the
       reported macro number is tested

The races of the Skiff-WLD Interface, section 8, in which ``test_mbist`` rises
during a decode or together with MBIST_START, and a cache lookup right after an
MBIST run, are covered by ``+test=mbist_races``, which runs outside the twelve
bench runs (``make mbist-races``).

Sign-off runs the same bench on the synthesized and final netlists from random
and all-ones starts, and checks coverage and mutants. The project's own scripts
add a scan shift simulation through every chain, a four-state simulation
(Icarus) in which no control output is unknown after reset, the chain count,
and the MBIST cycle count on the routed netlist. Coverage counts 90% of lines
and branches over all runs together. Three default arms of state machines
whose codes cannot occur are excluded, with their reasons in the sign-off
configuration.

13 Budgets
==========

13.1 Timing
-----------

The symbol loop sets the floorplan of the prefix decoder. Table 15 gives its
budget at the slow corner (SS, 0.63 V, 100 C).

.. table:: Table 15. Symbol loop

   ===================================================  ========
   Item                                                 ps
   ===================================================  ========
   Clock period                                         1,250
   Setup uncertainty                                    -33
   Macro clock to ``rd_out``, 218 ps with 10% derate    -240
   Macro setup, 50 ps with 10% derate                   -55
   Clock arrival difference, macro to flip-flops        -20
   Left for logic, collar mux and wire                  902
   5% late derate on that logic and wire                -43
   Left before derate                                   859
   Planned: logic 700, collar mux 50, wire 73           -823
   Margin                                               36
   ===================================================  ========

The macro figures come from the platform's typical-only view with a 10% derate,
so they and the margin are estimates. The wire figure is for the 115 um of
section 4.2, scaled from 70 ps for 110 um. In run P6 the routed loop missed
by 31.5 ps at the slow corner, with 103 ps on the wire from one table macro's
read data to its first gate. In run P7, with the table columns turned and
critical nets on the upper layers, it meets with 44.3 ps at the slow corner.
The global-route estimate of this loop was 51 ps better than extraction in
P6, most of it on the table macros' read-data wires, so the flow's own SDC
raises the tables' late derate from 1.10 to 1.33, about 50 ps on the 218 ps
read. Every loop path starts at that read, so the margin reaches the paths
into the tables' addresses and those into the bit window and the prefix
decoder's registers alike. Paths that start at a register and end at a
table, such as the write data and the bit window's paths into the addresses,
get none, since the gap was on the read-data wires. Timed on P7's routed
database with its extraction, the flow SDC reads the worst path into the bit
window at -5.8 ps (+44.3 ps with the sign-off SDC) and the worst path into a
table address at +8.5 ps (+58.7 ps), while the bit window's worst path into a
table address keeps +189.2 ps (+139.2 ps under the former 50 ps of
uncertainty at the tables' clock pins). Sign-off does not use that SDC.

The table was not derived again for the turned columns of run P7. There the
address nets run to both column ends, and the upper tables' clock pins arrive
47.8 ps after the mean of the registers that their paths end at, against the
20 ps of the table (design review, finding D1). The loop meets because that
late clock gives the paths into the tables more time, while the paths out of
them keep 44.3 ps.

At the ports, after the external delay and the setup uncertainty, about 700 ps
remain from a west pin to its first register, about 750 ps from the last
register to an east pin, and about 1.35 ns each way on the AHB-Lite side. Every
west input enters a skid-buffer register at the edge, and every east output and
``s_axis_tready`` leaves one. The gates of ``fabric_rst_n`` are timed as
port-to-port paths, with 267 ps to reach ``hreadyout`` and ``hresp``. The
gates of ``core_rst_n`` on ``s_axis_tready`` and ``m_axis_tvalid`` are not
timed, and they need no bound. At the assertion, the registers behind the
gates reset to low at the second ``core_clk`` edge after the port falls and
hold both handshakes low from then on, whatever the gate does. Before that
edge the logic behind the ports still runs, so a beat can be seen on one side
only whether the gate has switched or not, and section 9 requires the SoC to
flush both streams with the reset. The gate's delay therefore changes no value
that either side keeps. At the release both gated registers are still held
low, which an assertion checks, so no clocked edge crosses these paths. In run
P7 the gate took 283 ps from pin to pin at the slow corner. The release
of ``core_rst_n`` has a whole cycle from ``core_reset_n`` to the core logic.
Hold has 8 ps of uncertainty at the fast corner, and the macros' 50 ps hold
needs buffers on their inputs (the repair line of table 6).

13.2 Area, cells and threshold voltage
--------------------------------------

The first synthesis gave 73,993 cells, 73,973 of them standard cells, against
the 50,000 planned, and the outline of section 4.1 is sized from it. At most
25% of cells are SLVT.

Synthesis keeps every register of the RTL and its state encoding, so that the
final netlist can be compared with the RTL register by register. The floorplan
step still removes registers that drive nothing (149 in run P7, such as the low
bits of ``table_builder.ends``), and the comparison accounts for them. A hook in the
synthesis front end (``flow/synth_keep.tcl``) marks every flip-flop to be kept,
which stops equal registers from being merged, maps the two case-table ROMs to
logic, which stops their address registers from moving to the data side, and
maps ``probe_last`` and ``after_multiply``, which load constants in some
bits, to library flip-flops at once, so that no later pass replaces those bits
with ties. No register in the synthesized netlist carries an initial value.
State
machines are not re-encoded. Together this costs 2,852 cells (3.8%) and 340 um2
at synthesis, and 25 flip-flops after the floorplan's dead-logic removal.

13.3 Power and IR drop
----------------------

Macro power is estimated at 39.3 mW (2.0 mW for each 256x128, 2.5 mW for the
2048x39, 0.8 mW for the 256x32), and logic and clock at about 40 mW. Both are
estimates. The static IR drop must stay within 3% of the supply on each rail
(19 mV at 0.63 V), measured from the M9 supply pins, in ``func`` and with the
heaviest MBIST group running (G1 at the default size). This is the block's
share, and the SoC's drop to those pins adds to it. Run P7 gave 106.7 mW on
the workload and 6.51 mV of drop on VDD (0.93% of the typical corner's 0.70 V,
1.03% of 0.63 V) and 6.36 mV on VSS, and 107.2 mW and 6.39 mV over group G1 of
the MBIST run. Both are estimates, since the SRAM views
are typical only and their power is the figure above.

13.4 Memory BIST
----------------

A run of 25,610 cycles uses 57% of the 45,000-cycle limit, which leaves 43%.
