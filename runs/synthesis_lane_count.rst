First synthesis and the lane count
==================================

The architecture keeps the lane count whose synthesized size lies nearest the
planned 38,000 cells. Both counts were taken from one RTL snapshot with
``make synth`` and ``make synth LANES=1``, which set the top-level parameter
``LANES`` through ``VERILOG_TOP_PARAMS``. Counts include tie cells and the
buffers that synthesis inserts, and exclude scan, which is added at the
floorplan. Areas are standard cells only.

.. list-table::
   :header-rows: 1

   * - Synthesis settings
     - Lanes
     - Cells
     - Area (um2)
   * - flow/config.mk (area script ``abc_area.script``, no adder cells,
       ``-noabc``)
     - 2
     - 59,256
     - 452,270
   * - flow/config.mk
     - 1
     - 42,548
     - 336,503
   * - stock ORFS mapping (speed script, full-adder cells)
     - 2
     - 30,326
     - 395,230
   * - stock ORFS mapping
     - 1
     - 22,320
     - 296,282

With the settings of flow/config.mk, one lane lies nearer 38,000 cells
(4,548 against 21,256 away). With the stock mapping, two lanes do. The
mapping that gives fast arithmetic roughly doubles the cell count, mostly
as NAND2 and NAND3 cells, while the area grows by about 14%. The lane
count is therefore not decided by these figures alone.

A third trial used ABC's area script with the kit's full-adder cells
(``ABC_AREA = 1``, the platform's adder map, no ``-noabc``), on the RTL of
the first routed run:

.. list-table::
   :header-rows: 1

   * - Synthesis settings
     - Lanes
     - Cells
   * - area script, full-adder cells
     - 2
     - 39,422
   * - area script, full-adder cells
     - 1
     - 28,912

Decision
--------

Two lanes are kept. Both area-oriented mappings, which count cells of the
size that the planned 38,000 assumes, put two lanes nearest the plan
(1,422 and 7,674 cells away, against 9,088 and 15,680 for one lane). The
implementation itself is synthesized with flow/config.mk, because the
full-adder chains of the area mappings miss 12.5 ns at the slow corner.

At the RTL freeze (c7378fa) both mappings were run again on two lanes, the
implementation by ``make synth`` and the area script with the platform's
adder map by the same ORFS synthesis with ``ABC_AREA = 1``,
``ADDER_MAP_FILE`` set to the platform's and ``SYNTH_ARGS`` empty. Areas
are standard cells, the SRAM macros' LEF area taken off the chip area:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Area (um2)
   * - area script, full-adder cells
     - 39,768
     - 397,155
   * - flow/config.mk
     - 59,733
     - 453,300

The specification now states the planned size by these counts (section
Size), so the lane count misses no target.

The largest units at two lanes were ``ray_stepper`` (17,084 cells),
each ``sample_lane`` (about 5,780) and ``ray_state`` (4,769).

Outline window
--------------

The core width is fixed by the macro row (2,744.36 um on the site grid) and
the height by 46% starting utilization, so the aspect ratio limit of 2.1 to
2.2 holds only while the synthesized area with scan flops lies between about
477,000 and 551,000 um2. The netlist of flow/config.mk gave 520,622 um2 with
scan (aspect 2.138). The stock mapping gave 463,582 um2, and its floorplan
stopped with an aspect ratio of 2.217::

    core 2744.36 x 1237.60 um, die 2764.60 x 1259.36 um
    starting utilization 45.95%
    aspect ratio 2.217
    stage floorplan failed: aspect ratio outside 2.1 to 2.2

That stage left ``floorplan-failed.odb`` and ``floorplan-failed.sdc`` and no
``floorplan.odb``.
