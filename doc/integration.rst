Weser-VR integration
====================

Weser-VR is a hard block of 2,764.60 x 1,305.60 um in sky130hd, one flat
level with ten SRAM macros. It is delivered to the SoC in two revisions,
A0 and B0, where B0 is a metal-only change of A0. The block connects to the
chip through signal pins on met2 and met3 at its four die edges and through
VDD and VSS straps on met5, and it takes two clocks whose rising edges are
aligned.

The database behind the figures below is not signed off. Its whole
sign-off run (Antennas beyond a diode, and slew by sizing, on the detailed
routes, section Whole sign-off of the fourth pass) ended SIGNOFF OPEN
with 28 groups passed and two open: antenna (66 nets) and electrical
(1,245 pins over the slew limit at ss). Revision B0 misses more, listed
under Revisions A0 and B0.
Every view is built again from the final database of each revision.

The views of A0 and the tables marked D1 come from the flow's final
database of four timing ECO passes, which adds antenna diodes and buffers
in front of SRAM inputs and of cell inputs beyond a diode (run records
"Repairs before detailed routing, diodes on the detailed routes and the
recurrence start" and "Antennas beyond a diode, and slew by sizing, on the
detailed routes"). Against the release database it adds 89 buffers on
SRAM inputs and cell inputs inside the block and changes no port. The
views of B0 were rebuilt from the B0 database built on it (``make
handoff-b0``).

Views
-----

``make handoff`` builds the views of A0 from ``build/weser_vr/final.odb``
into ``build/weser_vr/handoff``, and ``make handoff-b0`` builds those of B0
from ``build/weser_vr_b0`` in the same way. ``HANDOFF_BUILD`` names another
build folder that holds a ``final.odb`` and ``final.gds``. Each view is
checked when it is written, and a view that fails its check is deleted.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``weser_vr.gds``
     - the streamed layout of the final database
   * - Abstract
     - ``weser_vr.lef``
     - pins, the met5 supply straps as VDD and VSS pins, and obstructions
       on every layer the block uses
   * - Netlist
     - ``weser_vr.v``
     - every instance, fill and tap cells included, without supply pins
   * - Netlist with supplies
     - ``weser_vr.pg.v``
     - the same with VDD and VSS ports and every cell's supply pins
   * - Timing models
     - ``weser_vr_ss_100C_1v60.lib``, ``weser_vr_tt_025C_1v80.lib``,
       ``weser_vr_ff_n40C_1v95.lib``
     - functional mode, one corner each
   * - Parasitics
     - ``weser_vr_ss_100C_1v60.spef``, ``weser_vr_tt_025C_1v80.spef``,
       ``weser_vr_ff_n40C_1v95.spef``
     - the kit's maximum, nominal and minimum extraction rules
   * - Constraints
     - ``weser_vr_func.sdc``, ``weser_vr_shift.sdc``
     - the constraints of each mode as read on the built clock tree
   * - Spare-cell map
     - ``weser_vr_spares.txt``
     - every spare cell with its place, scan chain and B0 use

Each timing model is written in an OpenROAD session that has only its own
corner loaded. With several corners the model takes the worst of all of
them, so the fast model would get the slow clock-to-output and hide hold
violations at the chip level. The session reads that corner's SPEF and the
functional SDC less its ``set_driving_cell``, so the model leaves the drive
of the inputs to the chip. Extraction sets the kit's via resistances per
cut (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm) and runs in a
session of its own. The mode SDCs are written after ``read_sdc`` with the
clock tree taken as built, so their port budgets name a register clock pin
of the tree.

Database of the figures
-----------------------

Tables marked D1 come from A0's final database of the flow's four
timing ECO passes, signed off by ``make signoff`` at commit 170b7a5 on
the clean checkout's route database (Antennas beyond a diode, and slew by
sizing, on the detailed routes, section Whole sign-off of the fourth
pass). This is ``final.odb`` with SHA-256
f59007fda9ceffad06849fd37f18af1e191dba35d47a1237766818f2112efd61, the
database of that run's whole sign-off. Its views were rebuilt with
``make handoff``, and the rows of the D1 tables were printed by
``make handoff-figures``, which reads the database and the models. These
figures change with the final database and are refreshed by running both
targets on it. Power, IR drop and the clock arrival at the port registers
come from the whole sign-off run of the same database.

