.. ============================================================================
.. interface.rst  Omegna-STX ports, registers and result format
.. ============================================================================

=====================================
Omegna-STX interface specification
=====================================

1 Ports
=======

The ports are grouped by interface, and every port of an interface carries
its prefix. The table below lists them with the edge they leave on.

.. table:: Ports

   ==================  ==========  ====  ===========  ====================================================
   Port                Width       Dir   Clock        Function
   ==================  ==========  ====  ===========  ====================================================
   ``smp_valid``       1      in         ``clk``      a cell is offered
   ``smp_ready``       1      out        ``clk``      the cell is taken on this edge
   ``smp_first``       1      in         ``clk``      the cell is the first of a window
   ``smp_cell``        8      in         ``clk``      cell index in the ring
   ``smp_tag``         16          in    ``clk``      event tag, read from the first cell
   ``smp_data``        96          in    ``clk``      channel c in bits 12c+11 to 12c, unsigned
   ``res_valid``       1      out        ``clk``      a result beat is offered
   ``res_ready``       1      in         ``clk``      the beat is taken on this edge
   ``res_last``        1      out        ``clk``      the beat is the second of a result
   ``res_data``        64          out   ``clk``      result beat (section 4)
   ``s_axi_awvalid``   1      in         ``axi_clk``  AXI4-Lite write address
   ``s_axi_awready``   1      out        ``axi_clk``
   ``s_axi_awaddr``    16          in    ``axi_clk``
   ``s_axi_awprot``    3      in         ``axi_clk``  ignored
   ``s_axi_wvalid``    1      in         ``axi_clk``  AXI4-Lite write data
   ``s_axi_wready``    1      out        ``axi_clk``
   ``s_axi_wdata``     32          in    ``axi_clk``
   ``s_axi_wstrb``     4      in         ``axi_clk``
   ``s_axi_bvalid``    1      out        ``axi_clk``  AXI4-Lite write response
   ``s_axi_bready``    1      in         ``axi_clk``
   ``s_axi_bresp``     2      out        ``axi_clk``  OKAY (0) or SLVERR (2)
   ``s_axi_arvalid``   1      in         ``axi_clk``  AXI4-Lite read address
   ``s_axi_arready``   1      out        ``axi_clk``
   ``s_axi_araddr``    16          in    ``axi_clk``
   ``s_axi_arprot``    3      in         ``axi_clk``  ignored
   ``s_axi_rvalid``    1      out        ``axi_clk``  AXI4-Lite read data
   ``s_axi_rready``    1      in         ``axi_clk``
   ``s_axi_rdata``     32          out   ``axi_clk``
   ``s_axi_rresp``     2      out        ``axi_clk``  OKAY (0) or SLVERR (2)
   ``clk``             1      in                      core clock, 150 MHz
   ``axi_clk``         1      in                      AXI clock, 75 MHz, rising edges aligned with ``clk``
   ``rst_n``           1      in                      ``clk`` domain reset, active low, asynchronous
   ``axi_rst_n``       1      in                      ``axi_clk`` domain reset, active low, asynchronous
   ``scan_en``         1      in                      scan shift enable
   ``test_mode``       1      in                      bypasses the reset synchronizers
   ``scan_in``         16          in                 scan chain inputs
   ``scan_out``        16          out                scan chain outputs, low in the RTL
   ==================  ==========  ====  ===========  ====================================================

The sample stream (123 pins) leaves on the north edge, the result stream (67)
on the east edge, and AXI, clocks, resets and test (158) on the west edge.

2 Streams
=========

Both streams transfer on a rising ``clk`` edge with valid and ready high.
``smp_ready`` can fall in any cycle, also in the middle of a window, and the
digitizer holds its data while it is low. ``smp_ready`` is low while
``CTRL.enable`` is 0 and during a ``clk`` reset, from the time given in the
specification (section 5.2) after ``rst_n`` falls. ``res_valid`` falls within
the same time.

