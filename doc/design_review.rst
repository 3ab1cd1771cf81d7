================================================
Skiff-WLD WebP Lossless Decoder: Design Review
================================================

1 Review
========

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it: areas and pin counts against the floorplan,
budgets across boundaries and corners, clock and power plans, and the design's
own hazards. Findings R1 to R10 (serious) and M1 to M5 (minor) came from that
review. Cases 1 to 4 came from a second reading of the plan and the
requirements, in which nothing was run. Each fix below is in the Skiff-WLD
Specification or Interface. The last column names the bench run (Skiff-WLD
Specification, table 14, with its plusargs), sign-off check or script that
shows the fix holds, and says plainly where that check has not yet been run.
Measured figures are from the sign-off bench run on commit fbda446.

2 Findings
==========

Table 1 lists every finding with its failing case, severity, fix and cover.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 1,024 table entries fixed to each group, a photograph with one group
       and a 10-bit cache needs about 818 entries before any cache symbol, while
       seven eighths of the table space sits idle.
     - serious
     - One pool of ``GROUPS`` x 1,024 entries shared by every code of the image,
       each table aligned to its size. Overflow beyond the pool is error code 6,
       a limit of the specification's own.
     - ``+test=cache`` (``pool_cache11``: one group, 11-bit cache),
       ``+test=errors`` (``pool_overflow``), ``+test=codes`` (12- and 15-bit
       codes), and the pool use of each workload image from the reference
       model (Specification, table 12)
   * - R2
     - Inverse transforms applied in bitstream order. A residual of
       (0, 0, 64, 0) with red-to-blue 32, read as subtract-green, predictor,
       cross-color, gives blue 128 instead of 64.
     - serious
     - Inverses are applied in reverse of the order read.
     - ``+test=transforms`` (each transform alone and every order)
   * - R3
     - A window read and a write meet on one macro at the same edge. At copy
       distance 38 every word collides, and the copy runs at 0.8 pixels a cycle.
     - serious
     - Reads win, and a finished word waits in a one-word write combiner
       until its macro is free of reads.
     - ``+test=copies`` (distances 1 to 64, lengths to 4,096, a short copy
       right behind a longer one). ``+test=workload`` gave
       ``copy_pixels_per_cycle`` 0.9995, below the 1.0 goal (Specification,
       section 8.4)
   * - R4
     - Literals take three or four cycles, so a mix of 65% literals, 25% hits
       and 10% copied pixels gives 0.44 pixels a cycle.
     - serious
     - The sustained workload (screen captures and interface graphics) is
       defined, with its mix and the rate derived from it. Literal-heavy images
       are characterized apart.
     - mix and derived rate 0.864 from ``python3 model/workload.py``.
       ``+test=workload`` gave ``pixels_per_cycle`` 0.648 against the 0.5
       goal, and ``+test=literals`` gave ``literal_pixels_per_cycle`` 0.230
   * - R5
     - The kit's SRAM models OR a write into the old contents and start
       unknown, so March C- reads unknown after w0, and the window, row buffer
       and tables corrupt on rewrite.
     - serious
     - The project's own model of each macro overwrites on a write and is
       unknown at start and after an idle cycle. It is used in every simulation
       and in sign-off.
     - every bench run uses the project's models, and ``+test=mbist`` (25,622
       cycles from the AHB-Lite write to ``irq``), ``+test=mbist_fault``,
       ``+test=workload`` and ``+test=copies`` (window wrap). Every run passes
       on the synthesized and routed netlists (sign-off gatesim, run P6)
   * - R6
     - At reset edges, ``s_axis_tready`` from a synchronously reset register
       stays high up to a cycle after ``core_rst_n`` falls and a beat is lost,
       an access just after ``fabric_rst_n`` rises hits logic still in reset,
       and a START just after ``core_rst_n`` falls is answered OKAY and dropped.
     - serious
     - Resets released synchronously by the SoC. The reset level forces the
       port handshakes at once. Each reset reaches the other domain through a
       synchronizer, START during a core reset gets ERROR, and the remaining
       window before the reset is seen has a defined outcome.
     - ``+test=resets`` (each reset alone and both, mid-traffic, at the
       minimum length, an access in the first cycle after each, START and
       MBIST_START during core reset), and the bench's per-cycle check of the
       forced handshakes
   * - R7
     - ``test_se`` held constant in every mode, so its fan-out to the scan
       enables and the capture paths are never timed.
     - serious
     - ``test_se`` is free in ``shift`` with the 4 ns input delay.
     - sign-off timing in ``shift``, run P6: setup +1.80 ns, hold +11.1 ps
   * - R8
     - Memory-test outputs with a 4 ns budget cannot meet a 1.25 ns clock, and
       without a delay they are unconstrained.
     - serious
     - The outputs change only at the start and end of a run and hold four
       cycles, and are timed with the 4 ns budget and a four-cycle multicycle
       path.
     - bench check of the four-cycle hold in ``+test=mbist`` and
       ``+test=mbist_fault``. Sign-off timing in ``mbist``, run P6: the
       outputs meet their budgets; the mode's only miss is the symbol loop
   * - R9
     - The symbol loop had no room for the 5% late derate. 750 ps of logic
       becomes 787 ps and leaves 0 to -25 ps with 170 um of wire.
     - serious
     - Derate in the budget. The upper table macro of each column is mirrored
       so the address pins meet at mid-column, and the decoder sits at
       mid-height, which cuts the wire to about 115 um.
     - sign-off timing, run P6: the loop misses by 31.5 ps at the slow
       corner (30 endpoints) and meets at the typical and fast corners. Open
   * - R10
     - Code lengths for the table build (2,328 of 4 bits for green with the
       largest cache) had no storage, flip-flops for them push utilization to
       57%, and about 2,600 hold buffers on macro inputs were not counted.
     - serious
     - Code lengths are staged in ``u_window_ram[0]`` while codes are read, and
       the cell estimate has a repair line.
     - first synthesis (73,993 cells, flat, so no split by unit), and placed
       utilization from the floorplan check script in CI
   * - M1
     - A bundled palette (eight pixels in each decoded pixel) needs eight
       palette reads, not one.
     - minor
     - One read for each output pixel, and the decoder stalls while pixels are
       expanded.
     - ``+test=transforms`` (palettes of 1 to 256 colors at every index
       width)
   * - M2
     - Sub-image macro 3 serves the entropy-group and predictor-mode lookups
       from both ends of the pipeline.
     - minor
     - A word buffer at each end, and the front end wins a conflict.
     - ``+test=codes`` (``groups_mixed_blocks``: entropy, predictor and
       cross-color images of different block sizes), ``+test=transforms``
   * - M3
     - The macro power total read 35.3 mW instead of 39.3 mW, and at 16 groups
       G0 (18.5 mW) outweighs G1.
     - minor
     - Total corrected. The IR-drop check runs with the heaviest group for the
       chosen ``GROUPS``.
     - IR-drop run over group G1 of ``+test=mbist``, run P6: 0.91% against
       3% (an estimate, with typical-only SRAM views)
   * - M4
     - A cache hit on an entry never written reads zero, and the reference
       decoder then inserts zero at index 0, which the plan skipped.
     - minor
     - Entry 0 is kept in a register, and entries carry a generation tag so a
       new image needs no clear.
     - ``+test=cache`` (``cache_unwritten``, ``cache_only_zero``, and the
       images of the tag-wrap sequence)
   * - M5
     - Macro halos were not stated, and the kit's default of 10 um fits the
       outline in neither direction.
     - minor
     - 2 um halos, abutted columns and channels of 28.3 um.
     - floorplan check script in CI (2 um halos, six channels of 28.3 um)
   * - 1
     - The 7-bit generation tag wraps and the cache is never cleared, so after
       127 more caches, after a core reset or from power-up contents, a lookup
       of an unwritten entry can match a stale tag and return an old image's
       pixel instead of zero.
     - serious
     - Tag 0 means empty and is never given to an image. After a core reset,
       after an MBIST run and at every wrap, all 2,048 entries are written with
       tag 0 before the next cache is used. Entry 0's register is cleared at
       every image start.
     - ``+test=cache`` (one image writes an entry, 200 later images must read
       it as empty), and every run's first lookups after reset against macro
       models that start unknown. A lookup right after an MBIST run has no
       run yet. Gate-level runs from random memory contents pass (sign-off
       gatesim, run P6)
   * - 2
     - A cache hit with a green code longer than the 8-bit root takes two table
       reads, so a run of such hits gives 0.5 pixels a cycle against the
       required one.
     - serious
     - Each code with codes over 8 bits gets a single-level table as wide as
       its longest code whenever the pool has room. When the pool runs short
       the code falls back to a second level, and that two-cycle case remains
       open, listed as a miss of the one-pixel-a-cycle requirement.
     - ``+test=codes`` (12-bit codes on a full root, 15-bit codes on an 8-bit
       root), ``+test=cache`` (``pool_cache11``). Open: ``+test=workload`` gave
       ``copy_pixels_per_cycle`` 0.9995, below 1.0
   * - 3
     - A reset of one domain asserted asynchronously into the other's
       synchronously reset logic can reach flip-flops inside their setup
       window, giving an illegal ERROR response (``hresp`` high with
       ``hreadyout`` high) or an OKAY for a START that is dropped.
     - serious
     - Each cross-domain ``reset_sync`` is followed by a ``sync_2ff``, and the
       other domain's logic uses only its output. The minimum reset lengths
       cover the added stages.
     - ``+test=resets`` (16 offsets across a START crossing for each reset,
       at two phases of ``fabric_clk``). Sign-off crossing check passes in
       every mode (run P6)
   * - 4
     - The reset ports had no external delay, so a late release can let near
       flip-flops leave reset a cycle before far ones, and a beat accepted in
       the first cycle can reach logic still in reset.
     - serious
     - ``core_rst_n`` has a 0.5 ns input delay on ``core_clk`` and
       ``fabric_rst_n`` 1.1 ns on ``fabric_clk``. The release is timed to every
       endpoint in ``func`` and ``mbist``, without a false path.
     - ``+test=resets`` (an access in the first cycle after each release).
       The placement run missed the port-to-flip-flop release by 103 ps, which
       led to the release register of section 3. Sign-off timing in ``func``
       and ``mbist``, run P6: the releases meet at every corner