Against the release database (SHA-256 373511cd75fda6ac...), the pins,
supply straps and scan chains are the same. The insertion delay, the
clock pin capacitance and the port timing of the models differ. Against
the third pass's database (SHA-256 12fcdb4bb611b304...), which these
tables held before, the pins, supply straps and scan chains are the same,
and the other rows differ by at most 0.006 ns and 0.5 fF.

Outline and pins
----------------

The die is 2,764.60 x 1,305.60 um with the core 10.12 um in from the west
and east edges and 10.88 um in from the south and north edges. Every signal
pin lies on the die edge. Pins on the north and south edges are met2
shapes of 0.14 x 0.485 um, and pins on the west and east edges are met3
shapes of 0.30 x 0.80 um. Positions run along the edge from the die's
lower-left corner.

.. list-table:: Signal pins (D1)
   :header-rows: 1

   * - Edge
     - Port
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - west
     - ``s_axis_voxel_tdata``
     - met3
     - 64
     - 597.23
     - 709.05
   * - west
     - ``s_axis_voxel_tuser``
     - met3
     - 16
     - 602.67
     - 707.69
   * - west
     - ``s_axis_voxel_tvalid``
     - met3
     - 1
     - 672.03
     - 672.33
   * - west
     - ``s_axis_voxel_tlast``
     - met3
     - 1
     - 688.35
     - 688.65
   * - west
     - ``s_axis_voxel_tready``
     - met3
     - 1
     - 704.67
     - 704.97
   * - east
     - ``m_axis_pixel_tdata``
     - met3
     - 64
     - 608.11
     - 698.17
   * - east
     - ``m_axis_pixel_tlast``
     - met3
     - 1
     - 614.91
     - 615.21
   * - east
     - ``m_axis_pixel_tready``
     - met3
     - 1
     - 674.75
     - 675.05
   * - east
     - ``m_axis_pixel_tvalid``
     - met3
     - 1
     - 680.19
     - 680.49
   * - north
     - ``s_axil_awaddr``
     - met2
     - 8
     - 1215.94
     - 1348.56
   * - north
     - ``s_axil_araddr``
     - met2
     - 8
     - 1218.70
     - 1337.52
   * - north
     - ``irq``
     - met2
     - 1
     - 1221.46
     - 1221.60
   * - north
     - ``s_axil_wstrb``
     - met2
     - 4
     - 1222.84
     - 1326.48
   * - north
     - ``s_axil_rdata``
     - met2
     - 32
     - 1224.22
     - 1351.32
   * - north
     - ``s_axil_rresp``
     - met2
     - 2
     - 1225.60
     - 1287.84
   * - north
     - ``s_axil_wdata``
     - met2
     - 32
     - 1232.50
     - 1347.18
   * - north
     - ``s_axil_bresp``
     - met2
     - 2
     - 1240.78
     - 1294.74
   * - north
     - ``s_axil_awready``
     - met2
     - 1
     - 1242.16
     - 1242.30
   * - north
     - ``s_axil_arready``
     - met2
     - 1
     - 1244.92
     - 1245.06
   * - north
     - ``s_axil_wready``
     - met2
     - 1
     - 1249.06
     - 1249.20
   * - north
     - ``s_axil_awvalid``
     - met2
     - 1
     - 1279.42
     - 1279.56
   * - north
     - ``s_axil_rready``
     - met2
     - 1
     - 1309.78
     - 1309.92
   * - north
     - ``s_axil_bvalid``
     - met2
     - 1
     - 1329.10
     - 1329.24
   * - north
     - ``s_axil_rvalid``
     - met2
     - 1
     - 1330.48
     - 1330.62
   * - north
     - ``s_axil_wvalid``
     - met2
     - 1
     - 1331.86
     - 1332.00
   * - north
     - ``s_axil_bready``
     - met2
     - 1
     - 1340.14
     - 1340.28
   * - north
     - ``s_axil_arvalid``
     - met2
     - 1
     - 1344.28
     - 1344.42
   * - north
     - ``axil_rst_n``
     - met2
     - 1
     - 1381.54
     - 1381.68
   * - north
     - ``rst_n``
     - met2
     - 1
     - 1382.92
     - 1383.06
   * - north
     - ``axil_clk``
     - met2
     - 1
     - 1384.30
     - 1384.44
   * - north
     - ``clk``
     - met2
     - 1
     - 1400.86
     - 1401.00
   * - south
     - ``scan_in``
     - met2
     - 8
     - 1283.56
     - 1293.36
   * - south
     - ``scan_out``
     - met2
     - 8
     - 1376.02
     - 1388.58
   * - south
     - ``scan_en``
     - met2
     - 1
     - 1377.40
     - 1377.54
   * - south
     - ``scan_mode``
     - met2
     - 1
     - 1382.92
     - 1383.06