A result is two beats. ``res_last`` marks the second. ``res_valid`` stays high
and ``res_data`` and ``res_last`` stay stable from the first beat until the
second has been taken; only a ``clk`` reset can cut a result after its first
beat, so a consumer drops a first beat that is followed by another first
beat. The block never waits for ``res_ready`` before it starts work, and a
sink may wait for ``res_valid`` before it raises ``res_ready``.

3 Registers
===========

The AXI map has three regions. Addresses are byte addresses, and bits 1 and 0
are ignored. On an idle front end the valid of an answer rises three
``axi_clk`` cycles after the handshake that completes the request, for reads
and writes alike. The port's behaviour across resets is given in sections 5.2
and 5.4 of the specification.

.. table:: Address map

   =================  ==========================  =====================================================
   Range              Region                      Access
   =================  ==========================  =====================================================
   0x0000 to 0x00FF   registers                   32-bit, byte strobes honoured
   0x1000 to 0x13FF   template memory, 256 words  write-only, broadcast to every lane
   0x4000 to 0x5FFF   calibration, 2048 words     write-only, word = 8 x cell + channel
   =================  ==========================  =====================================================

.. table:: Registers

   ======  =================  ======  ==================  ===================================================
   Offset  Name               Access  Reset               Fields
   ======  =================  ======  ==================  ===================================================
   0x000   ``CTRL``           RW      0                   [0] enable
   0x004   ``STATUS``         RO      0                   [0] busy, [1] enable
   0x008   ``ID``             RO      0x53540000 + LANES  [7:0] number of lanes, [31:16] 0x5354
   0x010   ``NOISE_THR``      RWc     0                   [12:0] noise threshold, unsigned
   0x014   ``AMP_THR``        RWc     0                   [12:0] amplitude threshold, unsigned
   0x018   ``CFD_FRAC``       RWc     0x80                [7:0] constant fraction, 1/256
   0x01C   ``CFD_OFFSET``     RWc     0                   [15:0] template crossing offset, signed, 1/256 cell
   0x020   ``CHI_THR``        RWc     0xFFFFFFFF          [31:0] chi-square threshold
   0x024   ``VELOCITY``       RWc     0x100               [14:0] position per time unit, 1/256
   0x028   ``RING_PERIOD``    RWc     0x10000             [19:0] calibrated period of the 256-cell ring
   0x040   ``WINDOWS``        RW      0                   complete windows taken
   0x044   ``FRAME_ERRORS``   RW      0                   framing errors
   0x048   ``SHORT_WINDOWS``  RW      0                   windows cut short or dropped by clearing enable
   0x04C   ``NOISE_DROPS``    RW      0                   channels dropped by the noise threshold
   0x050   ``PULSES``         RW      0                   pulses written to the queue
   0x054   ``RESULTS``        RW      0                   results sent (second beats taken)
   0x058   ``FIT_FAILS``      RW      0                   pulses that leave a lane with the fit-failed flag
   0x05C   ``CHI_FLAGS``      RW      0                   pulses that leave a lane with the chi-square flag
   ======  =================  ======  ==================  ===================================================

``busy`` is 1 while any window, pulse or result is held anywhere in the
datapath. RWc registers and both memories accept a write only while
``CTRL.enable`` is 0 and ``busy`` is 0; otherwise the write answers SLVERR
and changes nothing, because every memory and threshold is read on a fixed
schedule while the block runs. A read of a memory, a write to a read-only
register, an address outside the map or at an offset of the register region
that holds no register, and a memory write whose strobes are not all set
answer SLVERR, and a read answered so returns 0. A register write with no
strobe set changes nothing and answers OKAY, unless the register is
read-only or the RWc rule refuses it.
Unused register bits read 0.

