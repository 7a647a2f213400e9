Antennas beyond a diode, and slew by sizing, on the detailed routes
===================================================================

The final A0 database of :doc:`route_repair` (two timing ECO passes,
SHA-256 254dd477761f6ae6...) left 217 nets over the antenna ratio and
1,235 pins over the 0.75 ns slew limit at ss. The second pass now puts
buffers in front of gates that a diode cannot cover, a third pass sizes
again, and a fourth puts diodes under other nets' met1. Sizing for slew on
the detailed routes was tried and did not route. The passes are the
stages ``antenna_buffers``, ``sizing`` and ``met1_diodes`` of the flow
now. Runs s1 to s6 took run 4's first-pass database of
:doc:`route_repair` in a scratch folder and ran the second pass there.

What the reports show
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Reading
   * - antennas
     - 217 nets, 236 pin and layer entries (met3 144, met4 76, met2 10,
       met1 6); 89 entries with the bare limit of 400, 147 with diffusion
       already joined (limit 2,774 to 4,199) and over it by 1.0 to more
       than 5 times; 50 nets end on SRAM inputs, worst 12,232 against
       3,130 on met4 at ``ray_memory[0]`` ``addr1[0]``
     - the kit's rule adds about 170 to the limit for each ``diode_2``
       past the first, so the 147 are beyond diodes. An SRAM input has a
       gate area of 0.06 um2 in the flow's LEF, so a few hundred um of met3
       or met4 puts it over any limit. A ``buf_6`` beside the gate takes
       the long wire on its own input (0.495 um2)
   * - slew at ss
     - 1,223 pins over 0.75 ns on 354 nets; drivers ``buf_4`` 98 nets,
       ``buf_2`` 45, ``nand2_1`` 27, the rest spread
     - most are the route stage's repair buffers and small gates whose
       nets the global-route parasitics underrated; a driver one size up
       would cover most without a new net

Buffers and diodes in the second pass
-------------------------------------

The second pass puts a ``buf_6`` in front of every SRAM input over the
ratio and of every cell input beyond a diode where the setup slack at the
pin is at least 0.4 ns at ss, on the nearest site free of cells and of
other nets' li1 to met1 within 6 rows and 60 um. Pins beyond a diode get
no diode, and where no site near the gate is free a diode is looked for
under the net's wire on the violating layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Second pass
     - Route
     - Nets over the ratio
   * - s3
     - 70 diodes, no buffers
     - 176 nets, 0 violations after 18 passes
     - 174 (from 217)
   * - s5
     - 44 buffers at SRAM inputs, 62 diodes
     - 213 nets, 0 after 17 passes
     - 141
   * - s6
     - 89 buffers (44 at SRAM inputs, 45 at cell inputs), 66 diodes; 37
       pins found no site for a buffer and 43 none for a diode
     - 306 nets, 0 after 18 passes
     - 95

Slew by sizing (not in the flow)
--------------------------------

``ECO_SLEW=1`` (removed since, kept at commit 972eadb) gave the driver of
each net over the slew limit the next larger cell of its own family, with
no buffer added, so that every net kept its wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizing
     - Violations left in the route of the changed nets
   * - s1
     - limit 0.70 ns, 505 resized cells legalised
     - 30,446 after the first pass, 6,030 after the eleventh; stopped
   * - s2
     - limit 0.70 ns, 297 cells kept in place
     - 17,052, then 5,023 after five passes; stopped
   * - s4
     - limit 0.74 ns, 203 cells in place
     - 12,442, 7,020, 6,635 after three passes; stopped

The violations fell by about half in each early pass, against a sixth in
the antenna runs, and no run came near a clean route. Where the resized
cells' pins met the held wires was not read, so the cause is not known.

Third pass
----------

s6's buffers and diodes went in after its sizing, and their nets were
timed only on its extracted routes, where lane A's recurrence read
0.977 ns. The third pass sizes and repairs hold again on those routes,
with no diodes or buffers: on s6, 10 cells resized, pins swapped on 17,
135 nets routed, clean after 4 passes, and 95 nets over the ratio as
before.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``-j 7``)
     - Two passes
     - s6, second pass
     - s6, third pass
   * - verdict
     - OPEN, 27 pass
     - FAIL, 23 pass (the scratch folder lacked the synthesis netlist)
     - OPEN, 27 pass
   * - nets over the antenna ratio
     - 217
     - 95
     - 95
   * - slew pins at ss (worst); at tt
     - 1,235 (1.684 ns); 31
     - 1,240 (1.705 ns); 32
     - 1,240 (1.705 ns); 32
   * - setup (ss), hold
     - +0.123, +0.077 ns
     - +0.122, +0.080 ns
     - +0.122, +0.080 ns
   * - recurrence, lane A and B
     - 1.016, 1.079 ns
     - 0.977, 1.080 ns (fail)
     - 1.024, 1.111 ns
   * - SRAM capture lead
     - 0.480 ns
     - 0.496 ns
     - 0.496 ns
   * - cell area (um2)
     - 626,874
     - 628,039
     - 628,072