3 Changes since the review
==========================

The following changes were made after the review, while the RTL and the flow
were written. They are in the Skiff-WLD Specification:

* ``core_rst_n`` passes one register (``core_reset_n``) before the core logic,
  which leaves reset one cycle after the port, while the stream handshakes
  follow the port level (Specification, section 2). The reason is the release
  path of finding 4, from the port (500 ps budget) to about 9,000 flip-flops,
  which missed by 103 ps at placement.
* ``test_mbist_done``, ``test_mbist_fail`` and ``test_mbist_macro`` are ANDed
  with ``test_mbist`` at the port.
* The table pool places roots upward and second-level tables downward, and the
  reserve for a full-width root is 640 entries a code (Specification,
  section 6.3).
* Copies at distances up to 11 come from a recent-pixel file of 11 pixels
  (Specification, section 6.4).
* Back-to-back columns abut, and the six channels are 28.3 um wide in an
  outline sized from the first synthesis (Specification, section 4).
* The SDC drops the timing of ``core_rst_n`` to ``s_axis_tready`` and
  ``m_axis_tvalid``, which carry only the asynchronous assertion (Specification,
  section 13.1).

4 Review of the changes
=======================

The changes of section 3 were reviewed in the same way, by working concrete
cases through them against the requirements and the plan. Reset sequences,
copies at distances 1 to 12, the memory-test outputs in each mode and the
outline geometry held. Table 2 lists the faults that were shown. Nothing was
simulated or run for this review, and the allocation cases rest on the
reference model's functions and an arithmetic copy of the table builder.

.. list-table:: Table 2. Findings on the changes
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - The 640-entry reserve is charged for every code not yet read, so green
       tables are refused wide roots when the pool has room. Three groups whose
       green codes reach 9 bits use 2,210 of 8,192 entries, yet the first green
       code gets an 8-bit root, and runs of hits on 9-bit codes take two reads.
     - serious
     - Open. The reserve should count groups not yet read rather than codes, in
       the reference model and the table builder together.
     - A cache case with three groups and hit runs on 9-bit codes: not yet
       written
   * - C2
     - The table builder rounds roots to 8-entry words and aligns second-level
       regions, which the reference model does not. At ``GROUPS`` = 4 a
       four-group file that fits the model exactly (1,800 entries) overflows in
       the RTL at 1,808, so the RTL reports code 6 where the model expects a
       decode.
     - minor
     - Open. The model and section 6.3 must take the RTL's rounding, or the
       RTL must pack as the model does.
     - A boundary case in ``+test=errors``: not yet written
   * - C3
     - The false path from ``core_rst_n`` to the stream handshakes leaves the
       speed of the assertion unchecked.
     - minor
     - Kept. At the assertion the logic behind the port enters reset two edges
       later, so the gate has more than a cycle. A bound of about 700 ps on the
       gate alone would check it and is not yet written.
     - The release assertion in every bench run; no timing check of the
       assertion
   * - C4
     - The outline was sized from 8,281 um2 of cells, but synthesis gave
       8,862 um2, so the routed utilization estimates at 52.7%, not 52%. P4
       is already at 51.6% before the clock tree and hold buffers.
     - minor
     - The outline stays at 813 rows. At 818 rows the die would be
       353.376 x 220.86 um, which gives 52.0%.
     - Run P6: 52.7% at the routed database, within the floorplan check's
       46% to 53%