A calibration word holds the pedestal in bits 11 to 0 and the cell time in
bits 31 to 12. A template word holds F in bits 15 to 0 and D in bits 31 to 16.
Both memories hold undefined data after a ``clk`` reset and must be written
in full before ``CTRL.enable`` is set.

The counters are 32 bits and saturate at 0xFFFFFFFF. A write loads a counter
with the written bytes. A read in the same ``clk`` cycle as an increment
returns the value before the increment. A write in the same cycle as an
increment keeps the written value, and that increment is lost.

4 Result beats
==============

The first beat carries the event, the strip and the flags; the second the
position and the amplitudes. Flags with a suffix 0 belong to the even
channel (2k) of strip k and those with 1 to the odd channel (2k+1).

.. table:: First beat (``res_last`` = 0)

   ========  ====================================================================
   Bits      Field
   ========  ====================================================================
   63:48     event tag
   47:40     first cell index of the window
   39:38     strip k
   37        single: only one end of the strip was kept
   36        end of a single result: 0 for channel 2k, 1 for 2k+1, 0 in a paired
             result
   35        amplitude-only 1
   34        amplitude-only 0
   33        no crossing 1
   32        no crossing 0
   31        fit failed 1
   30        fit failed 0
   29        chi-square 1
   28        chi-square 0
   27:16     0
   15:0      hit time, signed, 1/256 cell from the nominal time of the first cell
   ========  ====================================================================

.. table:: Second beat (``res_last`` = 1)

   ========  ==================================================================
   Bits      Field
   ========  ==================================================================
   63:40     position, signed
   39:20     amplitude of channel 2k, 1/8 count
   19:0      amplitude of channel 2k+1, 1/8 count
   ========  ==================================================================

5 Order and conflicts
=====================

The cases below are where two requests can meet on one address or resource.

.. table:: Conflicts

   ==========================================  ===================================================================
   Case                                        Outcome
   ==========================================  ===================================================================
   AXI read and write waiting together         one request is served at a time; the read goes first, except
                                               that a write that has waited through one read goes next
   answer waiting for its ready                the next request, on either channel, waits until it is taken
   AW and W arrive apart                       each is held one deep; the write runs once both are held
   AXI memory write against datapath reads     cannot meet: the write needs ``enable`` 0 and ``busy`` 0
   AXI threshold write while running           SLVERR, nothing changes
   ``CTRL.enable`` cleared during a window     the open window is dropped and counted; complete windows drain
   counter read and its increment              the read returns the value before the increment
   counter write and its increment             the written value is kept
   both ends of a strip finishing              lanes never finish in the same cycle; the later end completes
                                               the entry, and which end comes first is free
   results of several strips                   leave in the order their entries became ready, which is free
                                               with respect to the order of the windows
   two windows with one tag                    never joined: ends match by result entry, not by tag
   ``res_ready`` low for a long time           entries fill, dispatch stops, the queue and banks fill, and
                                               ``smp_ready`` falls; nothing is lost
   ``smp_valid`` low for a long time           a complete window is processed at once; nothing waits for the
                                               next window
   ``clk`` reset during an AXI request         the readies fall after the second ``axi_clk`` edge after
                                               ``rst_n`` falls; a request issued to ``stx_regs`` at A1 or A2,
                                               after the reset has closed it, answers SLVERR, a transfer still
                                               held in the front end after A2 is kept and served after the
                                               reset, and ``stx_regs`` is reset
                                               only once the front end is closed and idle; a pending answer is
                                               unchanged
   transfer held over a ``clk`` reset while    issued after the reset once the answer is taken, so answers
   an answer waits                             leave in order, one per accepted transfer
   ``axi_clk`` reset during a request          the front end clears at once; a request already passed completes
                                               in ``stx_regs``, and its answer is discarded
   access in the first cycle after a reset     served normally: it waits until the readies rise, or after a
                                               ``rst_n`` pulse that ends before A1 it is taken at A2 and held
                                               in the front end over the register reset
   ==========================================  ===================================================================
