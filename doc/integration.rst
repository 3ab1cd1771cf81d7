======================================================
Skiff-WLD WebP Lossless Decoder: Integration Notes
======================================================

1 Block
=======

Skiff-WLD (``skiff_wld``) is a hard block of 351.216 x 219.510 um in ASAP7
that decodes WebP lossless files into ARGB pixels. The SoC has one instance.
The DMA feeds it from the west, the frame writer takes its pixels on the east,
and the AHB-Lite fabric, interrupt, clocks, resets and test ports meet it on
the south edge. The block uses M1 to M7 for signals, with one M7 track in three left free
for the SoC, and M8 and M9 for its supply. Ports and registers are specified in
the Skiff-WLD Interface, and behaviour, limits and budgets in the Skiff-WLD
Specification.

2 Clocks
========

The block needs two clocks, asynchronous to each other: ``core_clk`` at 800 MHz
and ``fabric_clk`` at 400 MHz, both on the south edge. ``fabric_clk`` must be
the clock of the AHB-Lite fabric that drives the register port. In scan shift
the tester drives both at 100 MHz. The MBIST mode uses the functional
frequencies. The block's clock insertion delay and the timing of every port
against it are in its Liberty model. The block assumed 33 ps of setup and 8 ps
of hold uncertainty at its own registers.

The port budgets of the Skiff-WLD Interface, table 1, are the external delays
that the SoC must meet, measured to the block's clock pins at the mean arrival
of its registers. Signals that meet the block at a port are expected from a
register near that edge.

3 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are active low. The SoC's reset controller
must assert each asynchronously and release it synchronously to the port's own
clock, within the port's budget (0.5 ns after ``core_clk``, 1.1 ns after
``fabric_clk``), with both clocks running throughout. Each reset must last at
least the minimum length of the Skiff-WLD Specification, section 9. The block
synchronizes each reset into the other domain itself, so the two may be
asserted and released in any order. Inside the block ``core_rst_n`` passes one
register before it reaches the core logic, so the core leaves reset one cycle
after the port. The stream handshakes follow the port level and stay low until
the logic behind them is out of reset.

``core_rst_n`` can cut both streams in mid-packet. The DMA channel and the frame
writer must be reset or flushed with it. ``fabric_rst_n`` alone leaves a running
decode to finish, and its event is raised after the reset, also when the decode
ended just before the reset.

4 Pin order
===========

Pins are placed by the flow's pin placer within the regions of table 1, which
the floorplan script sets. West and east pins are on M4 and lie in the south
band, below the macro columns. South pins are on M5. Positions are measured
from the south-west corner of the die, and the south regions are given as
fractions of the die width (351.216 um). The placer chooses the order within a
region, and the LEF abstract of the hand-off gives every pin's final position.

.. list-table:: Table 1. Pin regions
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Span (um)
     - Pins
   * - West
     - y 4.0 to 46.4
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tkeep[7:0]``, ``s_axis_tdata[63:0]``
   * - East
     - y 4.0 to 46.4
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tkeep[7:0]``, ``m_axis_tdata[63:0]``
   * - South, scan
     - x 14.0 to 140.5 (0.04 to 0.40)
     - ``test_mode``, ``test_se``, ``test_si[15:0]``, ``test_so[15:0]``
   * - South, core
     - x 151.0 to 165.1 (0.43 to 0.47)
     - ``core_clk``, ``core_rst_n``
   * - South, fabric
     - x 182.6 to 281.0 (0.52 to 0.80)
     - ``fabric_clk``, ``fabric_rst_n``, ``hsel``, ``haddr[11:0]``,
       ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``irq``
   * - South, MBIST
     - x 288.0 to 309.1 (0.82 to 0.88)
     - ``test_mbist``, ``test_mbist_done``, ``test_mbist_fail``,
       ``test_mbist_macro[4:0]``

The north edge has no pins. ``core_clk`` and ``core_rst_n`` sit a little west of
the middle of the south edge, where the clock tree starts. ``core_rst_n`` gates
``s_axis_tready`` on the west edge and ``m_axis_tvalid`` on the east edge
without a register, and the west side has the tighter budget.

