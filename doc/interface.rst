Pongola-DES interface
=====================

This page gives what is seen at the ports and registers of ``des_top``. The
formats, packet rules and processing are in :doc:`plan`.

Ports
-----

=======================  =====  =====  ==============================================
port                     dir    width  function
=======================  =====  =====  ==============================================
``clk``                  in     1      core clock, 140 MHz (160 MHz grade)
``rst_n``                in     1      core reset, active low
``s_axil_aclk``          in     1      register clock, 70 MHz (80 MHz), edges aligned with
                                       every second ``clk`` edge
``s_axil_aresetn``       in     1      register-port reset, active low
``s_axis_tdata``         in     64     input stream data
``s_axis_tvalid``        in     1
``s_axis_tready``        out    1
``s_axis_tlast``         in     1      last beat of a packet
``s_axis_tdest``         in     2      packet kind: 0 raw line, 1 current block,
                                       2 window, 3 pair
``s_axis_tuser``         in     1      first packet of a frame
``m_axis_tdata``         out    64     output stream data
``m_axis_tvalid``        out    1
``m_axis_tready``        in     1
``m_axis_tlast``         out    1
``m_axis_tdest``         out    2      0 log line, 1 residual block, 2 vector row
``m_axis_tuser``         out    1      first packet of a frame of its kind
``s_axil_awaddr``        in     12     byte address, bits 1:0 ignored
``s_axil_awvalid``       in     1
``s_axil_awready``       out    1
``s_axil_wdata``         in     32
``s_axil_wstrb``         in     4
``s_axil_wvalid``        in     1
``s_axil_wready``        out    1
``s_axil_bresp``         out    2      0 OKAY, 2 SLVERR
``s_axil_bvalid``        out    1
``s_axil_bready``        in     1
``s_axil_araddr``        in     12
``s_axil_arvalid``       in     1
``s_axil_arready``       out    1
``s_axil_rdata``         out    32
``s_axil_rresp``         out    2      0 OKAY, 2 SLVERR
``s_axil_rvalid``        out    1
``s_axil_rready``        in     1
``scan_en``              in     1      scan shift enable, 0 in function
``test_mode``            in     1      scan test, 0 in function
``scan_in``              in     24     scan chain inputs
``scan_out``             out    24     scan chain outputs, 0 until stitched
=======================  =====  =====  ==============================================

The streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and
``tready`` are both 1, and an output holds its beat until it moves. The
register port follows AXI4-Lite without the ``prot`` signals.

Registers
---------

Addresses are byte offsets on the register port. Unlisted addresses answer
SLVERR, read as 0 and ignore writes. Writes to ``ID`` and to the read-only
``STATUS.idle`` bit answer OKAY and change nothing. Reserved bits read as 0.

=========  ================  ======  ==========================================
address    name              access  contents
=========  ================  ======  ==========================================
0x000      ``CTRL``          RW      bit 0 ``enable``, bit 1 ``restart`` (write
                                     1 while idle, reads 0), bit 2
                                     ``vector_raw`` (send unsmoothed vectors;
                                     written only while idle, kept otherwise),
                                     bit 3 ``weight_hold`` (release 1.1: the
                                     weight loop takes no correction; written
                                     only while idle, kept otherwise), bit 4
                                     ``vector_zero`` (release 2.1: every
                                     vector row carries (0, 0); written only
                                     while idle, kept otherwise)
0x004      ``STATUS``        RO/W1C  bit 0 ``idle`` (read only), bit 1
                                     ``length_error``, bit 2 ``order_error``
                                     (sticky, write 1 to clear)
0x008      ``FRAME``         RW      bits 3:0 W/64 - 1, bits 19:16 H/64 - 1;
                                     writable only while idle
0x00C      ``ID``            RO      0x4445_5301
0x400      ``LOG_TABLE``     RW      256 words, idx at 0x400 + 4 idx;
                                     only while idle
0x800      ``REGION_TABLE``  RW      256 words, entry 16 ry + rx at
                                     0x800 + 4 (16 ry + rx); only while idle
=========  ================  ======  ==========================================

``rst_n`` alone resets the registers, to 0 except ``STATUS.idle``, which
reads 1; ``s_axil_aresetn`` leaves them as they are. The tables are not
reset. Release 1.0 reads ``CTRL.weight_hold`` as 0 and ignores writes to
it. Releases before 2.1 and
release 2.1's base layout read ``CTRL.vector_zero`` as 0 and ignore writes
to it.

Field meanings
~~~~~~~~~~~~~~

``LOG_TABLE`` words hold base in bits 15:0 and slope in bits 31:16, both
unsigned.
``REGION_TABLE`` words hold the weight in bits 15:0 (Q2.14), the step in
bits 19:16 and the energy in bits 31:20.

Write strobes
~~~~~~~~~~~~~

A write changes only the bytes whose ``wstrb`` bit is 1, in registers and
tables alike. A ``STATUS`` error bit is cleared only by a 1 in a strobed
byte, and ``CTRL.restart`` acts only when byte 0 is strobed.

Concurrent requests
-------------------

=============================================  ================================
case                                           outcome
=============================================  ================================
a read and a write both pending in one cycle   the write is executed first,
                                               then the read, which sees the
                                               written value
AW and W in different cycles                   either order is accepted; the
                                               write executes when both are in
a second write or read while one is pending    waits; ``awready``, ``wready``
                                               or ``arready`` stays low until
                                               the response of the first is
                                               taken
table or ``FRAME`` access while not idle       SLVERR, nothing changes, reads
                                               return 0
``CTRL.restart`` written while not idle        SLVERR, ``CTRL`` is unchanged
``CTRL.vector_raw``, ``weight_hold`` or        OKAY; ``enable`` is written,
``vector_zero`` written while not idle         ``vector_raw``,
                                               ``weight_hold`` and
                                               ``vector_zero`` keep their
                                               values, and a later write
                                               while idle changes them
``CTRL.weight_hold`` written while a visit     the rest of the visit, after
is interrupted (``enable`` cleared, idle)      the next enable, starts from
                                               the table entry as written
                                               back and follows the new
                                               value
``CTRL.vector_zero`` written while a frame     every vector row sent after
is paused (``enable`` cleared, idle)           the next enable follows the
                                               new value, and rows already
                                               sent are not sent again
clearing ``enable`` during a packet            the packet and all work on it
                                               finish, then ``idle`` reads 1
``rst_n`` alone during a transfer              a register transfer accepted
                                               and not yet answered is
                                               answered with SLVERR; a table
                                               write among them may have been
                                               done
``s_axil_aresetn`` alone during a transfer     the response is lost; the access
                                               is done completely or not at
                                               all
an access in the first cycle after a reset     held off by the ready signals
                                               until the engine is out of
                                               reset, then served normally
a packet whose buffer is full                  ``s_axis_tready`` stays low
``m_axis_tready`` low                          the output holds its beat; the
                                               engine stalls behind it, with no
                                               loss
=============================================  ================================
