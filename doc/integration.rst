======================================================
Skiff-WLD WebP Lossless Decoder: Integration Notes
======================================================

1 Block
=======

Skiff-WLD (``skiff_wld``) is a hard block of 355.968 x 222.480 um (79,196 um2,
816 rows of 0.27 um) in ASAP7 that decodes WebP lossless files into ARGB
pixels. The SoC has one instance. The DMA feeds it from the west, the frame
writer takes its pixels on the east, and the AHB-Lite fabric, interrupt,
clocks, resets and test ports meet it on the south edge. The block uses M1 to
M7 for signals, with one M7 track in three left free for the SoC, and M8 and
M9 for its supply. Ports and registers are specified in the Skiff-WLD
Interface, and behaviour, limits and budgets in the Skiff-WLD Specification.

The figures in these notes come from run P21 and its sign-off on the
run's final database (the ``eco`` variant). P21 builds release 1.6. Its
design, constraints and testbench are those of releases 1.4 and 1.5
(commit 07f66fa, with the testbench of a685ae5). Its flow is release
1.5's with two changes: the power grid's V7 cuts stand at a pitch of
0.080 um, so that every cut lies at least 11 nm inside the end of its M7
strap (release 1.5 had 4 nm at the north ends of the straps), and the
router keeps the design rules' line-end spacing on M1 to M3. P21 ran
``make signoff`` from an empty build: the main flow to global routing,
then three ECO stages: the clock stage moved the leaves of the late
``s_axis`` port registers to copies of their branch buffers, fed by relays
from one level up, and routed the layout; the setup stage made four
threshold swaps and the hold stage 44, which left the worst fast-corner
hold at +5.43 ps in the stage's own timing. Its sign-off reads SIGNOFF
OPEN: every check passes and one goal is open, so the block is not signed
off. The MBIST sequence, the hand-off views and their load test come from
the same run's steps. Section 9 lists what P21 misses.

Releases 1.0 to 1.3 should not be used, because their decoders mishandle
some errors and ABORTs (run records P18 and P19).

2 Clocks and port timing
========================

The block needs two clocks, asynchronous to each other: ``core_clk`` at 800 MHz
and ``fabric_clk`` at 400 MHz, both on the south edge. ``fabric_clk`` may run
at 0.4 to 1 times the ``core_clk`` frequency (320 to 800 MHz). ``fabric_clk`` must be
the clock of the AHB-Lite fabric that drives the register port. In scan shift
the tester drives both at 100 MHz. The MBIST mode uses the functional
frequencies. The block assumed 33 ps of setup and 8 ps of hold uncertainty at
its own registers.

The port budgets of the Skiff-WLD Interface, table 1, are the external delays
that the SoC must meet. They are measured from the mean clock arrival at the
block's registers, and the minimum external delay of every port is 0. The SoC's
clock tree must therefore treat the block's clock pins as sinks with the
insertion delay of the block's timing models, so that the SoC's registers at
the ports are clocked at about the block's mean arrival. Signals that meet the
block at a port are expected from a register near that edge.

Table 1 gives the budgets with the clock arrival at the block's own port
registers, from the clock report of P21 (``scripts/clock_report.tcl`` on the
extracted final layout). These arrivals count from the clock pin and include
the ``BUFx2_ASAP7_75t_R`` that the block's constraints put on the pin and the
5% derates.