5 Routing over the block
========================

M7 tracks run north-south at a pitch of 0.064 um from x = 0.016 um. Every third
track, at x = 0.016 + 0.192 k um (k = 0 to 1,829), is free over the full height
of the block for SoC buses that cross it. The LEF abstract leaves these tracks
open and obstructs the rest of M1 to M7. M8 and M9 carry the block's supply
grid and must not be used for SoC signals over the block.

6 Supplies
==========

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north-south over
the full height. The LEF abstract gives their positions. The SoC must land its
supply on every strap. The block is held to a static IR drop of 3% of the supply
on each rail, measured from these pins as ideal sources. The SoC's own drop down
to the pins adds to this and must be budgeted at the SoC level. The block's
power is estimated at about 80 mW (39.3 mW of macros and about 40 mW of logic
and clock), an estimate resting on typical-only macro views.

7 Memory BIST run sequence
==========================

A run tests every macro with March C- at 800 MHz and takes at most 45,000
``core_clk`` cycles (25,610 by design, Skiff-WLD Specification, section 11). It
destroys the macros' contents, so it must not overlap a decode. From the tester, in the ``mbist`` mode:

1. Hold ``test_mode`` and ``test_se`` at 0 and run both clocks at their
   functional frequencies.
2. Set ``test_mbist`` to 1. If the block is in reset, the run starts after
   ``core_rst_n`` is released, and otherwise at once.
3. Wait for ``test_mbist_done`` to rise, within 45,000 ``core_clk`` cycles.
4. Read ``test_mbist_fail`` and ``test_mbist_macro`` while ``test_mbist_done``
   is high. They are timed against ``core_clk`` with a four-cycle multicycle
   path.
5. Set ``test_mbist`` to 0. The outputs are gated by the pin and return to 0
   at once.

From software, over AHB-Lite:

1. Check that STATUS.BUSY and STATUS.MBIST_BUSY are 0, and set
   IRQ_ENABLE bit 2 if the interrupt is wanted.
2. Write 0x4 to CTRL (MBIST_START). An ERROR response means that the block was
   busy or its core was in reset.
3. Wait for ``irq`` or for IRQ_STATUS.MBIST_DONE.
4. Read STATUS.MBIST_FAIL (bit 9) and STATUS.MBIST_MACRO (bits 16:12).
5. Write 0x4 to IRQ_STATUS to clear the event.

After a run the block clears its color cache (2,048 ``core_clk`` cycles) before
the next decode reads input. Macro numbers are in the Skiff-WLD Specification,
section 7.

8 Hand-off views
================

``make handoff`` builds the views from the final database into
``build/handoff/``, each in an OpenROAD session of its own. Table 2 lists them.

.. list-table:: Table 2. Hand-off views
   :header-rows: 1
   :widths: 20 38 42

   * - View
     - File
     - Note
   * - GDS
     - ``skiff_wld.gds``
     - merged with the kit's cells. The platform has no layout for its SRAM
       macros, so they are empty cells that the SoC's GDS must fill.
   * - LEF abstract
     - ``skiff_wld.lef``
     - pins, M1 to M7 obstructions with the free M7 tracks open, M9 supply pins
   * - Liberty
     - ``skiff_wld_slow.lib``, ``skiff_wld_fast.lib``
     - from the routed design with extracted parasitics, one corner a session,
       in ``func`` with the port drivers removed. Macro timing comes from
       typical-only views, so these models are estimates.
   * - Netlist
     - ``skiff_wld.v``
     - final netlist with scan chains
   * - Parasitics
     - ``skiff_wld_slow.spef``, ``skiff_wld_fast.spef``
     - extracted from the routed design. The kit has one extraction model, so
       both files are equal.
   * - Constraints
     - ``skiff_wld_func.sdc``, ``skiff_wld_shift.sdc``,
       ``skiff_wld_mbist.sdc``
     - the block's constraints in each mode, written from the final layout
       with the port delays resolved to their reference registers

The pin regions of section 4 and the BIST run sequence of section 7 are part of
the hand-off. The views come from the last routed database, and the README states
whether that database has passed sign-off.