Clocks
------

The SoC divides ``axil_clk`` from ``clk`` by two, and every rising edge of
``axil_clk`` must coincide with a rising edge of ``clk`` at the block's
pins. The sign-off creates both clocks at their ports with the first rising
edge at 0 and times every path between the two domains as a synchronous
path of at least 12.5 ns, so no synchronizer lies between them. Any skew
that the SoC leaves between the two pins therefore adds to the skew of
those paths. In the shift mode both ports carry the same 20 MHz tester
clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period (ns)
     - ``shift`` period (ns)
     - Uncertainty, setup and hold (ns)
     - Registers
   * - ``clk``
     - 12.5
     - 50
     - 0.375 and 0.05
     - all but the AXI4-Lite interface
   * - ``axil_clk``
     - 25
     - 50
     - 0.375 and 0.05
     - AXI4-Lite channel registers and ``irq``

The insertion delay below is the arrival of the rising edge at the
registers' clock pins after an ideal edge (zero transition) at the block's
pin, with the corner's parasitics and the 5% derate of the SDC. The mean is
the sign-off's mean clock arrival, midway between the early and late
arrival of each register. Earliest is the smallest early arrival and
latest the largest late arrival. The models' minimum and maximum
clock-tree paths are the same two arrivals without the derate. A chain of ``clkbuf_8`` cells
at the root of the ``axil_clk`` tree brings its mean to that of ``clk``.

.. list-table:: Insertion delay (D1)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - ``clk``
     - ss_100C_1v60
     - 7953
     - 3.184
     - 2.664
     - 4.249
   * - ``clk``
     - tt_025C_1v80
     - 7953
     - 1.805
     - 1.505
     - 2.428
   * - ``clk``
     - ff_n40C_1v95
     - 7953
     - 1.200
     - 0.999
     - 1.583
   * - ``axil_clk``
     - ss_100C_1v60
     - 104
     - 3.881
     - 3.674
     - 4.081
   * - ``axil_clk``
     - tt_025C_1v80
     - 104
     - 2.132
     - 2.017
     - 2.244
   * - ``axil_clk``
     - ff_n40C_1v95
     - 104
     - 1.424
     - 1.346
     - 1.498

The spread of the ``clk`` tree changes with the final database. The
``clk`` pin is a large load for the SoC's clock driver.

.. list-table:: Clock pin capacitance in the models (D1)
   :header-rows: 1

   * - Pin
     - ss_100C_1v60 (pF)
     - tt_025C_1v80 (pF)
     - ff_n40C_1v95 (pF)
   * - ``clk``
     - 0.2082
     - 0.1957
     - 0.1792
   * - ``axil_clk``
     - 0.0079
     - 0.0072
     - 0.0070