.. table:: Table 1. Port budgets and clock arrival at the port registers, run P21

   ===============================  ==============  ======  =========  ===============  ===============
   Ports                            Clock           Budget  Registers  SS mean, spread  FF mean, spread
                                                    (ns)               (ps)             (ps)
   ===============================  ==============  ======  =========  ===============  ===============
   ``s_axis_t*`` inputs             ``core_clk``    0.5     162        455.3, 62.4      296.6, 55.3
   ``s_axis_tready``                ``core_clk``    0.5     1          443.9            286.6
   ``m_axis_t*`` outputs            ``core_clk``    0.45    75         413.4, 6.4       263.3, 6.5
   ``m_axis_tready``                ``core_clk``    0.45    185        411.1, 16.4      260.4, 19.8
   ``core_rst_n``                   ``core_clk``    0.5
   AHB-Lite inputs                  ``fabric_clk``  1.1     27         112.8, 3.1       64.2, 3.3
   AHB-Lite outputs, ``irq``        ``fabric_clk``  1.1     4          112.9, 1.0       64.3, 1.1
   ``fabric_rst_n``                 ``fabric_clk``  1.1
   test ports                       see the         4.0
                                    Interface
   all ``core_clk`` registers       ``core_clk``            9,325      411.9, 124.9     258.9, 117.9
   all ``fabric_clk`` registers     ``fabric_clk``          110        112.3, 3.8       63.8, 4.0
   ===============================  ==============  ======  =========  ===============  ===============

At the slow corner the registers of ``m_axis`` sit within 2 ps of the
mean of all ``core_clk`` registers. The ``s_axis`` registers are clocked
later: the mean of the input registers lies 43.4 ps after that of all
``core_clk`` registers, and the ``s_axis_tready`` register 32.0 ps after
it. Most of the input registers hang on leaves that the clock ECO stage
moved to a copy of their branch buffer, fed by a relay from one level up
(run records P20 and P21); before the stage they sat 80.8 ps after the
mean (P19). Sign-off's clock check, in its own timing, puts the latest of
them (``u_bit_reader.fifo_keep[6]``) 46.9 ps after the mean of the
``core_clk`` registers, within its limit of 62.5 ps. The registers of the
AHB-Lite port sit within 0.6 ps of the ``fabric_clk`` mean. The 20 SRAM
clock pins arrive within 20 ps of the mean of the registers at the other
end of their paths at the slow corner (-15.2 ps for ``u_palette_ram`` to
+17.1 ps for ``u_window_ram[4]``), which the clock report checks.

