Weser-VR interface
==================

This document specifies what is seen at the ports and registers of
``weser_vr``, fully enough to verify the block from. The arithmetic that
turns voxels into pixels is in the specification (:doc:`specification`,
section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - ``clk`` domain reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - north
     - ``axil_clk`` domain reset, active low
   * - ``s_axis_voxel_tdata``
     - in
     - 64
     - ``clk``
     - west
     - one 2x2x2 cell of voxels
   * - ``s_axis_voxel_tuser``
     - in
     - 16
     - ``clk``
     - west
     - brick header, read on the first beat of a brick
   * - ``s_axis_voxel_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a brick
   * - ``s_axis_voxel_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``s_axis_voxel_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``m_axis_pixel_tdata``
     - out
     - 64
     - ``clk``
     - east
     - one pixel
   * - ``m_axis_pixel_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last pixel of a tile
   * - ``m_axis_pixel_tvalid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``m_axis_pixel_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``axil_clk``
     - north
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axil_clk``
     - north
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - north
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - north
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axil_clk``
     - north
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - north
     - 00 OKAY, 10 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axil_clk``
     - north
     -
   * - ``s_axil_araddr``
     - in
     - 8
     - ``axil_clk``
     - north
     - byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axil_clk``
     - north
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - north
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - north
     - 00 OKAY, 10 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axil_clk``
     - north
     -
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - north
     - level interrupt, active high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs

Both streams follow AXI4-Stream: a beat moves in a cycle in which
``tvalid`` and ``tready`` are both high, and ``tvalid`` of an output never
falls before its beat has moved. Every stream input is registered at the
port and every stream output is driven from a register.

Voxel stream
------------

A brick is exactly 512 beats. Beat ``n`` carries cell
``(cx, cy, cz) = (n[2:0], n[5:3], n[8:6])``, and byte ``i`` of
``tdata`` (bits ``8i+7`` to ``8i``) is voxel
``(2cx + i[0], 2cy + i[1], 2cz + i[2])`` of the brick.

.. list-table:: Brick header (``tuser`` of beat 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``brick_x``
     - brick index on x; the brick covers voxels ``15*brick_x`` to
       ``15*brick_x + 15``
   * - ``[7:4]``
     - ``brick_y``
     - brick index on y
   * - ``[11:8]``
     - ``brick_z``
     - brick index on z
   * - ``[12]``
     - ``tile_first``
     - first brick of a tile: the tile's parameters are taken when it is
       rendered
   * - ``[13]``
     - ``tile_last``
     - last brick of a tile: its pixels follow it
   * - ``[15:14]``
     -
     - reserved, write 0

``tuser`` of beats 1 to 511 is ignored. ``tlast`` must be high on beat 511
and low on the others. A brick with ``tlast`` elsewhere still counts as
512 beats, and sets ``STATUS.stream_error``.

The block holds two bricks. While both are held, ``s_axis_voxel_tready``
stays low until the older one has been rendered. A tile is the bricks from
one with ``tile_first`` to the next with ``tile_last``; a brick with both
flags is a tile of one brick. The firmware sends a tile's bricks in an
order in which every ray meets them front to back.

Pixel stream
------------

Each tile gives 256 pixels, for rays 0 to 255 in order (ray
``r = 16*py + px``), with ``tlast`` on ray 255.

.. list-table:: Pixel (``tdata``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``maximum``
     - maximum sample value, 0 with no sample
   * - ``[15:8]``
     - ``minimum``
     - minimum sample value, 255 with no sample
   * - ``[23:16]``
     - ``average``
     - ``floor(sum / count)``, 0 with no sample
   * - ``[31:24]``
     - ``composite``
     - composited inverted intensity, ``C[15:8]``
   * - ``[41:32]``
     - ``maximum_depth``
     - depth index of the first sample that reached the maximum
   * - ``[51:42]``
     - ``minimum_depth``
     - depth index of the first sample that reached the minimum
   * - ``[60:52]``
     - ``opacity``
     - final opacity ``A``, 0 to 256
   * - ``[61]``
     - ``terminated``
     - opacity reached the threshold
   * - ``[62]``
     - ``hit``
     - at least one sample was counted
   * - ``[63]``
     -
     - 0

Registers
---------

32-bit registers at byte addresses on the AXI4-Lite port. Every access
gets ``OKAY`` outside a reset of the ``clk`` domain (section Resets). Unmapped addresses read 0 and ignore writes, and so do the
unused bits of a register. Writes honour ``wstrb``. Parameter registers
are the working set: reads return what was written, and rendering uses the
shadow copy taken when the first brick of a tile starts.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CAPABILITY``
     - RO
     - lanes
     - ``[3:0]`` number of sample lanes
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - 0; ``busy`` is 1 during the initialisation after ``rst_n``
     - ``[0] busy`` (RO), ``[1] tile_done`` (W1C), ``[2] stream_error``
       (W1C), ``[4] brick_wait`` (W1C, revision B0; reads 0 in A0)
   * - 0x08
     - ``INT_ENABLE``
     - RW
     - 0
     - ``[1] tile_done``, ``[2] stream_error``
   * - 0x0C
     - ``PERF_CLEAR``
     - WO
     -
     - writing 1 to ``[0]`` clears both performance counters; reads 0
   * - 0x10
     - ``PERF_SAMPLES``
     - RO
     - 0
     - samples issued since the last clear
   * - 0x14
     - ``PERF_CYCLES``
     - RO
     - 0
     - cycles from the first issue after the last clear to the latest
       issue, inclusive
   * - 0x20, 0x24, 0x28
     - ``ORIGIN_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - ``[19:0]`` tile origin, signed Q12.8
   * - 0x30, 0x34, 0x38
     - ``PIXEL_U_X``, ``_Y``, ``_Z``
     - RW
     - 0x100, 0, 0
     - ``[15:0]`` step between pixel columns, signed Q8.8
   * - 0x40, 0x44, 0x48
     - ``PIXEL_V_X``, ``_Y``, ``_Z``
     - RW
     - 0, 0x100, 0
     - ``[15:0]`` step between pixel rows, signed Q8.8
   * - 0x50, 0x54, 0x58
     - ``STEP_X``, ``_Y``, ``_Z``
     - RW
     - 0, 0, 0x100
     - ``[15:0]`` step between samples, signed Q8.8
   * - 0x60
     - ``RAY_LENGTH``
     - RW
     - 0
     - ``[10:0]`` samples per ray, 1 to 1024; 0 means 1024
   * - 0x64
     - ``OPACITY_RAMP``
     - RW
     - 0
     - ``[7:0] low``, ``[15:8] slope``
   * - 0x68
     - ``OPACITY_THRESHOLD``
     - RW
     - 0x100
     - ``[8:0]`` termination threshold, 0 to 511
   * - 0x6C
     - ``DEPTH_DECAY``
     - RW
     - 0
     - ``[7:0]`` depth weight slope

``STATUS.busy`` is high from the start of a tile's first brick until its
last pixel has been sent, and while ray-state memory is initialised after
``rst_n`` (512 cycles). ``tile_done`` is set when the last pixel of a tile
moves, ``stream_error`` when a brick's ``tlast`` is misplaced. ``irq`` is
high while ``STATUS[2:1] & INT_ENABLE[2:1]`` is not 0. It changes at the
first ``axil_clk`` edge after the ``clk`` edge at which ``STATUS`` or
``INT_ENABLE`` changes, and is 0 while the ``axil_clk`` domain is in reset.

``STATUS.brick_wait`` exists in revision B0 only. It is set in every
``clk`` cycle in which a tile is in progress and the block holds none of
its bricks: every brick of the tile taken so far has been rendered, and
the next one has not been received in full, so the lanes wait for it. The
wait ends a few cycles after the last beat of that brick is accepted, when
the brick is taken. A tile is in progress from the start of its first
brick until its last brick has been rendered. A tile of one brick never
sets the bit, and neither does a stream that completes each brick of a
tile before the lanes finish the one before it. Writing 1 to bit 4 with
``wstrb[0]`` set clears it. ``rst_n`` clears it, and ``axil_rst_n`` alone
keeps it. It does not drive ``irq``. In A0 bit 4 reads 0 and ignores
writes.

Order and outcome where requests meet
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A voxel fill and a lane B read on the same bank port
     - The fill wins; lane B issues no sample whose read would meet it.
       Rendering results do not depend on the timing of fills.
   * - Both lanes on ray state
     - A ray is on one lane at a time. Write-backs of the two lanes are
       taken one at a time, lane A first when both wait. Results do not
       depend on which lane renders which ray.
   * - Set-up of a ray and its previous write-back
     - Set-up waits until the write-back is written, so it reads the
       updated state.
   * - AXI-Lite write and read accepted in the same ``axil_clk`` cycle
     - The write is performed first.
   * - AXI-Lite write and read of one register in successive requests
     - Requests are performed one at a time in the order accepted. A write
       counts as accepted when both its address and its data have been
       accepted, so a read accepted before the second half is performed
       first. A read can be accepted while an earlier write holds the
       write channels.
   * - A hardware set of a ``STATUS`` bit and a write-one-to-clear of it in
       the same ``clk`` cycle
     - The set wins; the bit stays 1.
   * - A parameter written while a tile renders
     - The tile in progress keeps the shadow copy. The value applies from
       the next tile whose first brick starts after the write has been
       acknowledged.
   * - ``PERF_CLEAR`` in the cycle of an issue
     - The clear wins; that cycle's samples are not counted.
   * - Pixel stream held off (``tready`` low)
     - Rendering of the next tile stops at the first ray slot whose pixel
       has not been read out. No pixel is lost or changed.

Resets
------

No port accepts a transfer while the logic behind it is in reset.
``s_axis_voxel_tready`` and ``m_axis_pixel_tvalid`` are low while the
``clk`` domain is in reset. The AXI-Lite readies are low while the
``axil_clk`` domain is in reset, and from shortly after ``rst_n`` is
asserted until shortly after the ``clk`` domain is released. They change
only at ``axil_clk`` edges, except when ``axil_rst_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every ``clk`` register returns to its reset value: parameters,
       status, counters, the tile in progress, buffered bricks and queued
       pixels are lost. A brick in transfer must be sent again from its
       first beat. After release, ray-state memory is initialised in 512
       cycles, during which a brick can already be loaded. ``irq`` falls.
       AXI-Lite requests complete as given below.
   * - ``axil_rst_n`` alone
     - 4 ``axil_clk`` cycles
     - The AXI-Lite channels return to idle and drop any response not yet
       taken. A request in flight has either been performed or not.
       Rendering, parameters and status are kept.
   * - Both
     - the longer of the two
     - As ``rst_n``, with the channels idle.

The synchronizers release a domain at the second edge of its clock after
its reset port rises. ``s_axis_voxel_tready`` rises one ``clk`` edge
later, at the third ``clk`` edge after ``rst_n`` rises. The AXI-Lite
readies fall and rise at these ``axil_clk`` edges:

.. list-table::
   :header-rows: 1

   * - Event
     - AXI-Lite readies
   * - ``rst_n`` asserted
     - low from the third ``axil_clk`` edge after ``rst_n`` falls, or the
       fourth when ``rst_n`` falls within a setup time of the first
   * - ``rst_n`` released alone
     - high from the third ``axil_clk`` edge after the ``clk`` domain's
       release
   * - ``axil_rst_n`` asserted
     - low at once
   * - ``axil_rst_n`` released alone
     - high from the fifth ``axil_clk`` edge after ``axil_rst_n`` rises
   * - both released
     - high from the later of the two edges above

A ready whose channel still holds a request accepted before the reset
rises only once that request has been answered. A transfer offered at the
release is accepted at the next edge after its ready rises.

Under ``rst_n`` a request completes with ``OKAY`` only if the ``clk``
domain performed it before ``rst_n`` was asserted, and then a read
returns the value it had then. Every other request held or accepted from
the assertion until the readies rise again completes with ``SLVERR``
(read data 0) once its response channel is free, and is not performed.
This includes the requests accepted at the edges before the readies fall,
and a request that waits behind a response not yet taken until after the
release. A request performed before the assertion and answered after it
can complete with either response.