The third pass's final database (SHA-256 12fcdb4bb611b304...) has 95 nets
over the ratio: 55 on cell inputs with no diffusion on the violating part
of the net, 26 on cell inputs already joined to diffusion, and 14 on SRAM
inputs. A cell whose input got a buffer now keeps its other nets' wires
only if no pin of it was swapped afterwards, a rule added after s6 and not
run on it.

Fourth pass: diodes under other nets' met1
------------------------------------------

The second pass found no site for the 55 because its search refused any
site with another net's li1, mcon or met1 within 0.2 um, and met1 carries
most signal routes over the rows. The fourth pass lets other nets' met1
cross a diode's site where two of the row's six inner met1 tracks stay
free. Their li1 and mcon still block it. The runs took the third pass's
database of a rebuild of 456e1e1 at 8 threads, whose route database
(e76da15d...) is the clean checkout's and whose third pass again left 95
nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes
     - Nets routed
     - Router
   * - 1
     - 58
     - 222 (127 crossing the changed cells)
     - 6 violations, met2 shorts and met3 spacings of ``ray_busy[227]`` and
       ``ray_busy[225]`` in the stepper's dense window; the retry stopped
       with DRT-0218
   * - 2: nets whose wire enters the window get no diode
     - 38
     - 168 (92 crossing)
     - the same 6 violations of ``ray_busy[227]``, which crossed a new
       diode on met1 and was routed again through the window; stopped
   * - 3: only nets crossing a diode on li1 or mcon are routed again, and
       no diode site in the window
     - 38
     - 106 (30 crossing)
     - clean after 11 passes; 66 nets over the ratio

Read on the fourth pass's own database, the timer dropped more than 1,000
SPEF nodes at each corner (STA-1652, for example ``ANTENNA_BUF_58:14``).
The second pass names each buffer's output net after the buffer, and the
reader takes the net's nodes for pins of the cell. The final stage renames
such cells apart from their nets. On a final database written from run 3
there was no STA-1652 and every figure was the same, and sign-off's
antenna group gave OPEN with 66 nets, worst ``bank[7].memory/net10374`` on
met1 (1,553.7 against 400).

Whole sign-off of the fourth pass
---------------------------------

``make signoff NUM_CORES=1`` at commit 170b7a5 in the main build folder,
on run 3's databases: route e76da15d70fb296d..., fourth pass
ecf5387809607679..., final f59007fda9ceffad.... The flow's changes after
those stages ran were options off by default, so their stamps were
written again by hand and they were not run again. The final stage, GDS,
sign-off and the own checks ran from the committed files.

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass (clean checkout)
     - Fourth pass at 170b7a5
   * - verdict
     - SIGNOFF OPEN, 27 groups pass
     - SIGNOFF OPEN, 28 groups pass; open: antenna, electrical
   * - antenna
     - 95 nets
     - 66 nets (met3 38, met4 24, met1 4)
   * - slew and capacitance at ss
     - 1,240 and 5
     - 1,245 slew pins (worst ``ray_states/_3502_/S`` 1.704 ns), 5
       capacitance pins (worst ``bank[2].memory/u_macro/dout1[4]``
       45.41 fF)
   * - slew and capacitance at tt, ff
     - 32 and 4 at tt
     - 32 and 3 at tt, 3 and 2 at ff
   * - setup at ss, hold
     - +0.122, +0.080 ns
     - +0.122, +0.080 ns
   * - recurrence, lane A and B
     - 1.024, 1.111 ns
     - 1.032, 1.077 ns
   * - DRC, LVS, routing, clocks, IR drop, power, equivalence, gate
       simulation, record
     - pass
     - pass (power 127.48 mW, estimate)
   * - own checks
     - all pass
     - all pass; SRAM lead 0.496 ns; cell area 628,172 um2, 55.3% of the
       core less macros and halos; spares 3.21%, farthest point 93.0 um;
       11 internal runs

The 66 nets left are long met3 and met4 runs into gates with no free site
for a diode or buffer near them, 13 of them SRAM inputs. met4 is the top
signal layer, so no jumper can shorten them. Not tried: a wider search for
a buffer's site, a buffer or diode in the dense window, and another pass
for the nets that the later passes routed again. The slew item stays
open, and which held wires blocked the resized cells' nets was not read.
