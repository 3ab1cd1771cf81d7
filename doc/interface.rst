==========================================
Skiff-WLD WebP Lossless Decoder: Interface
==========================================

1 Interfaces
============

Skiff-WLD takes a WebP lossless file on an AXI4-Stream slave (``s_axis``) on
the west edge and returns its pixels on an AXI4-Stream master (``m_axis``) on
the east edge, both on ``core_clk``. Software controls it through a 32-bit
AHB-Lite slave and a level interrupt on ``fabric_clk``, on the south edge. Scan
and memory-test ports sit on the south edge too. This document gives what is
seen at the ports and registers. Internal behaviour, limits, error codes and
resets are in the Skiff-WLD Specification.

2 Ports
=======

Table 1 lists every port. The budget is the external delay, as a maximum
measured from the mean clock arrival at the block's registers. The minimum
external delay of every port is 0. Outputs drive a 10 fF load, and inputs are
driven by a ``BUFx2_ASAP7_75t_R``.

.. table:: Table 1. Ports

   ==========================  ===  =====  ==============  =====  ====================
   Port                        Dir  Width  Clock           Edge   Budget (ns)
   ==========================  ===  =====  ==============  =====  ====================
   ``core_clk``                in   1                      south
   ``core_rst_n``              in   1      ``core_clk``    south  0.5
   ``fabric_clk``              in   1                      south
   ``fabric_rst_n``            in   1      ``fabric_clk``  south  1.1
   ``s_axis_tdata``            in   64     ``core_clk``    west   0.5
   ``s_axis_tkeep``            in   8      ``core_clk``    west   0.5
   ``s_axis_tlast``            in   1      ``core_clk``    west   0.5
   ``s_axis_tvalid``           in   1      ``core_clk``    west   0.5
   ``s_axis_tready``           out  1      ``core_clk``    west   0.5
   ``m_axis_tdata``            out  64     ``core_clk``    east   0.45
   ``m_axis_tkeep``            out  8      ``core_clk``    east   0.45
   ``m_axis_tlast``            out  1      ``core_clk``    east   0.45
   ``m_axis_tuser``            out  1      ``core_clk``    east   0.45
   ``m_axis_tvalid``           out  1      ``core_clk``    east   0.45
   ``m_axis_tready``           in   1      ``core_clk``    east   0.45
   ``hsel``                    in   1      ``fabric_clk``  south  1.1
   ``haddr``                   in   12     ``fabric_clk``  south  1.1
   ``htrans``                  in   2      ``fabric_clk``  south  1.1
   ``hwrite``                  in   1      ``fabric_clk``  south  1.1
   ``hsize``                   in   3      ``fabric_clk``  south  1.1
   ``hwdata``                  in   32     ``fabric_clk``  south  1.1
   ``hready``                  in   1      ``fabric_clk``  south  1.1
   ``hreadyout``               out  1      ``fabric_clk``  south  1.1
   ``hrdata``                  out  32     ``fabric_clk``  south  1.1
   ``hresp``                   out  1      ``fabric_clk``  south  1.1
   ``irq``                     out  1      ``fabric_clk``  south  1.1
   ``test_mode``               in   1      static          south  4.0 in ``shift``
   ``test_se``                 in   1      both, shift     south  4.0 in ``shift``
   ``test_si``                 in   16     both, shift     south  4.0 in ``shift``
   ``test_so``                 out  16     both, shift     south  4.0 in ``shift``
   ``test_mbist``              in   1      static          south  4.0
   ``test_mbist_done``         out  1      ``core_clk``    south  4.0, four cycles
   ``test_mbist_fail``         out  1      ``core_clk``    south  4.0, four cycles
   ``test_mbist_macro``        out  5      ``core_clk``    south  4.0, four cycles
   ==========================  ===  =====  ==============  =====  ====================