5 Changes after run P6
======================

Run P6 missed setup in the symbol loop, clock slew on the gated MBIST tree,
slew at the fast corner and the register-by-register comparison with the RTL.
The following changes went into run P7. They are in the Skiff-WLD
Specification, sections 4.2, 4.3, 5.1, 13.1 and 13.2:

* The two table columns are turned, so that their read data meets at
  mid-column and their address and clock pins lie at the column ends. The plan
  has every column meet by its clock and address pins.
* The global router assigns layers by resistance.
* Clock leaves that span more than 60 um are cut into groups, each driven by a
  copy of the leaf buffer.
* Synthesis keeps every register of the RTL and its state encoding.
* The flow's own SDC gives repair 50 ps more setup uncertainty at the table
  macros' clock pins. Sign-off does not read it.

6 Review of the changes after P6
================================

These changes were reviewed as before, by working concrete cases through them
against the requirements and the plan, this time with P7's routed database
and sign-off reports, which were queried with OpenSTA on the extracted
parasitics at the slow and fast corners. Hold at the table inputs, the MBIST
collar paths in ``mbist``, the cut MBIST leaves (27 ps of spread over the gated
registers, 27.0 ps of slew at TT), routing at the column ends (no overflow, no
router violation, the free M7 tracks kept), the orientations of table 4 and
the cost of the synthesis settings held. Gate simulation, equivalence and the
scan shift were not run again for the review, and the typical corner was not
timed by it. Table 3 lists the faults that were shown.