With a ``sky130_fd_sc_hd__buf_4`` driving each clock port, as the sign-off
SDC assumes for every input, the sign-off reports a mean arrival at the
registers on ports of 4.134 ns on ``clk`` (313 registers) and 3.943 ns
on ``axil_clk`` (93 registers) at ss_100C_1v60 on the same database. The
drive of the ``clk`` pin is therefore part of the balance between the two
clocks at the chip level.

Port budgets
------------

A port budget is the delay outside the block, from 0 (hold) to the given
maximum (setup), counted from the arrival of the clock at the block's
registers. Each SDC refers its port delays to the register clock pin
nearest the mean arrival of its clock. The budgets therefore hold at the
chip level when the SoC's registers at the other end of a port path see
the clock edge at the block's mean insertion delay. These are the budgets
of the signed-off functional constraints and of the locked limits of the
sign-off.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Load
   * - Voxel stream, west
     - ``s_axis_voxel_*``
     - ``clk``
     - 0 to 5.0
     - 0 to 5.0
     - 10 fF
   * - Pixel stream, east
     - ``m_axis_pixel_*``
     - ``clk``
     - 0 to 6.25
     - 0 to 6.25
     - 25 fF
   * - AXI4-Lite, north
     - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 0 to 11.0
     - 0 to 11.0
     - 10 fF
   * - Scan, south
     - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0 to 5.0
     - 0 to 5.0
     - 10 fF
   * - Scan chain 7, south
     - ``scan_in[7]``, ``scan_out[7]``
     - ``axil_clk``
     - 0 to 10.0
     - 0 to 10.0
     - 10 fF
   * - Resets, north
     - ``rst_n``, ``axil_rst_n``
     - none
     - at most 5.0 from the pin, no hold
     -
     -

In the sign-off every input is driven by a ``sky130_fd_sc_hd__buf_4`` and
the transition limit is 0.75 ns over the whole design. In the shift mode
every port has 20 ns in and out (40% of the 50 ns tester clock), and the
resets are bounded at 20 ns.

The timing models give the block's side of the same paths, referred to the
clock edge at the block's clock pin. The table gives the worst value over
the ports of each interface. Setup and hold are scalars taken at a zero
transition on the pin, and clock-to-output is read from the model's load
table at the SDC's load. The reset rows hold the setup arc that the model
makes from the 5.0 ns bound.

.. list-table:: Port timing of the models (D1)
   :header-rows: 1

   * - Interface
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Clock-to-output, least (ns)
     - Clock-to-output, most (ns)
   * - voxel
     - ss_100C_1v60
     - 2.194
     - 2.179
     - 4.579
     - 4.681
   * - pixel
     - ss_100C_1v60
     - 1.905
     - 0.775
     - 4.220
     - 5.009
   * - axi-lite
     - ss_100C_1v60
     - 0.209
     - 2.742
     - 4.989
     - 10.635
   * - scan
     - ss_100C_1v60
     - -0.674
     - 2.251
     - 5.205
     - 7.270
   * - resets
     - ss_100C_1v60
     - -3.421
     -
     -
     -
   * - voxel
     - tt_025C_1v80
     - 0.864
     - 1.286
     - 2.517
     - 2.541
   * - pixel
     - tt_025C_1v80
     - 0.775
     - 0.629
     - 2.332
     - 2.742
   * - axi-lite
     - tt_025C_1v80
     - -0.083
     - 1.550
     - 2.691
     - 5.711
   * - scan
     - tt_025C_1v80
     - -0.545
     - 1.275
     - 2.877
     - 3.940
   * - resets
     - tt_025C_1v80
     - -1.918
     -
     -
     -
   * - voxel
     - ff_n40C_1v95
     - 0.493
     - 0.873
     - 1.654
     - 1.674
   * - pixel
     - ff_n40C_1v95
     - 0.434
     - 0.453
     - 1.543
     - 1.803
   * - axi-lite
     - ff_n40C_1v95
     - -0.174
     - 1.055
     - 1.777
     - 3.693
   * - scan
     - ff_n40C_1v95
     - -0.402
     - 0.883
     - 1.881
     - 2.572
   * - resets
     - ff_n40C_1v95
     - -1.259
     -
     -
     -

