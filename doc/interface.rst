Igualada-DFU interface specification
====================================

The block has three AXI4-Stream ports on the main clock ``clk``, a 32-bit register port on
``reg_clk``, two resets and the scan ports. Everything seen at these ports is specified here; the
arithmetic behind the pixel values is in the Igualada-DFU specification.

Top-level ports
---------------

=====================  ====  =====  =======  ============================================================
Port                   Dir   Width  Clock    Use
=====================  ====  =====  =======  ============================================================
``clk``                in    1               main clock, 943 ps
``rst_n``              in    1      async    main-domain reset, active low
``reg_clk``            in    1               register port clock, 10 ns
``reg_rst_n``          in    1      async    register-domain reset, active low
``s_splat_tvalid``     in    1      clk      splat beat valid
``s_splat_tready``     out   1      clk      splat beat taken when both are high
``s_splat_tdata``      in    40     clk      ``{depth, B, G, R}``, 10 bits each
``s_splat_tuser``      in    1      clk      first pixel of a frame
``s_splat_tlast``      in    1      clk      last pixel of a line
``s_depth_tvalid``     in    1      clk      depth beat valid
``s_depth_tready``     out   1      clk      depth beat taken when both are high
``s_depth_tdata``      in    10     clk      depth of the output pixel
``s_depth_tuser``      in    1      clk      first pixel of a frame
``s_depth_tlast``      in    1      clk      last pixel of a line
``m_rgb_tvalid``       out   1      clk      output beat valid
``m_rgb_tready``       in    1      clk      output beat taken when both are high
``m_rgb_tdata``        out   30     clk      ``{B, G, R}``, 10 bits each
``m_rgb_tuser``        out   1      clk      first pixel of a frame
``m_rgb_tlast``        out   1      clk      last pixel of a line
``reg_req``            in    1      reg_clk  access request, held until ``reg_ack`` rises
``reg_we``             in    1      reg_clk  1 for a write
``reg_addr``           in    8      reg_clk  byte address; bits 1:0 are ignored
``reg_wdata``          in    32     reg_clk  write data
``reg_ack``            out   1      reg_clk  access done; held until ``reg_req`` falls
``reg_rdata``          out   32     reg_clk  read data, valid while ``reg_ack`` is high
``scan_en``            in    1      both     shift enable; 0 in functional mode
``scan_in``            in    5      both     chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``
``scan_out``           out   5      both     chain outputs
=====================  ====  =====  =======  ============================================================

Every ``tready`` and ``tvalid`` output and every data output is driven from a flip-flop, and every
``tready`` input is registered before it fans out.

Streams
-------

A frame on each stream is exactly ``W * H`` beats, line by line, where ``W`` and ``H`` come from the
frame's settings record and a zero counts as 4096. The block counts the beats itself. (Releases 1.2
to 1.6, which are no longer offered, stop both streams on a zero width or height until a main
reset.)

* At a frame start the block waits for a beat with ``tuser`` high. Beats before it are taken and
  dropped, and ``STATUS`` records the missing start of frame.
* Within a frame a beat with ``tuser`` high is taken as the next pixel, and ``STATUS`` records an
  early start of frame.
* ``tlast`` is compared with the block's own line end. A mismatch, early or missing, is recorded in
  ``STATUS`` and changes nothing else.

The output stream carries one beat for every depth beat, in order, with ``tuser`` on the first beat
of each frame and ``tlast`` on the last beat of each line, both from the block's counters. An
output beat is first offered (``m_rgb_tvalid`` high at a ``clk`` edge) at the 16th or 17th ``clk``
edge after the edge that takes its depth beat (the 15th or 16th in releases 1.1 to 1.4), or at the
edge after the one that takes the output beat before it, whichever is later. Frames on the depth
stream pair with splat frames in order.

Flow control
~~~~~~~~~~~~

* ``s_splat_tready`` is low at a frame start while the frame queue is full, at the start of each grid
  row until every partition has a free window slot for it, and from reset until all four partitions
  have cleared their windows.
* ``s_depth_tready`` is low at the first beat of a line until the composited rows that the line reads
  are written (specification, Depth stream window), while the output buffer lacks room, and in a cycle
  in which the slice banks are taken by a write.