.. list-table:: Table 3. Findings on the changes after P6
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - Section 5.1 requires each macro clock pin to arrive within 20 ps of the
       flip-flops of its loop. In P7 at the slow corner the upper table
       macros' clock pins arrive at 461.5 and 461.1 ps, 47.8 ps after the mean
       of the 390 registers their paths end at (413.7 ps), and 27 ps after the
       latest of them. Their clock buffer copies are fed from a trunk in
       channel B and placed beside the pins at the north edge, about 190 um
       away, so that stage takes 95.7 ps against about 40 ps for a leaf.
     - serious
     - Open. Timing meets in P7, since the late capture helps the loop's
       paths into the tables and the paths out of them keep +44.3 ps. The
       macro clock buffer must be fed from the trunk nearest the pin, and the
       clock report must give each macro's arrival against its loop and fail
       over 20 ps.
     - Not yet covered; measured by OpenSTA on P7 only
   * - D2
     - The flow SDC's 50 ps margin applies only where a table macro
       captures. The loop's paths from the tables into flip-flops
       (``u_table_ram[1]`` to ``u_bit_reader.window_q[64]``, +44.3 ps) get
       none, and the table write and collar paths get margin they do not
       need.
     - minor
     - Open. The margin belongs on the loop's capture registers as well. The
       specification now says which paths it reaches.
     - P7 sign-off timing
   * - D3
     - The loop's slack was quoted as +58.7 ps, which is its worst path into a
       table address. Its worst path is ``u_table_ram[1]``'s ``rd_out[108]``
       to ``u_bit_reader.window_q[64]`` at +44.3 ps.
     - minor
     - Corrected in the specification, the README and the run log.
     - P7 sign-off, ``timing/func/SS/setup.rpt``
   * - D4
     - Table 15 of the specification was not derived again for the turned
       columns. Its wire line refers to 115 um of section 4.2, and its 20 ps
       arrival line is exceeded (D1).
     - minor
     - The specification now gives P7's measured figures beside the table.
       A new derivation follows the fix of D1.
     - Specification, section 13.1
   * - D5
     - Synthesis keeps every register, but the floorplan step removes 707
       unused instances, among them 149 registers with no load
       (``table_builder.ends``, ``prefix_decoder.descriptors``,
       ``group_tracker.buffer`` and others). The final netlist holds 9,254
       flip-flops against 9,403 synthesized. These and the constant-loading
       registers are dead RTL bits.
     - minor
     - The specification now says that unloaded registers are removed. The
       RTL is frozen, so the dead bits are listed for an RTL change.
     - P7 sign-off ``rtl`` and ``equiv`` (both pass)
   * - D6
     - The synthesized netlist keeps ``(* init = 1'b0 *)`` on the nine
       constant-loading register bits. A tool that honoured it would start them
       at 0, not unknown. The final netlist has none.
     - minor
     - Open. Sign-off's gate simulation from random starts passes on both
       netlists. The attribute should be removed after mapping.
     - P7 sign-off ``gatesim``
   * - D7
     - The IR drop was quoted as 0.93%, which is 6.51 mV against the typical
       corner's 0.70 V. Against the 0.63 V of the limit's statement it is
       1.03%.
     - minor
     - The specification now gives the drop in mV with both ratios.
     - P7 sign-off ``ir``
   * - D8
     - P7's floorplan check, at its own commit, failed its column-pair item
       for the turned table columns.
     - minor
     - The check now compares the first read-data pins of the table columns
       (fails on P6, passes on P7), and the run log records the failure.
     - Floorplan check on P6 and P7; run log, table 12

7 Closure findings
==================

Table 4 gives each open finding of the earlier reviews and of the closure work
with the test or run that now covers it. Run P9 is the clean build of
202dba8, which carries the closure changes up to the one-step copy (the run
records give P8, which was cut off, and P9). The changes after 202dba8 (the
one-step copy, finding B1 and the SRAM branch sizing) have not yet been built
through routing. Section 8 gives the reviews of the loop changes.

.. list-table:: Table 4. Closure findings
   :header-rows: 1
   :widths: 8 42 25 25

   * - No.
     - Finding and state
     - Change
     - Test or run
   * - B1
     - Closed. A copy's reach was compared with the low 20 bits of the 21-bit
       image position, so in an image of more than 2^20 pixels a valid copy
       whose first pixel lies at a position p of 2^20 or more, with a distance
       over p - 2^20, ended the decode with code 7. The comparison now takes
       the whole position.
     - ``rtl/backref_engine.sv``
     - ``copy_large_1024x1025`` in ``+test=copies``, which stopped with code 7
       after 1,048,574 of its 1,049,600 pixels before the change; passes on
       P10's netlists in sign-off's gate simulation
   * - C1
     - Open after three attempts. Runs of cache hits on green codes longer
       than the root take two table reads a pixel, and
       ``copy_pixels_per_cycle`` is 0.9168 with ``wl_swatches_64x64``. Three
       designs that read every green code once reach 1.0000 in the bench, but
       miss the loop at placement by 196 to 481 ps, against -112.9 ps for the
       frozen decoder (section 8, Table 5).
     - None kept. The token queue grew from four to five entries, which
       removed the one-cycle gap after a full queue.
     - ``+test=workload`` (figure), ``code_15bit_groups8`` in ``+test=codes``;
       trials T3, T4 and T6; listed in the sign-off pending list
   * - C2
     - Closed. The reference model now packs the pool as the table builder
       does: roots start and end on whole words of eight entries, and each
       code's second-level region is aligned to its largest table and to a
       word (Specification, section 6.3).
     - Model only; the RTL is unchanged
     - ``pool_exact_8``, ``pool_over_8`` and ``pool_exact_4`` in
       ``+test=errors``; ``pool_exact_8`` failed with code 6 before the change
   * - C3
     - Closed by a written reason. The registers behind the gates reset to low
       at the second edge after the port falls, and a beat seen on one side
       only before that edge is flushed with the reset on both streams, so the
       gate's delay changes no value that either side keeps (Specification,
       section 13.1). P7's gate took 283 ps at the slow corner.
     - SDC comment and specification; the false path stays
     - Release assertion in every bench run; no timing check of the assertion
   * - D1
     - Closed on run P9. Each SRAM clock buffer copies the nearest leaf of the
       register tree, up to three levels higher where the estimate shows it
       late. The tree step's estimate left ``u_table_ram[1]`` at +34.7 ps, but
       on the routed layout every SRAM is within 20 ps at the slow corner
       (``u_table_ram[1]`` +6.4 ps, worst ``u_subimage_ram[3]`` -19.2 ps).
     - ``flow/cts_repair.tcl``; the ECO stage resizes a branch over 10 ps
     - Clock report on P9 at the slow corner, which fails over 20 ps (it
       failed on P7 at +46.8 and +46.4 ps); on P10 and P10E every SRAM is
       within 20 ps (worst ``u_cache_ram`` -12.9 ps), and on P12 (release
       1.0) from -5.9 to +11.9 ps
   * - D2
     - Closed. The flow SDC's margin is now a late derate of 1.33 on the table
       macros' read, so it reaches every loop path that starts at the read
       data, into the bit window as well as into the tables.
     - ``constraints/flow.sdc``
     - Run P8
   * - D6
     - Closed. The two constant-loading registers are mapped to library
       flip-flops inside the synthesis hook, so no init value is needed to
       keep them. The first mapping inverted D and drove the register's net
       from QN, so each cell held the inverse of its RTL register, and P9's
       ``rtl`` check found 267 registers differing. The cell's D is now the
       next state, with an inverter on QN, as for every other register.
     - ``flow/synth_keep.tcl``
     - Run P8's synthesized netlist holds no init attribute; sign-off ``rtl``
       failed on P9 and passes on P10's synthesized netlist alone and on
       P10 and P10E
   * - E7
     - Closed. A beat whose ``tkeep`` is not contiguous from bit 0, or a
       partial beat without ``tlast``, ends the decode with code 7
       (Specification, section 8.2). The frozen RTL read such beats with the
       missing bytes as zero.
     - ``rtl/bit_reader.sv``, ``rtl/header_parser.sv``
     - ``keep_hole``, ``keep_low_clear``, ``keep_partial``, ``keep_empty`` in
       ``+test=errors``
   * - E8
     - Closed. A file that ends inside its size fields gives code 8, and
       IMAGE_SIZE reads 0 unless both size fields were read whole. A file cut
       inside a tag with a wrong byte present gives code 1, as in the model.
     - ``rtl/header_parser.sv``
     - ``trunc_size_6``, ``_8``, ``_18`` and ``_20`` in ``+test=errors``
   * - L1
     - Closed. Assertions in every bench run: a copy taken into an empty back
       end has its first pixel read 6 cycles after its distance entry arrives,
       and a cache lookup returns the pixel resolved in the cycle before it.
       Each was seen to fail on a bad edit of the RTL.
     - ``rtl/backref_engine.sv``, ``rtl/color_cache.sv``
     - Every bench run
   * - S1
     - Closed, and routed in P10. Length and distance entries carry
       the code length plus the extra bits, so each extra-bit field is
       consumed in its symbol's cycle and a copy takes its two table reads
       (``short_copy_cost`` 1.9531 to 0.9844). Copies in an image with an
       entropy image, and fields of over 15 bits in all, still take steps
       (Specification, section 8.4). With an entropy image a stretch of
       short copies takes 1.4795 times its cycles, and copies and hits run at
       0.9793 pixels a cycle.
     - ``rtl/prefix_decoder.sv``, ``rtl/table_builder.sv``,
       ``rtl/bit_reader.sv``
     - Short-copy stretches and ``copy_total25`` in ``+test=copies``; trial T7
       at placement (-136.3 ps against -112.9 ps); routed in P10, where the
       symbol loop meets setup by +6.1 ps at the slow corner (+59.7 ps in P9),
       in P11, and in P12 by +36.6 ps; ``+test=copy_rate`` (``make entropy-rate``, which fails
       on the entropy-image file)
   * - H1
     - Closed in P17. P10 missed hold by 1.07 ps at the fast corner on one
       MBIST address path into ``u_table_ram[3]``. A hold ECO stage swaps
       cells on such paths for slower threshold variants without rerouting,
       skipping cells under 20 ps of setup slack, and brought P10 to
       +0.08 ps (P10E). The hold buffers (9,758 on P10, 5,730 of them on scan
       paths) were counted by class. The chains are now stitched again along
       the clock tree (record H1), which took the hold buffers to 4,296 in
       P13 and 4,100 in P16 (330 on scan paths), against 7,366 in P7. P16's
       hold, +5.2 ps, was under P7's +5.7 ps; the stage now aims at 12 ps,
       and P17 reads +10.8 ps on the same layout.
     - ``flow/eco_hold.tcl``, ``make flow-eco-hold``, now part of ``make
       signoff``; ``flow/scan_restitch.tcl`` (stitching in tree order)
     - P10 and P10E sign-off; ``make hold-buffers`` on P10E; P11, the
       clean ``make signoff`` of f93fcb0 with the stage, +0.08 ps; P12, the
       clean ``make signoff`` of d4cdd83, +9.4 ps before the stage, which
       swapped nothing, with 9,240 hold buffers (5,408 on scan paths); P13
       (+9.9 ps, 4,296 buffers); P16 (+5.2 ps, 4,100); P17 (+10.8 ps,
       4,100, 18 swaps; ``make hold-buffers`` on its final database)
   * - M91
     - Closed. A table-build cycle budget catches the timing-only mutant.
     - Testbench
     - ``code_sparse_lengths`` in ``+test=codes`` (6,368 cycles, budget 6,559)
   * - M110
     - Closed by proof. The same mutant is number 112 in the draw of the
       RTL with the one-step copy. It sets ``assemble_valid`` instead of
       clearing it on a reset or flush (``rtl/backref_engine.sv``, line 701).
       In the two cycles that follow, the engine's idle is low, and when the
       last assembled pixel ended a word the mutant writes that word to its
       window macro again. A 10-step induction over the engine and its copy
       shows that every other engine output and every later macro access
       match, and that neither the engine nor staging reads the rewritten
       word before both copies have written it again. An equivalence proof of
       the header parser and core control shows that back_idle is not used in
       the cycles where it can differ, so no status, interrupt, event or done
       and busy timing changes. The engine proof rests on three properties of
       its neighbours, each proved on the RTL. The first token after a flush
       or reset is an image token (decoder front). Staging is used only while
       the engine is idle. The table builder reads only staging words that
       the code reader wrote after the second cycle that follows a flush or
       reset, except for the read that it issues in the cycle of the flush
       that stops it. That read reaches the macro one cycle after the flush
       and finds a word staged before it. The engine proof first assumed no
       such read, and a cover now reaches it (an abort during a scan), so the
       engine proof allows it when the word was staged before the flush. The
       staging properties are proved by a 6-step induction over the decoder
       front and the engine, with the rest of the back end reduced to a free
       term in back_idle. A 4-step induction over the window's MBIST
       controller shows that March C- writes every word before it reads it,
       so the memory test does not depend on the old window contents. Every
       proof starts from the state with all registers at zero and takes the
       reset as a free input.
     - None to the RTL; proofs in ``formal/m110/``
     - ``make formal-m110``, 36 min in all from a clean checkout: engine
       induction 55 s, covers of the idle difference and the extra write 5 s,
       token order 47 s, parser equivalence 228 s, staging induction 14 s and
       covers 25 min, March C- induction under 1 s and cover 253 s
   * - M26
     - Closed. The fault run on ``u_window_ram[5]`` is one of the twelve bench
       runs, in place of the extra run.
     - Testbench
     - ``+test=mbist_fault +mbist_stuck=u_window_ram[5]``
   * - MB1
     - Closed by a run after release 1.0. The races of the Skiff-WLD
       Interface, section 8, with ``test_mbist`` (rising during a decode,
       with MBIST_START at 0 to 12 ``fabric_clk`` cycles before or after the
       pin, and with START around the pin), and a decode right after a run,
       behave as the interface gives: one run and one MBIST_DONE event in
       every trial, and the first input beat no earlier than the cache clear
       allows. March C- ends on a write of 0, which is tag 0 and reads as
       empty, so matching pixels alone would not show the clear. The first
       beat's timing is what covers it.
     - Testbench only (RTL unchanged)
     - ``make mbist-races`` (``+test=mbist_races`` on the RTL, not one of the
       twelve bench runs), 3 minutes; seen to fail with a longer clear and
       with no synchronizer delay allowed
   * - MB2
     - Closed by documentation. The specification said the test outputs
       change only when a run starts or ends and are ANDed with
       ``test_mbist``. When the pin is lowered after a run and raised again
       during a decode, that reading shows the previous run's result until
       the new run starts, and the RTL shows 0 from the moment the pin rises,
       since the registers are cleared while the synchronized pin is low. The
       RTL's behaviour is kept, because a result shown after a new rise would
       read as that run's. The specification (section 11) and the interface
       now give it.
     - Specification, section 11; interface, test ports
     - ``+test=mbist_races`` (``make mbist-races``), case a, checks that
       ``test_mbist_done`` reads 0 while the run waits for the decode; seen
       to fail once with the previous result expected