In ``shift`` every port has the 4.0 ns budget against the 10 ns shift clocks.
Scan chains 0 to 14 shift on ``core_clk`` and chain 15 on ``fabric_clk``. The
static inputs are held by case analysis in each mode, and ``test_mbist`` also
enters a ``sync_2ff``. While ``test_mbist`` is high, the memory-test outputs
change only at the start and end of a run and hold each value for at least four ``core_clk`` cycles, so in
``mbist`` they are timed with a four-cycle multicycle path. ``test_so`` is 0
unless ``test_mode`` is 1. The memory-test outputs are ANDed with
``test_mbist`` at the port, so they are 0 whenever ``test_mbist`` is 0, and
after a rise of ``test_mbist`` they read 0 until the run that it starts has
ended.

The reset ports reach ``s_axis_tready``, ``m_axis_tvalid``, ``hreadyout`` and
``hresp`` through one gate each, which forces the handshake while the reset is
low. The two paths from ``fabric_rst_n`` are timed with the budgets of both
ports. The two from ``core_rst_n`` are not timed, because both handshakes fall
asynchronously when the reset is asserted. The release of ``fabric_rst_n`` is timed to every register of the
register file. ``core_rst_n`` is timed to one release register, which resets
the core logic one cycle later.

3 Bitstream input
=================

The input carries one whole WebP file per packet (the RIFF container of the
simple lossless format), with ``tlast`` on its last beat. Bytes are packed little
endian, byte 0 of a beat in ``tdata[7:0]``. ``tkeep`` is contiguous from bit 0,
and a beat may be partial only when it carries ``tlast``. ``tdata``,
``tkeep``, ``tlast`` and ``tvalid`` are captured in a skid buffer at the west
edge, and ``tready`` comes from a register.

``s_axis_tready`` is low while the decoder is idle, and goes high only after a
START has reached the core and any cache clear has finished. A beat offered
earlier waits. The decoder reads up to one beat a cycle.
After an image, and after an error or abort, it reads and discards the rest of
the packet up to and including the ``tlast`` beat, so the next START begins at
the next packet.

4 Pixel output
==============

Each beat carries two ARGB pixels in raster order, the first in
``tdata[31:0]`` and the second in ``tdata[63:32]``, each with A in bits 31:24,
R in 23:16, G in 15:8 and B in 7:0. ``tkeep`` is 0xFF, or 0x0F on a last beat
that holds one pixel. ``tuser`` is 1 on the first beat of an image and
``tlast`` on its last. Every output is driven from a register at the east edge,
and ``m_axis_tready`` enters a skid buffer. ``tvalid`` stays high until the beat
is accepted, except when ``core_rst_n`` is asserted.

After an error or an abort the stream ends with one beat with ``tlast`` = 1,
``tkeep`` = 0x00 and ``tdata`` = 0, unless the image's last beat has already been
sent. That beat has ``tuser`` = 1 when no pixel of the image was sent before it.

5 Registers
===========

5.1 Transfers
-------------

The register file is an AHB-Lite slave on ``fabric_clk``. A transfer is taken
when ``hsel``, ``hready`` and ``htrans[1]`` are high at a rising edge at which
``fabric_rst_n`` is high. IDLE and BUSY transfers get a zero-wait OKAY. Burst,
protection and lock signals are not ports. ``haddr[1:0]`` is ignored. Read data
is driven in the data phase from the registers, so a read returns every earlier
write, including one in the cycle just before. Table 2 gives the responses.

.. list-table:: Table 2. Transfer responses
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - ``hsize`` other than word (2)
     - ERROR at once, also to CTRL, no effect
   * - read of any address
     - OKAY, zero wait. Write-only and unmapped addresses read 0.
   * - write to IRQ_STATUS or IRQ_ENABLE
     - OKAY, zero wait
   * - write to a read-only or unmapped address
     - OKAY, zero wait, ignored
   * - write to CTRL
     - one wait state, then OKAY or ERROR as in table 3
   * - any transfer while ``fabric_rst_n`` is low
     - not taken, with ``hreadyout`` high and ``hresp`` low