The models carry the following arcs.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``clk``, ``axil_clk``
     - minimum and maximum clock-tree path
   * - stream and AXI4-Lite inputs, ``scan_in``
     - setup and hold to their clock
   * - outputs
     - clock-to-output over load
   * - ``rst_n``, ``axil_rst_n``
     - setup only
   * - ``scan_en``, ``scan_mode``
     - none, because the functional mode holds them at 0
   * - ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``
     - none, because the byte offset within a word is not decoded
   * - ``s_axil_bresp[0]``, ``s_axil_rresp[0]``
     - none, because both are always 0
   * - ``VDD``, ``VSS``
     - none, listed as input pins by the model writer

The shift mode has no model. Its paths are timed with the shift SDC on the
netlist and the SPEF of each corner.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk``
domain. Both are active low, asserted asynchronously and released through
a two-stage synchronizer of their own clock. In the functional mode the
wire from each north pin to its synchronizer is bounded at 5.0 ns, and the
assertion has no hold relation to either clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release
   * - ``rst_n``
     - 8 ``clk`` cycles (100 ns)
     - at the second ``clk`` edge after ``rst_n`` rises, with
       ``s_axis_voxel_tready`` rising at the third ``clk`` edge and the
       AXI4-Lite readies at the third ``axil_clk`` edge after the release
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles (100 ns)
     - at the second ``axil_clk`` edge after ``axil_rst_n`` rises, with
       the AXI4-Lite readies rising at the fifth
   * - both
     - the longer of the two
     - as each alone, the readies at the later of the two edges

The ``axil_clk`` domain sees ``rst_n`` only through a two-stage
synchronizer on ``axil_clk``. The AXI4-Lite readies therefore stay high
until the third ``axil_clk`` edge after ``rst_n`` falls (the fourth when it
falls within a setup time of the first), and a request accepted until then
is answered ``SLVERR``. The interface gives the responses in full (section
Resets). ``rst_n`` must last until the readies have fallen and the request
handshake has returned to rest, at most four ``axil_clk`` edges, which 8
``clk`` cycles cover. After ``rst_n`` is released, ray-state memory is
initialised in 512 cycles, during which a brick can already be loaded.

With ``scan_mode`` at 1 each synchronizer passes its reset port straight
to its registers, so the tester must hold both resets high while the
chains shift.

Supply
------

The block's supply pins are horizontal met5 straps across the core, and
the chip's met5 grid has the same pitch. Each net has a strap every
27.2 um, 1.6 um wide, and the VDD and VSS straps alternate 13.6 um apart.
The floorplan draws them 13.6 um above the core's lower edge at
y = 10.88 um, over met4 straps of 1.6 um at a pitch of 27.14 um and met1
rails in every row. The rings of the ten SRAM macros join the met5 straps
that cross them.

.. list-table:: Supply straps (D1)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Lowest centre (um)
     - From x (um)
     - To x (um)
   * - VDD
     - met5
     - 47
     - 1.60
     - 27.20
     - 38.08
     - 10.12
     - 2754.48
   * - VSS
     - met5
     - 47
     - 1.60
     - 27.20
     - 24.48
     - 10.12
     - 2754.48

The abstract obstructs met5 over the core between the strap pins, so the
chip's straps cannot cross the block. They continue the block's straps
instead, and the block must be placed so that its straps lie on the chip
grid (VSS centres at 24.48 + 27.2 k um and VDD centres at
38.08 + 27.2 k um in block coordinates). The chip's straps meet them at
their ends at x = 10.12 um and x = 2,754.48 um, inside the 10.12 um margin
that the abstract leaves free on met5.