The timing models give the insertion delay from an ideal edge at the pin, as
clock tree paths: 281.2 to 411.0 ps for a rising ``core_clk`` at the slow
corner and 183.2 to 303.9 ps at the fast corner, and 60.5 to 68.0 ps and 40.8
to 47.0 ps for ``fabric_clk`` (P21's models). The SoC must time the block with
propagated clocks, because with an ideal clock OpenSTA takes this insertion
out of every arc of the model (section 8.2). The clock pins should be driven
by a strong buffer close to the pin, since the models do not follow the slew
at the pin.

3 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are active low. The SoC's reset controller
must assert each asynchronously and release it synchronously to the port's own
clock, within the port's budget, with both clocks running throughout. Each
reset must last at least 16 ``core_clk`` cycles and at least 8 ``fabric_clk``
cycles, 20 ns at the nominal clocks (Skiff-WLD Specification, section 9). The
block synchronizes each reset into the other domain itself, so the two may be
asserted and released in any order. Inside the block ``core_rst_n`` passes one
register before it reaches the core logic, so the core leaves reset one cycle
after the port. The stream handshakes follow the port level and stay low until
the logic behind them is out of reset. The assertion reaches ``s_axis_tready``
and ``m_axis_tvalid`` through gates that are not timed (Skiff-WLD
Specification, section 13.1).

``core_rst_n`` can cut both streams in mid-packet. The DMA channel and the frame
writer must be reset or flushed with it. ``fabric_rst_n`` alone leaves a running
decode to finish, and its event is raised after the reset, also when the decode
ended just before the reset. A START or MBIST_START is answered ERROR until the
fabric side has seen the release of ``core_rst_n``, which takes up to five
``fabric_clk`` cycles.

4 Pin order
===========

Every pin has a fixed position, set by the floorplan script from the die
outline and a fixed pitch, in the order of table 2 with each bus from bit 0
upwards, so the order does not change from run to run or with an ECO. West and
east pins are on M4 at a pitch of 0.48 um and lie in the south band, below the
macro columns. South pins are on M5 at a pitch of 0.96 um. Positions are
measured from the south-west corner of the die and give the first and last pin
centre of each group.

.. list-table:: Table 2. Pin groups, south to north and west to east
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Span (um)
     - Pins, in order
   * - West
     - y 8.94 to 44.46
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tkeep[7:0]``, ``s_axis_tdata[63:0]``
   * - East
     - y 8.70 to 44.70
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tkeep[7:0]``, ``m_axis_tdata[63:0]``
   * - South, scan
     - x 62.46 to 94.14
     - ``test_mode``, ``test_se``, ``test_si[15:0]``, ``test_so[15:0]``
   * - South, core
     - x 159.71 to 160.67
     - ``core_clk``, ``core_rst_n``
   * - South, fabric
     - x 192.68 to 277.16
     - ``fabric_clk``, ``fabric_rst_n``, ``hsel``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
   * - South, MBIST
     - x 299.20 to 305.92
     - ``test_mbist``, ``test_mbist_done``, ``test_mbist_fail``,
       ``test_mbist_macro[4:0]``

Every pin's layer and position is given in ``doc/skiff_wld_pins.csv``, which
``scripts/pin_table.tcl`` (``make pin-table``) exported from the final
database of run P12 (``6_final.odb``). The table exported in the same way from
P21's final database has the same 284 rows, as had those of the final
databases of P11, P16, P18, P19 and P20 and of the placed database of run
P8, so no pin has moved since P8 and the file is kept. In P21's final
database all 284 signal pins are placed FIRM.

The north edge has no pins. ``core_clk`` and ``core_rst_n`` sit a little west of
the middle of the south edge, where the clock tree starts. ``core_rst_n`` gates
``s_axis_tready`` on the west edge and ``m_axis_tvalid`` on the east edge
without a register, and the west side has the tighter budget.

5 Routing over the block
========================

M7 tracks run north-south at a pitch of 0.064 um from x = 0.016 um, 5,562 of
them across the block. Every third track, at x = 0.016 + 0.192 k um (k = 0 to
1,853), is free over the full height of the block for SoC buses that cross it,
which is 1,854 tracks. The LEF abstract of P21 leaves these tracks open and
obstructs the rest of M1 to M7. M8 and M9 carry the block's supply grid and
must not be used for SoC signals over the block.

The block must be placed so that the SoC's M7 tracks fall on its own. With the
platform's M7 grid (offset 0.016 um, pitch 0.064 um) that is any x origin that
is a multiple of 0.064 um. The free tracks are not symmetric about the middle
of the block. The last one lies 0.176 um from the east edge, so in an instance
mirrored about the vertical axis (MY or R180) they fall at 0.176 + 0.192 k um
from its west edge, and its x origin must then be 0.032 um more than a multiple
of 0.064 um.

6 Supplies
==========

``VDD`` and ``VSS`` are pins on the block's M9 straps, 33 for each in P21,
1.6 um wide at a pitch of 10.8 um, which run north-south over the core from
y = 1.07 um to y = 221.41 um. The LEF abstract gives their positions. The SoC
must land its supply on every strap.

6.1 Power
---------

Table 3 gives the power that sign-off measured on P21 at the typical corner
(0.70 V), with parasitics extracted from the final layout and the switching
activity of two testbench runs. The workload run (``+test=workload``) decodes
the ten images of the sustained workload one after another, and the power is
averaged over the window that the testbench reports for them. The MBIST run
(``+test=mbist``) is averaged over a window inside group G1, the eight window
macros, which is the heaviest group at ``GROUPS`` = 8.

.. table:: Table 3. Power, run P21, typical corner (mW, estimates)

   ==============================  ==================  =====  ======  =====  ==========  =============
   Activity                        Window (ns)         Total  Macros  Clock  Sequential  Combinational
   ==============================  ==================  =====  ======  =====  ==========  =============
   workload, ten images            2,802 to 73,778     108.3  85.0    11.6   9.3         2.3
   MBIST, group G1                 62,032 to 65,201    108.3  86.1    11.9   9.4         0.9
   ==============================  ==================  =====  ======  =====  ==========  =============

The macro figures hold the specification's estimate of 39.3 mW for the 20
macros, and the rest comes from the typical-only macro views' own tables
(45.7 mW on the workload, 46.8 mW in G1). Both totals are therefore
estimates. Leakage is 2.7 mW of each total.

6.2 Static IR drop
------------------

The block is held to a static IR drop of 3% of the supply on each rail (21.0 mV
at 0.70 V, 18.9 mV at 0.63 V). Sign-off measures it from the M9 pins, each held
at the supply over its whole length, with the power of table 3. The SoC's own
drop from its bumps down to the M9 pins adds to the block's. If the SoC holds
the sum to 3%, table 4 gives what is left to its grid. The drop along a strap
between the SoC's landing points falls in the SoC's share.

.. table:: Table 4. Static IR drop, run P21 (estimates, typical-only macro views)

   ===============  ===============  ================  =========================  ============================
   Activity         VDD drop         VSS drop          Left to the SoC at 0.70 V  Left to the SoC at 0.63 V
   ===============  ===============  ================  =========================  ============================
   workload         9.17 mV (1.31%)  9.48 mV (1.35%)   11.8 mV VDD, 11.5 mV VSS   9.7 mV VDD, 9.4 mV VSS
   MBIST, G1        9.10 mV (1.30%)  8.47 mV (1.21%)   11.9 mV VDD, 12.5 mV VSS   9.8 mV VDD, 10.4 mV VSS
   ===============  ===============  ================  =========================  ============================

In both runs the worst VDD point is the ``core_clk`` clock buffer
``clkbuf_6_46_0_core_clk_regs`` at (281.0, 57.0) um, in the column of clock
buffers at x = 281 um beside ``u_subimage_ram[2]`` and ``u_subimage_ram[3]``,
where the rows end short of the macros and their rails are fed from the
west end only. The worst VSS point is the clock buffer
``clkbuf_6_41_0_core_clk_regs`` at (291.6, 51.3) um, on the top VSS rail of
the rows under the SRAM columns (below). VSS leaves the SoC the smaller
share, 9.4 mV at the slow corner's supply on the workload.

Record I1 of the run log traced P16's worst VSS figure (8.50 mV) on P13's
layout and P16's floorplan. There the worst VSS points lay on the top VSS
rail of the rows under the SRAM columns, at y = 51.3 um. The rows and the
core grid's M5 straps both end about 2 um below the macros, where the SRAM
grid's halo begins, and pdngen places no via where a strap ends on a rail.
That rail therefore has a via to the M5 straps at 33 of its 66 crossings,
and none under the macro columns over stretches of up to 43 um, so the cells
of that row under a column draw their ground current along the M1 and M2
rail. The VDD rail below it has all 66 vias. A grid whose core straps stop
1.5 um below the macros gives that VSS rail a via at all 66 crossings at
floorplan, but it is not part of this build (section 9). The worst VDD
points lay in the same column of clock buffers at x = 281 um as P21's. P21
has P16's grid but for the V7 cut pitch, and its worst VSS point on the
workload lies on that rail.

7 Memory BIST run sequence
==========================

A run tests every macro with March C- at 800 MHz and takes at most 45,000
``core_clk`` cycles (25,610 from the sequencer's start to its end, Skiff-WLD
Specification, section 11). It destroys the macros' contents, so it must not
overlap a decode. From the tester, in the ``mbist`` mode:

1. Hold ``test_mode`` and ``test_se`` at 0 and run both clocks at their
   functional frequencies.
2. Set ``test_mbist`` to 1. If the block is in reset, the run starts after
   ``core_rst_n`` is released, and otherwise at once.
3. Wait for ``test_mbist_done`` to rise, within 45,000 ``core_clk`` cycles.
4. Read ``test_mbist_fail`` and ``test_mbist_macro`` while ``test_mbist_done``
   is high. They are timed against ``core_clk`` with a four-cycle multicycle
   path.
5. Set ``test_mbist`` to 0. The outputs are gated by the pin and return to 0
   at once. After the next rise they read 0 until that run has ended, even
   when the run waits for a decode.

From software, over AHB-Lite:

1. Check that STATUS.BUSY and STATUS.MBIST_BUSY are 0. Write 0x4 to IRQ_STATUS
   to clear an earlier MBIST_DONE event, which a run from the test ports sets
   too, and set IRQ_ENABLE bit 2 if the interrupt is wanted.
2. Write 0x4 to CTRL (MBIST_START). An ERROR response means that the block was
   busy or its core was in reset.
3. Wait for ``irq`` or for IRQ_STATUS.MBIST_DONE.
4. Read STATUS.MBIST_FAIL (bit 9) and STATUS.MBIST_MACRO (bits 16:12).
5. Write 0x4 to IRQ_STATUS to clear the event.

Without the clear in step 1, ``irq`` is high before the run has started, and
step 4 then reads the result fields that the accepted run has just cleared.
After a run the block clears its color cache (2,048 ``core_clk`` cycles) before
the next decode reads input. Macro numbers are in the Skiff-WLD Specification,
section 7.

Both sequences were run as written above on P21's routed netlist
(``6_final.v``) with ``make mbist-sequence``, in one simulation after both
resets at their minimum length: first from the test ports, then over
AHB-Lite. The ASAP7 cells are modelled from their Liberty functions and the
macros by the project's own models. The stuck runs hold data bit 0 of every
word of one macro at 1. Table 5 gives the results. The count from the test
ports runs from the ``core_clk`` edge after ``test_mbist`` rises to the edge
at which ``test_mbist_done`` is seen high, and the count over AHB-Lite from
the end of the MBIST_START write to the edge at which ``irq`` is seen high.

.. table:: Table 5. MBIST run sequence on P21's routed netlist

   ==========================  =====  ===========================  ==============================  ======
   Macro held stuck            Group  Test ports                   AHB-Lite                        Result
   ==========================  =====  ===========================  ==============================  ======
   none                               25,616 cycles, fail 0,       25,622 cycles, STATUS           pass
                                      macro 0                      0x00000100
   ``u_window_ram[5]`` (9)     G1     25,616 cycles, fail 1,       25,622 cycles, STATUS           pass
                                      macro 9                      0x00009300
   ``u_subimage_ram[2]`` (18)  G2     25,616 cycles, fail 1,       25,622 cycles, STATUS           pass
                                      macro 18                     0x00012300
   ==========================  =====  ===========================  ==============================  ======

Every run ends within 57% of the limit. Macro numbers 9 and 18 set every bit of
``test_mbist_macro`` between them. ``make mbist-sim`` runs the testbench's own
MBIST cycle count (25,622 cycles on P21's routed netlist) and then this
sequence, and the sign-off steps run it. The sign-off's gate-level runs of the
testbench's MBIST cases, clean and with ``u_table_ram[1]`` (macro 1, G0) or
``u_window_ram[5]`` held stuck, also passed on P21's final netlist from all
four start states.

8 Hand-off views
================

8.1 Views
---------

``make handoff`` builds the views from the final database into
``build/handoff/``, each in an OpenROAD session of its own, and ``make
handoff-load-test`` checks them (section 8.2). The make variables
``HANDOFF_ODB`` and ``HANDOFF_DIR`` select another database and output folder.
Table 6 lists the views.

.. list-table:: Table 6. Hand-off views
   :header-rows: 1
   :widths: 20 38 42

   * - View
     - File
     - Note
   * - GDS
     - ``skiff_wld.gds``
     - merged with the kit's cells. The platform has no layout for its SRAM
       macros, so the GDS places the 20 instances of ``fakeram_256x128`` (18),
       ``fakeram7_2048x39`` and ``fakeram7_256x32`` by reference to cells
       that it does not define. The SoC's GDS must supply those three cells.
   * - LEF abstract
     - ``skiff_wld.lef``
     - signal pins (the clock pins marked USE CLOCK), M1 to M7 obstructed
       except the free M7 tracks, M8 and M9 obstructed, M9 supply pins
   * - Liberty
     - ``skiff_wld_slow.lib``, ``skiff_wld_fast.lib``
     - from the routed design with extracted parasitics, one corner a session,
       in ``func`` with the port drivers left out. The supplies are pg_pin
       groups at the corner's voltage (0.63 V and 0.77 V).
   * - Netlist
     - ``skiff_wld.v``
     - final netlist with scan chains, without physical-only cells
   * - Parasitics
     - ``skiff_wld_slow.spef``, ``skiff_wld_fast.spef``
     - extracted from the routed design. The kit has one extraction model, so
       both files are equal.
   * - Constraints
     - ``skiff_wld_func.sdc``, ``skiff_wld_shift.sdc``,
       ``skiff_wld_mbist.sdc``
     - the block's constraints in each mode, written from the final layout
       with the port delays resolved to their reference registers

The timing models are written by OpenSTA's ``write_timing_model``, which
leaves out the constraints' derates, and they carry none. The SoC's own derates
apply to their arcs. Setup and hold are single values, independent of the
slew at the pin. Each output has one clock-to-output arc, taken from the latest
path at that corner. The models describe ``func`` only, so the test ports have
no arcs, and the SoC must meet their budgets of the Skiff-WLD Interface
against the block's ``shift`` and ``mbist`` constraints.

The pin regions of section 4 and the BIST run sequence of section 7 are part of
the hand-off.

8.2 Load test
-------------

The load test reads the technology LEF, the abstract and both timing models
into a fresh OpenROAD session with two corners, links one instance in an empty
top, and times its stream ports with propagated clocks, no uncertainty, port
delays of 0 and the 10 fF load of the block's constraints. The test fails
when a pin of the abstract and a pin of a model do not match, when a supply is
a signal pin, when no M7 channel is free, when a port path is missing, or when
the fast clock-to-output is not below the slow one, which is what a model
written with both corners loaded shows.

On P21's views the test found 284 signal pins, ``VDD`` and ``VSS`` as
supplies and 1,854 free M7 channels, and passed.

The target then times the same ports on the final layout with the sign-off
constraints of ``func``, one corner a session. Table 7 gives its slack
against the port budgets.

.. table:: Table 7. Stream port slack against the budgets, run P21 (ps)

   ======  ================  ================  ================  ================
   Corner  ``m_axis_tdata``  ``m_axis_tdata``  ``s_axis_tdata``  ``s_axis_tdata``
           setup             hold              setup             hold
   ======  ================  ================  ================  ================
   slow    561.5             105.1             74.4              208.6
   fast    663.5             53.9              424.6             78.6
   ======  ================  ================  ================  ================

Table 8 compares the timing models with the layout at the same ports.
Clock-to-output is the worst bit's arrival at ``m_axis_tdata`` after the
``core_clk`` edge at the pin, at 10 fF. Setup and hold are those of
``s_axis_tdata`` against that edge, without uncertainty. The latest output is
``m_axis_tdata[0]`` at the slow corner in every column, and at the fast
corner ``m_axis_tdata[14]`` in the models and ``m_axis_tdata[0]`` on the
layout; the worst setup is that of ``s_axis_tdata[0]``.
None of these paths passes through a macro, so they do not rest on the
typical-only macro views.

.. table:: Table 8. Stream port timing of P21, models against the layout (ps)

   ======  ==================================  =========  ================  ===============
   Corner  Figure                              Models     Layout, no        Layout, sign-off
                                                          drivers or        constraints
                                                          derates
   ======  ==================================  =========  ================  ===============
   slow    clock-to-output, latest             519.8      521.5             617.5
   slow    clock-to-output, earliest           451.4      429.3             467.3
   slow    setup                               233.4      233.4             230.7
   slow    hold                                40.1       40.1              137.5
   fast    clock-to-output, latest             320.8      321.7             362.3
   fast    clock-to-output, earliest           292.0      278.1             285.1
   fast    setup                               23.9       23.9              33.7
   fast    hold                                93.8       93.8              136.7
   ======  ==================================  =========  ================  ===============

The models match the layout timed as they were written, to within 2 ps,
except for the earliest clock-to-output. The models give every output its
latest path, so their earliest output change comes 22.1 ps late at the slow
corner and 13.9 ps late at the fast corner. Hold at an SoC register fed by
``m_axis`` needs that much margin, or flat timing with the netlist and SPEF.
The sign-off column is later by the ``BUFx2_ASAP7_75t_R`` on the clock pin
and the 5% derates, which the SoC replaces with its own clock driver and
derates.

9 Known misses
==============

P21 is not signed off. Its sign-off reads::

   SIGNOFF OPEN skiff_wld (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes, and the one item of table 9, the listed goal, stands
in the way. The release run on the same database reads SIGNOFF FAIL on
that goal alone, with every other check passing. Setup is met by +2.8 ps
at the slow corner, on the ``s_axis_tkeep[0]`` input into the bit
reader's ``fifo_data[1]``; the next four ``s_axis_tkeep`` paths lie
between +5.5 and +6.6 ps, because the clock ECO stage clocks their
registers about 40 ps earlier than in P19, to bring them within the port
skew limit (section 2). The ``fabric_rst_n`` input into its synchronizer
has +14.9 ps, the worst path into a register +20.4 ps (the bit reader's
``offset_q[1]`` into ``window_q[82]``), and the worst path into a table
address +16.6 ps (the prefix decoder's ``read_macro[0]`` into
``u_table_ram[1]``); these two come from a timing run outside sign-off on
its final database and parasitics. Hold is met by +5.4 ps at the fast
corner, on the scan link from the bit reader's ``fifo_data[96]`` into the
table builder's ``ends[125]``. Paths through a macro are estimates on the
typical-only macro views. At the typical corner setup is met by +53.7 ps
and hold by +21.8 ps, and at the fast corner setup by +74.3 ps. The setup
ECO stage's four threshold swaps lie on paths into the header parser,
and the hold ECO stage's 44 on paths into the bit reader's window (24),
the table builder (10, two of them scan links), the write data of the
table macros (3), scan links of the prefix decoder and the code reader
(4), and inputs of ``u_window_ram`` and ``u_subimage_ram`` macros (3);
twelve of them are start-register swaps. The ``rtl`` check passes on the final
netlist, with 20 of its compare points left to random runs (below).

.. table:: Table 9. Open items of P21's sign-off

   =====================================  ======================================================  ==========
   Item                                   Figure                                                  Limit
   =====================================  ======================================================  ==========
   goal ``bench_copy_pixels_per_cycle``   0.9168 on the workload                                  at least 1
   =====================================  ======================================================  ==========

The bench passes on the RTL and on both netlists of P21, with the faults
run, with ``copy_large_1024x1025`` (1,049,600 pixels, with copies reaching
past pixel 2^20, design review B1) and with ``bench_short_copy_cost`` at
0.9844, within its goal of 1.

The following misses are known at the hand-off:

* Gaps at short edges on M1. The ASAP7 design rule manual (M1-M3 Design
  Rules) spaces M1 to M3 edges by their lengths: 25 nm from an edge of
  36 nm or less to a longer one (S.2), 27 or 31 nm between two such edges
  (S.3 to S.5) and 20 nm corner to corner (S.6). The flow's deck tests
  whole polygons, so its tip rules never see a wire that also has long
  edges, and sign-off does not judge its M1.S.2, which stock blocks break
  too. ``make short-edges`` measures the whole final GDS by the edges
  themselves and finds 23,690 gaps under their rule in P21, all on M1:
  6,017 tip to side, 567 and 1,284 tip to tip, and 15,822 corner to
  corner at 19.2 nm. Each touches a landing pad of the router's ``VIA12``
  on a cell pin, whose edges stand out of the pin and face the
  neighbouring pin at the pin spacing of 18 nm. M2 and M3 have none. The
  SoC's own checks of the block's GDS will find these gaps.
* Setup and hold are met by thin margins, whose figures open this section:
  setup on the ``s_axis_tkeep`` inputs, and hold on the scan link out of
  ``fifo_data[96]``, under P7's +5.7 ps, on a path whose cells are all of
  the slowest threshold variant already. Flat timing at the SoC can read
  either a few ps worse than the block alone.
* A cache hit on a green code longer than the 8-bit root takes two table
  reads (design review, C1). Over copies and runs of hits the workload reads
  0.9168 pixels a cycle against the goal of 1, held down by the long-code
  hits of ``wl_swatches_64x64``. The goal is listed open after three designs
  that read every green code once missed the symbol loop at placement (runs
  T3, T4 and T6). The sustained rate of 0.6038 pixels a cycle meets its goal
  of 0.5.
* The static IR drop on the workload (estimate, table 4 in section 6.2) is
  within the 3% budget. The worst VDD point lies in the column
  of clock buffers at x = 281 um, whose rows are fed from their west end
  only, and the worst VSS point on the rail below (section 6.2).
  The top VSS rail of the rows under the SRAM columns has no via to the M5
  straps over stretches of up to 43 um, because the core grid's straps end
  at the SRAM grid's halo just above it. A grid that stops the straps
  1.5 um below the macros is not part of this build. Routed from P16's
  floorplan in a trial of its own (T11), it took that rail's worst from
  8.50 to 2.20 mV, and the block's worst VSS point was then a clock buffer
  at x = 281 um, at 7.94 mV (1.13%).
* In an image with an entropy image, one- and two-pixel copies that fit the
  group queue take the 2 front-end cycles of a copy in an image without one.
  ``make entropy-rate`` on the RTL of commit 07f66fa reads 1.0000 pixels a
  cycle, a worst stretch cost of 0.9845 and a short-copy cost of 0.9844,
  against 1.9531 in release 1.0. The last copy of an image never fits, which adds at
  most 2 cycles to an image. In images narrower than 8 pixels most copies of
  three pixels or more still refill the queue, at about 11 cycles each in a
  one-pixel-wide image (Skiff-WLD Specification, table 7 and sections 6.2
  and 8.4).
* The ``rtl`` check leaves 20 of its 31,131 compare points to random runs
  of 20,000 cycles, which found no difference: top bits of both block
  walkers' ``x_left`` and ``blocks_per_row``, of three of the transform
  chain's unit widths and of five other registers, and bit 0 of three of the
  table builder's registers. Its solver stops each point at 3,000
  conflicts, so these points are undecided, not found different. The other
  points are proved. In P12 every point was proved. The release run's
  ``rtl`` check on the same database compares the same 9,541 registers'
  next states and leaves the same 20 points.
* P21 holds 4,702 hold buffers (2,534 on SRAM inputs, 444 on scan paths,
  1,446 on other endpoints and 278 shared between classes, by ``make
  hold-buffers``), as P19 and P20 did, since the ECO stages add none, against 4,344
  in P18 and 9,240 in P12.
* The timing models put the earliest output change at ``m_axis`` up to
  22.1 ps late (section 8.2).
* Power, IR drop and the timing of paths through a macro rest on
  typical-only macro views and the specification's macro power estimate.
* The bench runs an ABORT against a deferred fault of the front end only
  for a read past the end of a main image, at one ``fabric_clk`` phase and
  without output stalls. An ABORT while another deferred fault waits for
  the engine, or in the cycle of an engine fault, is not run.
* The races in which ``test_mbist`` rises during a decode or together with an
  MBIST_START write, and a cache lookup right after an MBIST run, are run
  only on the RTL (``make mbist-races``), outside the sign-off bench, so no
  netlist simulation covers them.
