Clock tree and SRAM clocking
============================

The first clock tree was built on the database of the first placement with
the tree builder's defaults (scratch run, RTL before the ready rework). The
tree builder gave the ten SRAMs a tree of their own, and ``axil_clk`` a tree
of about 100 registers beside the ``clk`` tree of about 8,200::

    Clock clk
      3.861 source latency core_reset/stage2$_DFF_PN0_/CLK ^
     -1.620 target latency registers/parameter_register[13].shadow_gate/gate/CLK ^
    Clock axil_clk
      0.778 source latency axil/s_axil_rvalid$_DFFE_PN0P_/CLK ^

    sram capture skew: 18 ports, worst lead 1.085 ns, limit 0.5 ns
    sram capture skew: FAIL

The SRAMs were clocked up to 1.1 ns ahead of the registers that capture
their read data, which the kit's model, unknown from 1 ns after the rising
edge, would turn into unknown data in silicon. The ``axil_clk`` registers
were clocked about 2.9 ns ahead of the ``clk`` registers they exchange
requests with, and hold repair needed more than 100 buffers on those paths
(``registers/acknowledge_toggle`` at -1.08 ns before repair).

The clock-tree stage (flow/cts.tcl) now takes the SRAM clock pins off the
clock while the tree is built and joins each to the leaf net of its capture
registers, and puts a chain of ``clkbuf_8`` cells at the ``axil_clk`` root
until its mean insertion delay is within 0.15 ns of the ``clk`` tree's.
Setup is repaired in functional mode, and hold with ``scan_en`` and
``scan_mode`` free so that shift paths are repaired too.

.. list-table::
   :header-rows: 1

   * - Figure (ss_100C_1v60 unless noted)
     - First tree
     - Tree of the first routed run
   * - mean insertion delay, ``clk``
     - 3.64 ns
     - 3.64 ns
   * - mean insertion delay, ``axil_clk``
     - 0.78 ns
     - 3.52 ns (14 buffers)
   * - worst SRAM lead over its capture registers
     - 1.085 ns
     - 0.098 ns
   * - setup WNS after repair
     - -3.345 ns (AXI-Lite readies)
     - +0.119 ns
   * - hold WNS after repair (ff_n40C_1v95)
     - +0.120 ns
     - +0.121 ns

The register skew of ``clk`` is still about 1 ns (2.81 to 3.85 ns,
``scripts/targets.tcl`` on the tree of the first routed run), which the
sign-off clock check judges at the port registers. The figures come from
placement parasitics and rest on the SRAMs' typical view, so they are
estimates.