ERROR is the two-cycle response: ``hresp`` high with ``hreadyout`` low, then both
high. The wait state of a CTRL write lets the register file decide from
``hwdata`` before it answers, and spaces commands so that they reach the core in
the order written.

5.2 Register map
----------------

Table 3 gives the register map. Offsets are bytes, and every register is 32
bits. Bits not listed read 0 and ignore writes.

.. list-table:: Table 3. Register map
   :header-rows: 1
   :widths: 8 14 9 14 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534B5744
     - "SKWD"
   * - 0x004
     - CONFIG
     - RO
     - 0x00000108
     - [4:0] ``GROUPS``, [15:8] version 1 (reset value for ``GROUPS`` = 8)
   * - 0x008
     - CTRL
     - WO
     - 0
     - [0] START, [1] ABORT, [2] MBIST_START, read as 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] MBIST_BUSY, [7:4] ERROR, [8] MBIST_DONE, [9] MBIST_FAIL,
       [16:12] MBIST_MACRO
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] ERROR, [2] MBIST_DONE
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] one enable for each IRQ_STATUS bit
   * - 0x018
     - IMAGE_SIZE
     - RO
     - 0
     - [13:0] width - 1, [29:16] height - 1
   * - 0x01C
     - PIXELS
     - RO
     - 0
     - pixels sent on ``m_axis`` by the last decode, low 32 bits

CTRL ignores bits 31:3 and acts on each of bits 2:0 written as 1. A write with
exactly one of them set is answered as follows:

* START: ERROR if BUSY or MBIST_BUSY is 1 or the core side is seen in reset,
  else OKAY, and BUSY is set.
* ABORT: OKAY. It ends a running decode with code 9, and has no effect when no
  decode is running or on an MBIST run.
* MBIST_START: ERROR if BUSY or MBIST_BUSY is 1 or the core side is seen in
  reset, else OKAY, and MBIST_BUSY is set.

A write of 0 is answered OKAY and does nothing. A write with more than one bit
set is answered ERROR and does nothing.

5.3 Status fields
-----------------

BUSY reads 1 from an accepted START until the decode's DONE or ERROR event sets
IRQ_STATUS, and also while the core reports a decode in progress, which covers
the time after a fabric reset. A held event counts as work in progress, so BUSY
reads 1 until it is raised. In the cycle in which a decode's event is set,
BUSY reads 0 unless a new START has been accepted since. MBIST_BUSY works the
same way for MBIST runs, including runs started by ``test_mbist`` and runs
requested by the pin but still waiting for a decode to end.

ERROR, IMAGE_SIZE and PIXELS are updated together when a decode's event is set,
and keep their values until the next one. ERROR holds the code of the
Skiff-WLD Specification, section 8.1. IMAGE_SIZE holds the size read from the
header. It reads 0 unless both the width and the height field were read
whole, so a file that ends inside them gives 0 (Skiff-WLD Specification,
section 8.2). PIXELS counts the pixels of the beats accepted on ``m_axis`` in
the decode (two for ``tkeep`` 0xFF, one for 0x0F, none for 0x00). It reads 0
for a decode that ends before the main image begins, and for a START cancelled
by an ABORT before it reached the decoder.

MBIST_DONE, MBIST_FAIL and MBIST_MACRO are set at the end of a run and
cleared when the next run is accepted or seen to start. MBIST_MACRO holds the
lowest-numbered failing macro, or 0.

6 Interrupt
===========

A decode that ends with code 0 sets IRQ_STATUS.DONE, one that ends with any
other code sets IRQ_STATUS.ERROR, and the end of an MBIST run sets
IRQ_STATUS.MBIST_DONE. A decode's event arises in the core within 3 ``core_clk``
cycles of the end of the decode (Skiff-WLD Specification, section 8.3), or
within 8 after a malformed beat that follows a complete image. Each event is
set within five ``fabric_clk`` cycles of the event in the core (two
``core_clk`` cycles to send it and the synchronizer).
``irq`` is high when any IRQ_STATUS bit is set together with its IRQ_ENABLE
bit, and follows them one ``fabric_clk`` cycle later from a register. It is a
level and stays high until software clears the bits or their enables. An event
sent just before a fabric reset is raised again after it (Skiff-WLD
Specification, section 9).