.. list-table:: Supply figures, estimates resting on the SRAMs' typical view
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at the signed-off workload
     - 127.5 mW, of which 61.1 mW in the SRAM macros
     - whole sign-off of D1, at tt_025C_1v80
   * - Current into VDD at 1.8 V
     - 70.8 mA
     - the power over 1.8 V
   * - Static IR drop of the block's own grid
     - 0.03% (0.55 mV) on the worse rail
     - whole sign-off of D1
   * - Share of the 3% IR-drop budget left to the chip
     - 2.97% (53.5 mV)
     - 3% less the block's own drop
   * - Drop along the met5 straps, fed at both ends
     - 0.51% (9.2 mV) on each rail at mid-strap
     - estimate below

The sign-off computes power on the netlist with its parasitics over the
bench's workload at the signed-off period, without glitches, and takes the
SRAMs' power from their typical view and the power limits. Its IR-drop
analysis feeds each rail over the whole length of its 47 met5 straps, so
0.03% covers the block's grid from met5 down to the cells and leaves the
rest of the 3% on each rail to the chip.

The straps' own resistance lies outside that analysis. A strap of
2,744.36 um at 1.6 um and 0.0285 ohm per square has 48.9 ohm. The 70.8 mA
spread evenly over 47 straps gives 1.51 mA a strap, and a strap fed at both
ends with an even load drops I R / 8 = 9.2 mV at its middle. This hand
estimate falls to the chip's share, which leaves it about 2.5% (44.3 mV)
up to the strap ends. The SRAMs draw their current at their own straps, so
the real load is not even.

Scan
----

