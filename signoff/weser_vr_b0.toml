include = "signoff/weser_vr.limits.toml"
design = "eco/design_b0.json"

# clk and axil_clk are divided in the SoC with their rising edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/weser_vr_b0/synth.v"
odb = "build/weser_vr_b0/final.odb"
gds = "build/weser_vr_b0/final.gds"

# B0 is made in metal on A0's routed database, from A0's spare cells
[frozen]
start = "build/weser_vr/final.odb"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "revision B0 changes metal and vias from mcon up, and takes its gates from the spare clusters placed in A0"

# own targets of revision B0, checked by the project's scripts and not by this file
#   b0_spare_gates   scripts/b0_spare_gates.sh: gates each change takes from spares, at most 30
#   b0_base_layers   scripts/b0_base_layers.sh: GDS layers below mcon equal to A0's

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time LEF copies with antenna gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM Liberty limits address and mask pins to 0.04 ns, which no cell meets; the SDC's transition limit holds them instead"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-stage reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the synchronizers pass the port resets straight to their registers, and the tester holds them inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers at the floorplan and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"