* ``m_rgb_tvalid`` stays high, with its data held, until ``m_rgb_tready`` is high.

At a frame start these conditions hold every beat, with or without ``tuser``. Beats before the start
of frame are taken and dropped once the port is ready.

From release 1.6 a grid cell whose opacity is below 8 of 1023 in a slice is dropped from that slice
(the opacity floor). A pixel whose eight lookup corners are all dropped reads 0 (black) where
before the faint corners gave their color at full strength; other pixels take their color from the
kept corners.

From release 1.5 (the 1333 MHz grade) each stream port goes straight into a port register, and the
block counts a beat a cycle after taking it. The rules above hold at the ports unchanged: ready is
worked out a beat ahead, so no beat that the port takes waits in front of them.

Register port
-------------

Four-phase handshake on ``reg_clk``: the master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` held stable, the block raises ``reg_ack`` once the access is done (read data valid with
it), the master drops ``reg_req``, and the block drops ``reg_ack``. A new request may be raised once
``reg_ack`` is low. The access itself takes place in the main domain, where the registers live.
``reg_ack`` rises at most four ``reg_clk`` cycles after ``reg_clk`` first samples ``reg_req`` high, and
for an access raised during a main reset at most five ``reg_clk`` cycles after ``rst_n`` rises.
``reg_clk`` may stop between accesses, with ``reg_req`` and ``reg_ack`` low. It runs during either
reset.

Register map
~~~~~~~~~~~~

=======  ============  ======  =========================================================  ==========================
Address  Name          Access  Fields                                                     Reset
=======  ============  ======  =========================================================  ==========================
0x00     ``ID``        RO      ``0x44465504`` (``0x44465503`` in release 1.6,             ``0x44465504``
                               ``0x44465502`` in releases 1.4 and 1.5, ``0x44465501`` up
                               to release 1.3)
0x04     ``FRAME``     RW      [11:0] width ``W``, [27:16] height ``H``; pending           W 3840, H 2160
0x08     ``COMMIT``    WO      any write copies the pending set to the committed set       reads 0
0x0C     ``STATUS``    RW1C    sticky flags, write 1 to clear (see below)                  0
0x10     ``QUEUE``     RO      [2:0] settings records in the frame queue                   0
0x20+4n  ``SLICEn``    RW      [3:0] t0, [7:4] t1, [11:8] t2, [15:12] t3,                  t0 1, others 0, radius 0
                               [17:16] radius; pending, for slices n = 0 to 7
=======  ============  ======  =========================================================  ==========================

Bits not listed read as zero and ignore writes. Other addresses read as zero and ignore writes.
``FRAME`` and ``SLICEn`` read back the pending values. The committed set resets to the same values
as the pending set.

``STATUS`` bits: [0] splat start of frame missing, [1] splat start of frame early, [2] splat line
end mismatch, [3] depth start of frame missing, [4] depth start of frame early, [5] depth line end
mismatch, [6] output back-pressure (from release 1.4): set by a rising edge of ``clk`` at which
``m_rgb_tvalid`` is high and ``m_rgb_tready`` low, and reads 1 from at most two cycles after that
edge. Releases up to 1.3 read bit 6 as 0. Bits 0 to 5 read 1 from at most three ``clk`` cycles after
the edge at which the port takes the beat that sets them.

Partition ports
---------------

The partition ``dfu_part`` is instantiated four times with no parameter override.

=================  ====  =====  ==============================================================
Port               Dir   Width  Use
=================  ====  =====  ==============================================================
``clk``            in    1      main clock
``rst_n``          in    1      synchronous reset from the top, active low
``part_id``        in    2      tied identity: slices ``2 * part_id`` and ``2 * part_id + 1``
``pix_valid``      in    1      broadcast pixel valid
``pix_col``        in    6      grid column
``pix_slot``       in    3      row slot (grid row count modulo 8)
``pix_row_end``    in    1      last pixel of a grid row
``pix_frame_end``  in    1      last pixel of a frame
``pix_slice``      in    3      slice index ``s``
``pix_frac``       in    4      slice fraction ``f``
``pix_rgb``        in    30     ``{B, G, R}``
``cfg_width``      in    12     frame width of the frame being blurred
``cfg_height``     in    12     frame height of the frame being blurred
``cfg_slices``     in    36     radius and taps of the two slices, ``SLICEn`` layout, local
                                slice 0 in [17:0]
``win_credits``    out   4      cleared slots, counted modulo 16
``win_frame``      out   2      queue index of the frame being blurred
``cell_valid``     out   1      one record, for one cycle, per request
``cell_data``      out   40     ``{a, p_B, p_G, p_R}``, 10 bits each; all four zero when
                                ``a`` is below 8 (from release 1.6)
``cell_ready``     in    1      one-cycle request for the next record
``scan_en``        in    1      shift enable
``scan_in``        in    4      chain inputs
``scan_out``       out   4      chain outputs
=================  ====  =====  ==============================================================

All partition outputs come from flip-flops and all inputs go to flip-flops. ``cfg_`` follows a change
of ``win_frame`` within two cycles, and the partition reads ``cfg_`` no earlier than four cycles
after it changes ``win_frame``. At most one record request is outstanding.

Shared resources and ordering
-----------------------------

==============================================  ==============================================================
Requests that meet                              Outcome
==============================================  ==============================================================
Splat and blur read on one window macro         The splat read wins; the blur reads in the next free cycle.
Splat write and slot clear on one macro         The splat write wins; the clear word waits. A slot is reported
                                                free only after its last clear word is written.
Macro read and write of one address, one edge   The read returns the old word; the pipeline forwards the write.
Bank write and slicer read                      The write takes an idle cycle, or stalls the slicer one cycle
                                                when the next composited word is ready.
Register write during a frame                   Changes only the pending set. The frame keeps its record.
``COMMIT`` and a splat start of frame together  The frame takes the set committed before that write. From
                                                release 1.5 "together" means the edge on which the block
                                                counts the start beat, one ``clk`` edge after the port takes
                                                it.
``STATUS`` clear and a new flag together        The flag is set.
Two streams in different frames                 Free: each waits only as the depth stream window says.
==============================================  ==============================================================

Resets
------

No port accepts a transfer while the logic behind it is in reset: ``s_splat_tready``,
``s_depth_tready`` and ``m_rgb_tvalid`` are low, and no access is acknowledged. The resets act
through their synchronizers, so the stream ports go low within three ``clk`` cycles after ``rst_n``
falls and stay low until at least two cycles after it rises.

Main reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clears every main-domain register: counters, pipelines, the frame queue, the settings (to their
  reset values), ``STATUS``, the compositor and the slicer. Data in flight is lost.
* Each partition then clears all its window slots, so the first frame after a reset depends only on
  its own pixels. ``s_splat_tready`` rises once all four partitions have finished, 137 ``clk``
  cycles after the first ``clk`` edge with ``rst_n`` high.
* Both streams start again at a frame start and drop beats until ``tuser``. The sources must restart
  at the first beat of the same frame on both streams, because frames are paired only by order.
* Register port: an access that has not yet been acknowledged waits and is carried out after the
  reset ends, on the reset values. ``reg_ack`` does not rise while the main domain is in reset,
  except in the first two ``reg_clk`` cycles after ``rst_n`` falls, and then only for an access that
  the main domain finished before the reset (the reset state reaches ``reg_clk`` through a two-flop
  synchronizer). An acknowledge that is already high, with its read data, is held until ``reg_req``
  falls. An acknowledged access is never carried out again.

Register reset alone (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clears the register-side handshake. ``reg_ack`` can still rise in the first two ``reg_clk`` cycles
  after ``reg_rst_n`` falls, for an access that the main domain has finished, and is low from the
  third ``reg_clk`` edge until the reset ends.
* An access whose request had reached the main domain may have taken effect there, but is not
  acknowledged, except in those two cycles. After the reset a ``reg_req`` that is still high is taken as a new access.
* The main domain, its settings and the streams are unaffected.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises, or at any time during or
after a main reset, is carried out and acknowledged once the main domain is out of reset. A stream
beat offered in the first cycle after ``rst_n`` rises is taken once ``tready`` rises.