Full scan has eight chains. Chains 0 to 6 hold the ``clk`` registers,
balanced, and chain 7 holds the ``axil_clk`` registers alone, so no chain
crosses clocks. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` on
the south edge. The chains include the 164 spare flops, whose places in
their chains are in the spare-cell map.

.. list-table:: Scan chains (D1)
   :header-rows: 1

   * - Chain
     - Flops
     - Spare flops
   * - 0
     - 1136
     - 49
   * - 1
     - 1136
     - 31
   * - 2
     - 1136
     - 21
   * - 3
     - 1136
     - 29
   * - 4
     - 1136
     - 12
   * - 5
     - 1136
     - 7
   * - 6
     - 1137
     - 15
   * - 7
     - 104
     - 0

A shift runs as follows:

1. ``rst_n`` and ``axil_rst_n`` are held high, and ``scan_mode`` and
   ``scan_en`` are set to 1.
2. ``clk`` and ``axil_clk`` are driven from one 20 MHz tester clock.
3. ``scan_in`` changes after a falling edge, and every rising edge moves
   each chain by one flop.
4. A bit applied at ``scan_in[i]`` appears at ``scan_out[i]`` after as many
   rising edges as chain ``i`` has flops, so the longest chain takes 1,137
   cycles (56.85 us).

The scan flush simulation on the routed netlist applies ``scan_in`` and
compares ``scan_out`` at the falling edge. The clock gates take their test
enable from ``scan_en``. The sign-off times two modes, ``func`` with
``scan_en`` and ``scan_mode`` at 0 and ``shift`` with both at 1, so a
capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 is timed by
neither. In the functional mode ``scan_out[i]`` follows the last flop of
chain ``i`` and toggles with it.

SRAM views
----------

The block holds eight voxel banks (``sky130_sram_1kbyte_1rw1r_8x1024_8``)
and two ray-state macros (``sky130_sram_2kbyte_1rw1r_32x512_8``). The kit
gives these macros a Liberty view at TT, 1.8 V and 25 C only. The flow
reads a run-time copy of that view at every corner, without the kit's
0.04 ns transition limit on address and mask pins, and the SDC gives the
SRAMs a derate of 10% in place of the 5% of the characterised cells. The
three timing models are made the same way.

Every figure that rests on the SRAMs' timing or power is therefore an
estimate. This covers the internal paths into and out of the macros, the
power and the IR drop above, and the sign-off slack of the block.

Revisions A0 and B0
-------------------

B0 keeps every cell of A0, its pins, outline and clock tree (the sign-off's
frozen check passes). Its two changes are built from spare cells with at
most 30 gates each: none for the rounding, six for the status bit. Its
li1 differs from A0's in 3 places (8 slivers on the release's B0) where
the ECO moved or added the mcon via of a pin connection, so as routed it
is not a change of mcon and the layers above alone. The other layers below mcon
are equal.

.. list-table::
   :header-rows: 1

   * - Change
     - A0
     - B0
   * - Opacity rounding
     - the carry-in of each lane's opacity adder is 0, from ``tie_low``
     - the carry-in is bit 7 of the opacity product, for the opacity update
       only, so the opacity can reach 256 and a threshold of 256 can
       terminate a ray
   * - ``STATUS[4]``
     - reserved, reads 0
     - a sticky status bit, built from a spare scan flop and spare gates
       near the register file

B0 changes no port, so the outline, the pins and the supply straps above
apply to both revisions. The layout, netlists, models, SPEF and SDCs of
each revision are built from its own database. A0's set was built from
the database of the figures above, and B0's set from the B0 database
built on it in the same clean checkout. B0 is not signed off. Besides A0's open
antenna and electrical items it misses setup at ss_100C_1v60 by 0.862 ns
on lane A's opacity recurrence (the rounding carry from bit 7 of the
product). This and the li1 count above are figures of the B0 database
built on the final A0 database (run record "Revision B0: the metal-only
ECO on A0's final database", section B0 on the fourth timing ECO pass's
final database). There its routing, DRC and LVS
pass, because the B0 flow's second route session routes again the two
nets of the one met2 spacing that the ECO's route leaves. B0's port
timing models were built and checked when written, but not compared with
A0's.

Spare-cell map
~~~~~~~~~~~~~~

The spares stand in 164 clusters of 14 cells, one each of ``conb_1``,
``sdfrtp_1``, ``fa_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``nand2_1``,
``nor2_1``, ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``inv_2`` and
``buf_2``, 2,296 cells in all. Every point of the standard-cell area lies
within 100 um of a cluster (93.0 um at most on D1, ``make targets``).
Every data input of a spare is tied to ``LO`` of its cluster's ``conb_1``
(net ``spare_<cluster>_low``), and the flop's ``RESET_B`` to ``HI``
(``spare_<cluster>_high``). The flop's ``CLK`` is on a ``clk`` leaf, and
its ``SCD``, ``SCE`` and ``Q`` are in a scan chain. The combinational
spares are ``dont_touch``. The flops are not, and timing repair resized 18
of them in D1 (``sdfrtp_2`` or ``sdfrtp_4``), so the map gives each cell
as it is in the database.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``instance``
     - instance name, ``spare_<cluster>_<number>``
   * - ``cell``
     - the cell in the database
   * - ``cluster``
     - cluster number
   * - ``x_um``, ``y_um``
     - lower-left corner of the cell in block coordinates
   * - ``orient``
     - placement orientation
   * - ``chain``, ``position``
     - scan chain and place in it, counted from 0 at ``scan_in``, or
       ``none`` for a cell that is no flop
   * - ``b0_change``
     - the B0 change that uses the cell, ``none`` for a free cell

The B0 change lists its spares as lines of instance, cell and change in
``build/weser_vr_b0/b0_spares_used.txt``, and ``make handoff`` and
``make handoff-b0`` both read that list when it exists, so the A0 map also
shows which spares B0 will take. A further metal-only change uses the map
as follows:

1. It takes free cells of the cluster nearest the logic to be changed.
2. It cuts a spare input from its tie net and connects it to the new
   logic, on mcon and the layers above only. The ``conb_1`` stays.
3. It keeps the chain connections of a spare flop (``SCD``, ``SCE`` and
   ``Q`` to the next ``SCD``), so the chains and the positions in the map
   stay valid.
4. Its spares are listed in the same form as B0's, and the views are built
   again from its database.