8 Reviews of the loop changes
=============================

Two changes of the symbol loop were tried in the closure work and reviewed as
the plan was, each by working concrete cases through the requirements and the
changed specification. Neither review simulated anything. The pool cases rest
on the reference model and on an arithmetic copy of the table builder, the
group-tracker counts on a copy of its logic in Python, and the window-fill
counts on a cycle model of the bit reader. The trials are T3 to T7 of the
run records. The one-read green decoder was not adopted, since three
different designs of it missed the loop's timing at placement. The one-step
copy was reviewed twice, first on top of the one-read decoder and then on the
frozen decoder, where it was adopted. Findings that also hold for the frozen
design are marked as such.

The first change decodes every green code in one table read. Roots are at
most 8 bits, a green code's longer codes sit in a sorted table right after
its root, and each group's first codes and table offsets are held in
registers, so the length of the next green code is found before its read.
Table 5 gives the findings.

.. list-table:: Table 5. Findings on the one-read green decoder
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - The sorted table after the green root pushes the next root to the next
       256-entry boundary. A group with a green code of 255 symbols of 8 bits
       and two of 9, red and blue codes of 256 symbols of 8 bits, one alpha
       symbol and a 40-symbol distance code takes 1,280 entries. Seven such
       groups need 8,448 of 8,192 entries and stop with code 6, inside the
       eight-group limit; four need 4,104 of 4,096 at ``GROUPS`` = 4.
     - Fault
     - Place the sorted table at the bottom of the downward regions, aligned
       to a word, and take the offsets from that address
     - None; the change was not adopted
   * - G2
     - The path from the group registers through the window shift, 14 length
       compares, the offset select and add and the macro select to the table
       address has about 40 gate levels and no line in Table 15.
     - Risk
     - Hold the head group's values in registers a cycle ahead, keep one
       start register, add the sums beside the compares
     - Placement: T4 -480.7 ps; with the proposed fix (T6) -196.2 ps,
       still about 80 ps short on the path from the table read
   * - G3
     - 200 bits a group, 1,600 flip-flops at eight groups, against about
       1,200 um2 of room under the largest outline the goals allow.
     - Risk
     - Synthesize and check against the outline goal
     - Synthesis: T4 +1,373 um2 over the frozen design, T6 +2,420 um2 and
       53.6% of the core, over the floorplan check's 53%
   * - G4
     - Also in the frozen design. The group tracker holds one entropy-image
       word and fetches on a miss, so each new word costs about 3 cycles in a
       run of cache hits. A 2,048-pixel-wide hit run with 4-pixel blocks
       reads 0.977 pixels a cycle (387 stall cycles in 16,384 pixels), 0.994
       with 16-pixel blocks.
     - Fault
     - Closed by the group tracker change (section 9): a queue of eight
       filled up to three groups a cycle covers a word read
     - ``+test=copy_rate`` (``make entropy-rate``): 4 group waits in the hit
       runs of the four-group file, 1.0000 pixels a cycle
   * - G5
     - Also in the frozen design. In an image with an entropy image, the
       distance extra-bit step waits for the group queue to refill after the
       length, so a copy costs about 10 front-end cycles, not the 4 of the
       steps.
     - Documentation
     - Specification, table 7 and section 8.4; the group tracker change
       (section 9) brings a copy to 4 cycles
     - ``+test=copy_rate`` (``make entropy-rate``)
   * - G6 to G9
     - Section 6.3 of the change gave 109 bits a group where the RTL held 200,
       stated the length rule with the wrong bound (lengths 1, 2, 2: the
       bits 01 met the rule for lengths 1 and 2), and left section 1, the
       case index, table 12 and section 10.4 stale. An all-long green code
       also writes a 256-entry root that is never read.
     - Documentation
     - With the change, if adopted
     - None

