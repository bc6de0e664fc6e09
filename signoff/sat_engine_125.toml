include = "signoff/sat_engine_125.limits.toml"
design = "design_125.json"
patience = 12

# clk_ctrl is clk_core divided by two in the chip's clock generator, rising edges aligned
related_clocks = [["clk_core", "clk_ctrl"]]

# The grade's build; a trial elsewhere passes -D build=FOLDER
[vars]
build = "build/sat_engine_125"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sat_engine_125/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sat_engine_125/shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"

# In shift, scan_mode makes the reset pins bypass the synchronizers. The tester holds both resets inactive
# through shift and the shift constraints hold them at 1, so they cross nothing in that mode.

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports, ties scan_out low and leaves scan_in unread"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["d2d_data[9]", "d2d_data[10]", "d2d_data[11]", "d2d_data[12]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "d2d_data bits 12 to 9 are reserved and ignored; the AXI addresses are word addresses, so bits 1 and 0 are ignored"