7 Test ports
============

``test_mode`` and ``test_se`` select scan and shift. ``test_si`` and ``test_so``
are the 16 chains. ``test_mbist`` selects the ``mbist`` mode, and its rising
level starts one March C- run. The run ends with ``test_mbist_done`` high,
``test_mbist_fail`` high if any macro failed, and ``test_mbist_macro`` holding
the lowest-numbered failing macro. A run started by MBIST_START while
``test_mbist`` is high shows its result at the pins too. The outputs return to
0 when the next run starts, and at once when ``test_mbist`` falls. The macro
numbers are in the Skiff-WLD Specification, section 7.

8 Requests that meet
====================

Table 4 gives the outcome wherever two requests can meet on one register or
resource. "Seen" means through the synchronizers of the other domain, which
takes up to four of its cycles.

.. list-table:: Table 4. Races and their outcomes
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - AHB write during a decode
     - IRQ_ENABLE and IRQ_STATUS writes act at once. START and MBIST_START get
       ERROR and do nothing. ABORT ends the decode with code 9. Reads return the
       previous decode's results until the event.
   * - START while a decode or MBIST run is busy
     - ERROR, no effect.
   * - START or MBIST_START while ``core_rst_n`` is low
     - ERROR from when the reset is seen (within four ``fabric_clk`` cycles of
       assertion) until its release is seen (within five after release). A
       command accepted before the reset was seen is lost with the reset. BUSY
       or MBIST_BUSY then reads 0 and no event is raised.
   * - START or MBIST_START while ``fabric_rst_n`` is low
     - not taken (section 5.1). A CTRL write cut by ``fabric_rst_n`` may or may
       not take effect.
   * - Transfer in the first cycle after a reset ends
     - served normally. After ``fabric_rst_n``, a command reaches the core once
       the core has seen the release. After ``core_rst_n``, START is answered
       ERROR until the release is seen, and a decode then waits for the cache
       clear before it reads input.
   * - MBIST_START during a decode
     - ERROR, no effect.
   * - ``test_mbist`` rises during a decode
     - the run waits until the decode ends, then runs. MBIST_BUSY reads 1 from
       when the fabric side sees the request.
   * - ``test_mbist`` rises and MBIST_START is written at about the same time
     - one run, one MBIST_DONE event. The write is answered OKAY if it comes
       before the fabric side sees the pin's run, else ERROR. A command that
       reaches the core during the run is served by that run.
   * - START accepted just before a pin-started run is seen
     - the decode is held and starts after the run and the cache clear. If the
       START and the pin's request reach the core in the same cycle, the decode
       goes first.
   * - ABORT and the natural end of a decode
     - exactly one event. DONE with code 0 if the decode had ended (last pixel
       beat accepted and input read to its ``tlast`` beat) before the ABORT
       reached the core, else ERROR with code 9, with no closing beat when the
       last pixel beat was already sent. Both are correct, and software must
       accept either.
   * - ABORT and an error that stops the decode
     - one ERROR event, with the error's code if the error stopped the decode
       before the ABORT reached the core, else 9. Software must accept either.
   * - ABORT when idle or during an MBIST run
     - OKAY, no effect.
   * - ABORT that reaches the core while its START still waits there (behind
       a pin-started run)
     - the START is dropped and one ERROR event with code 9 is raised, with
       IMAGE_SIZE and PIXELS 0. No input is read and no closing beat is sent.
   * - IRQ_STATUS write of 1 in the cycle in which the same bit is set by an event
     - the set wins, and the bit stays 1.
   * - IRQ_STATUS read in the cycle in which an event sets a bit
     - the order is free. The read may or may not show the bit, and the bit
       stays set.
   * - Read right after a write to the same register
     - the read returns the written value.