The second change consumes each extra-bit field in the cycle of the symbol
whose prefix it follows. Length and distance entries carry the code length
plus the extra-bit count, the next table address is selected late by that
total, and the extra-bit values are taken from registers outside the loop.
Table 6 gives the findings of its first review, on top of the first change,
with what the version on the frozen decoder (T7) did about each.

.. list-table:: Table 6. Findings on the one-step copy
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K1
     - The bit reader takes a beat only while it holds fewer than 64 bits, so
       with totals near 31 the window often lacks the code's longest total
       plus 15 bits and the copy falls back to the extra-bit step. With a beat
       always waiting, one-pixel copies whose codes reach totals of 25 and 27
       cost 2.11 cycles, and 2.34 with a 15-bit length code and 10 extra bits.
     - Risk
     - Totals limited to 15 in T7. At the full input rate every cycle then
       starts with at least 34 bits, and the shortcut needs at most 30
     - ``copy_total25`` in ``+test=copies``
   * - K2
     - The late path from the read data gains about three levels: a 32-input
       select by the total, a class select before the distance address, and
       a shift choice that waits on the link compare. At 36 to 46 ps a level
       at the slow corner that is over 100 ps against 36 ps of margin.
     - Risk
     - Drop the link term from the shift choice, register the step and
       window reach as one enable, or limit the shortcut to totals of 15
     - Placement: T5 -517.1 ps; T7, with the link term dropped, enables from
       registers and totals of 15, -136.3 ps against -112.9 ps without the
       change. A routed run has not yet been made
   * - K3
     - Back-to-back one-pixel copies run at 0.5 pixels a cycle even at two
       cycles a copy, and the change dropped that case from section 8.4.
     - Documentation
     - Section 8.4 states how the requirement is read: pixels inside a copy
       at one a cycle, each symbol at one a cycle
     - None
   * - K4
     - Also in the frozen design: copies in an image with an entropy image
       cost about 10 front-end cycles (finding G5). Only one workload image
       has such copies (48 of 1,359 copies in ``wl_gallery_48x40``).
     - Documentation
     - Specification, table 7 and section 8.4
     - None; no bench case measures it
   * - K5
     - The longest total is not capped. A distance code that holds any
       prefix from 36 to 39, even unused, sets it to 33, so every copy needs
       48 bits and most fall back.
     - Risk
     - T7 writes a total over 15 as 0 and leaves it out of the longest total
     - ``copy_total25`` in ``+test=copies``
   * - K6
     - No case selects totals 19 to 31 or forces a fallback on a code with
       more than one symbol.
     - Risk
     - A case with a 15-bit length code and 10 extra bits and a distance
       prefix of 26 at 10 or more bits
     - ``copy_total25`` in ``+test=copies``

The version on the frozen decoder was reviewed again. It showed no fault in
the extra-bit logic: the pending-stage distance matched the format for every
code from 1 to 8,312 at code lengths 1 to 15, the recent-pixel file's depth of
11 holds, and a dropped read for a total of 0 meets no table write. Table 7
gives what it found.

.. list-table:: Table 7. Findings on the one-step copy on the frozen decoder
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K7
     - Table 7 of the specification gave 4 cycles for a copy in an image with
       an entropy image. The group queue restarts after the length's step,
       and a simulation of the group tracker alone shows three groups again
       8 cycles later, so the copy costs about 10.
     - Fault
     - Specification, table 7 and section 8.4 (finding G5). The group
       tracker change (section 9) brings the copy to the model's 4 cycles
     - ``+test=copy_rate`` (``make entropy-rate``)
   * - K8
     - The shift choice of the bit window now waits on the total's zero test
       and the class bits, about three levels on the path that was worst in
       P7 (-5.8 ps with the flow SDC).
     - Risk
     - Form the offset plus each length beside the select
     - T7 placement: the table-to-window path reads +42.8 ps, against
       +20.8 ps without the change
   * - K9
     - Section 6.4 gave cycle D + 3 for a copy whose one-symbol distance
       follows a length that takes its own step, where it is D + 5.
     - Documentation
     - Specification, section 6.4
     - None
   * - K10
     - The bit reader's comment gave table shifts up to 31 and a 0/16/32
       select, and the sign-off pending list still gave the short-copy miss.
     - Documentation
     - Comment and pending list corrected
     - None

9 Review of the group tracker change
====================================

In an image with an entropy image a copy cost about 10 front-end cycles,
because the group queue restarted after every copy (findings G4, G5 and K7),
and ``make entropy-rate`` read 0.9793 pixels a cycle and a stretch cost of
1.4795. The change keeps eight groups in the queue, pushes up to three a
cycle, and moves the queue past a copy during the length's extra-bit step,
by dropping groups or by moving the producer directly (Specification,
section 6.2). The change was reviewed as the plan was, by working concrete
cases through the requirements and the changed specification. The review
also drove the tracker alone with random images and a consumer that pops and
restarts as the decoder does, checking every queued group against a
reference in every cycle (2.4 million images, 1.37 billion cycles, no
error), and six mutants of the tracker, each caught within 500 images. That
testbench is ``make tracker-sim``. The review synthesized the tracker alone
for its timing estimates, and did not run the full bench. Table 8 gives the
findings.

.. list-table:: Table 8. Findings on the group tracker change
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Q1
     - Table 7 gave 4 or 5 cycles for a copy. A 134 x 3 image with 4-pixel
       blocks, head at (105, 1) and a skip of 22, lands in the last block of
       word 0 and reads word 1, so the copy costs 9. A skip of 1,159 in a
       1,161-pixel row reads two words and costs 12.
     - Documentation
     - Specification, table 7 and section 6.2 give 4 cycles for a drop, 2
       more for a refill from the held word, 3 for each word read and one for
       each row passed
     - ``make tracker-sim`` (seed 5, width 500, copies of 12 pixels:
       6.1 cycles a copy)
   * - Q2
     - Back-to-back three-pixel copies in a 500 x 40 image took 4 cycles a
       copy, 0.75 pixels a cycle, where section 6.2 said that three pixels or
       more keep the back end busy.
     - Documentation
     - Section 6.2 now says that three pixels take the cycles of table 7
       (pixels plus one) and four keep the back end busy
     - ``make tracker-sim`` (3-pixel copies 0.750, 4-pixel copies 1.000)
   * - Q3
     - An image narrower than eight pixels relocates after most copies: a
       1 x 12,000 image with back-to-back three-pixel copies takes about 12
       cycles a copy. The old tracker was no faster.
     - Risk
     - Listed in section 8.4. A drop across several rows would need a small
       table of head positions
     - ``make tracker-sim`` (width 1, 3-pixel copies: 0.248 pixels a cycle)
   * - Q4
     - ``pop`` arrives late from the table entry and fed the queue's room,
       the push count and the producer's adders: 1,105 ps from ``pop`` to
       ``produce_y`` in the review's synthesis, against 732 ps before.
     - Risk
     - The room no longer counts the pop, and the queue settles at seven
       groups (commit d92bbee)
     - ``make tracker-sim``; copy-rate figures unchanged (1.0000, 0.9845);
       run P13
   * - Q5
     - A relocation formed the target and its block in one cycle:
       ``head_left`` to ``block`` 1,331 ps in the review's synthesis with one
       threshold flavour.
     - Risk
     - The block is found in the cycle after the restart (commit d92bbee)
     - ``make tracker-sim``; run P13
   * - Q6
     - Section 8.4 gave 0.25 and 0.5 pixels a cycle with an entropy image
       against 0.5 and 0.67 without, on two different counts.
     - Documentation
     - Section 8.4 gives the cycles against table 7's
     - None
   * - Q7
     - The decoder's comment still gave the queue's restart as the reason
       for the kept extra-bit steps.
     - Documentation
     - Comment corrected
     - None
   * - Q8
     - ``DEPTH`` was a parameter, but a drop shifts by three bits and the
       counts are four bits, so only eight or fewer works.
     - Risk
     - A local parameter
     - None
   * - Q9
     - Found after the review by ``make formal-m110``, whose front proof
       stopped on undefined constants. With the producer in the last block
       of the held word, the group of the next block was read past the
       word's 128 bits. The value was never pushed, since the push stops at
       the word's end, but simulation gave X and the proof could not start.
     - Fault
     - The next block's slot is a 5-bit index that wraps; the queue's write
       slots are formed without an index past the queue
     - ``make formal-m110`` (every proof passes); ``make tracker-sim``

One- and two-pixel copies in an image with an entropy image still take 4
cycles, against 2 and 3 in table 7, and ``make entropy-rate`` fails on them
(``entropy_short_copy_cost`` 1.9531 on commit d92bbee). The fast length and
distance paths would need the group of the pixel after the copy in the
distance symbol's own cycle, so they stay off in such images.

10 Review of the short-copy change
==================================

The change lets a one- or two-pixel copy in an image with an entropy image
take the fast length and distance paths when it fits the group queue
(Specification, section 6.2). Whether it fits is formed from registers before
the length entry arrives. The length entry loads the group and green
descriptor of the pixel after the copy, the fit and a pop of two groups, and
the distance entry reads that green code and pops one or two groups. Any other
copy restarts the queue from its length entry and no longer takes the
length's extra-bit step. The longest length and distance totals are kept over
every group of the image and start again with group 0's code. The RTL is
commit 0bb391c with ac95934, the specification fefd8f8 and the tracker
testbench 465833c, reviewed together at 520ddb0 against the base 70307c8.

The review worked cases through the change and ran them on the RTL. The bench
was built with Verilator and assertions on, which includes the new check of
the held distance descriptor, and its ``copy_rate``, ``copies``, ``workload``,
``codes``, ``transforms``, ``cache``, ``errors``, ``stalls`` and ``resets``
runs passed, as did ``make tracker-sim``, ``make mbist-races`` and ``make
four-state``. In 79 further runs of the bench, 1,343 random files took the
place of listed cases, decoded at the full input rate and with the input gaps,
output stalls, starved and one-beat inputs of the ``stalls`` run. They have
up to eight groups in 4- to 16-pixel blocks, widths of 1 to 130 pixels, and
mostly one- and two-pixel copies, with long codes in some groups and
one-symbol distance codes in others. Fifteen directed files added narrow
images, copies at and past the image end and short copies on second-level
length and distance entries. Each file was compared with the reference
decoder before the run, and the bench checked the pixels against the model.
The cycle budgets of the listed names were not judged for these files. A
probe bound into the bench counted the new paths and timed each token. The
files and the probe were kept outside the repository. Table 9 gives the
counts over the runs that passed.

.. table:: Table 9. New paths reached by the review's files

   ==============================================  ===========
   Path                                            Count
   ==============================================  ===========
   fitting one-pixel copies                        237,600
   fitting two-pixel copies                        198,698
   pops of two                                     195,862
   pops of two across a row end                    71,363
   pops of two during a push                       13,413
   fits with every group left queued               1,946
   fits with exactly two groups queued             437
   fits within four cycles of a restart            51,743
   fits on a second-level length entry             45,226
   fits on a second-level distance entry           2,414
   fitting copies whose distance took its step     5,954
   fast lengths that restart the queue             201,348
   ==============================================  ===========

Every file decoded bit-exact with no assertion failing, except the cases of
findings S1 and S2, which fail in the same way on the base where they were
run. The ``copy_rate`` run gave the figures of record T10 (0.9844, 1.0000 and
0.9845), and the workload run took 56,180 cycles. Table 10 gives the
findings.

.. list-table:: Table 10. Findings on the short-copy change
   :header-rows: 1
   :widths: 5 36 10 27 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - Also in the base design. ``groups_unused`` (a 1 x 1 entropy image
       holding group 5), with each beat offered 100 cycles after the last
       was taken as in the trickle part of ``+test=stalls``, is decoded
       with group 0's five codes alone and fails from its first pixel
       (55704862 against 9a3d6f1a). The back end accepts the entropy
       image's last token in cycle T. ``tokens_empty`` rises in T + 1,
       while ``back_idle``, a register, still shows the idle back end of
       cycle T, so ``GROUP_CHECK`` takes ``entropy_max`` before the pixel
       reaches the sub-image store. In a random 3 x 16 file with group 3
       the count was taken 9 cycles before ``entropy_max`` read 3. Any file
       whose last entropy-image token carries its largest group and meets
       an idle back end is exposed. The check for code 3 uses the same
       test, so a 32 x 16 file whose one block holds group 8 ends with
       code 0 and 512 pixels instead of code 3 under the same input.
     - Fault
     - Fixed in 99f540f. ``GROUP_CHECK``, its code 3 check and
       ``CODES_WAIT`` wait for ``back_drained``, which also needs
       ``tokens_were_empty``, the queue's empty flag of the cycle before, so
       ``back_idle`` is formed after the back end has taken the last token.
       ``WAIT_BACK`` is entered from ``IDLE`` with the queue long empty, and
       ``HALT_WAIT`` starts four cycles after the stop has cleared it, so
       neither changes
     - ``groups_9_one_block`` (new, one block holding group 8, code 3) and
       ``groups_unused`` in the trickle list of ``+test=stalls``. On
       794884e the first ends with code 0 and the second fails at pixel 0
       (55704862 against 9a3d6f1a). Both pass on 99f540f, and on the
       routed netlist of c7019b7 in run P16's sign-off
   * - S2
     - Also in the base design. A 16 x 8 image with four groups in 4-pixel
       blocks ends with a two-pixel copy at its last pixel. The copy does
       not fit, and its distance extra-bit step completes with
       ``copy_overflow``. ``finishing`` is low, because ``remaining`` (1)
       differs from the copy length (2), so ``group_pop`` rises with an
       empty queue and the tracker's assertion against a pop of an empty
       queue fails in that cycle. Without assertions the decode stops with
       code 7, as the model does, and the next start clears the queue.
     - Minor
     - Fixed in 99f2c7e, where ``group_pop`` left out ``copy_overflow``,
       as ``token_push`` does. That term holds the late fast-distance
       select, and P15's placement read -198.1 ps with the tracker's head
       registers at -86 ps. c7019b7 leaves out only the extra-bit step's
       overflow, formed from registers, because a copy that fits ends
       inside the image (S3), and an assertion checks that no fast
       distance in an image with an entropy image overflows
     - ``bad_copy_past_end_groups`` (new, 16 x 8, four groups, code 7) in
       the ``errors`` run, with assertions on. The tracker's assertion
       fails on 99f540f and the run passes on 99f2c7e and c7019b7. Every
       listed run passes with assertions on at c7019b7, and the new
       assertion fails in the ``errors`` run when every two-pixel copy is
       made to fit. P16 routed c7019b7 and its sign-off passes every
       check (setup +5.5 ps on the tracker's head registers)
   * - S3
     - The specification, section 6.2, says that a copy fits when every
       group left in the image is queued. The fit also needs the group of
       the pixel after the copy, so the last copy of an image never fits. A
       one-pixel copy at the last pixel and a two-pixel copy over the last
       two took 4 cycles in a 16 x 8 file (restart and distance step),
       where a two-pixel copy with two groups left took 2.
     - Documentation
     - Specification, sections 6.2 and 8.4, corrected in f5fb0c4: the
       pixel after the copy must lie in the image, and the last copy costs
       4 cycles instead of 2, at most 2 cycles an image. The RTL is
       unchanged and no rate changes
     - The review's 16 x 8 and 2 x 40 files
   * - S4
     - The listed bench reaches the new paths only through the two
       132-pixel-wide files of the ``copy_rate`` run: 880 fitting copies, no
       fit with exactly two groups and 8 pops of two across a row end. No
       listed file has a fitting copy whose distance takes its step (the
       restart from the distance symbol), a fit on a second-level entry, or
       a fit in an image one or two pixels wide. The ``codes``, ``stalls``
       and ``workload`` runs have 0, 0 and 1 fitting copies, so a fault in
       those paths would pass the bench and mutants there could survive.
     - Risk
     - Four directed files in the ``codes`` run, 51445ea:
       ``groups_fit_width1``, ``groups_fit_width2``,
       ``groups_fit_long_codes`` (codes of up to 15 bits in two groups) and
       ``groups_fit_two_queued`` (a one-pixel copy after a refill that
       waits on the next entropy-image word)
     - A probe bound into the bench counted 173 and 262 fits in the one-
       and two-pixel-wide files, 115 fitting copies whose distance took
       its step and 213 and 212 fits on second-level length and distance
       entries in the long-code file, and 16 fits with exactly two groups
       queued and more to come

With these changes every run of the bench passes with assertions on, ``make
mutants`` catches 30 of 30 mutants and 19 of 20 in control logic (the survivor
is the ``assemble_valid`` reset site), and no image listed before changes its
cycle count, so the workload run still takes 56,180 cycles.

Table 11 lists the cases that were worked without finding a fault, with what
was run for each or whether it was only reasoned.

.. list-table:: Table 11. Cases without a fault
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Run or reasoning
     - Result
   * - Two-pixel copy that wraps a row end in an image two pixels wide
     - 2 x 40 and 2 x 300 files and random widths 2 to 130 (71,363 pops of
       two across a row end); ``make tracker-sim``, 12 seeds
     - Bit-exact, 2 cycles a copy in the 2 x 40 file
   * - One-pixel-wide image
     - 1 x 3,000 file: one-pixel copies fit, two-pixel copies do not
     - 2, 3 and 11 cycles for copies of 1, 2 and 3 pixels, as the
       specification states in section 8.4
   * - Fit with every group left queued, copies at the image end
     - 1,946 such fits in the random files; directed files ending in one-
       and two-pixel copies
     - Bit-exact; cycles in S3
   * - Copy whose next pixel lies past the image end, copy overflow
     - Directed files ending in a two-pixel copy, a one- and a two-pixel
       copy, and a 300-pixel copy, each running past the end
     - Code 7, as the model gives; assertion in S2
   * - One-pixel copy with exactly two groups queued while the producer
       pushes
     - 437 fits with two groups, 29 with a push in the pop's cycle;
       ``make tracker-sim``
     - Bit-exact
   * - Fit just after a restart or relocation
     - 51,743 fits within four cycles of a restart. Reasoned: ``count``
       reads 0 during a restart and a pending restart, and ``fifo_count`` is
       0 while relocating, so no fit sees a stale count. A restart cannot
       meet a length entry, since the step before it waits for three groups
     - Bit-exact
   * - Descriptors of the group after the copy not yet written
     - Reasoned: the parser writes all codes of groups 0 to
       ``group_total`` - 1 in order before the image token, the decoder
       starts after it, and the copy's group comes from the queue
     - No case exists
   * - Longest totals over groups, restart on group 0, sub-images
     - Reasoned: the parser writes group 0's green and distance codes first
       in every image, and transform, entropy and cache sub-images have
       group 0 alone. Random files with long codes in half the groups, at
       full rate and starved (5,954 fitting copies with a distance step)
     - Bit-exact
   * - Distance code of one symbol
     - 132 x 64 file with one distance symbol a group
     - No fit; 3 cycles (fast length, step that waits a cycle for the
       restart)
   * - Length or distance symbol on a second-level entry
     - 45,226 and 2,414 fits, the latter with 16 x 60, 2 x 300 and 65 x 20
       files at full rate and starved
     - Bit-exact; the fit is taken on the second read
   * - ``remaining``, ``last_pixel``, ``finishing``
     - Reasoned: the fast distance issues only while ``remaining`` exceeds
       the copy length, and a fit implies a pixel after the copy, so a fast
       distance cannot end an image or overflow
     - No case exists
   * - Cycles against the specification's table 7
     - 132 x 64 file, back-to-back runs of copies of 1 to 9 pixels: fitting
       copies 2 cycles, copies of 3 and 4 pixels dropped in 3, longer ones
       paced by the back end at a pixel a cycle
     - As stated
   * - MBIST and error paths
     - ``make mbist-races``, ``errors`` and ``resets`` runs. Reasoned: a
       stop between a fitting length and its distance leaves ``copy_fit``
       and ``copy_two`` set, and the next start clears both before any pop
     - Pass
