# ============================================================================
# sirtaki_rpn_eco_m1.toml  Sign-off configuration of the metal-only revision
# ============================================================================
include  = "signoff/sirtaki_rpn_eco_m1.limits.toml"
design   = "build/eco_m1/design.json"
patience = 4

# s_axil_aclk is clk divided by two at the chip, edges aligned
related_clocks = [["clk", "axil_clk"]]

# Metal-only layout: the whole patched copy synthesized, and the ECO layout
# with metal and via changes
[files]
synth = "build/eco_m1/flow/synth/sirtaki_rpn.v"
def   = "build/eco_m1/flow/final/sirtaki_rpn.def"
gds   = "build/eco_m1/flow/final/sirtaki_rpn.gds"

# ----------------------------------------------------------------------------
# Modes, from the patched copy's constraints
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco_m1/source/constraints/sirtaki_rpn_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["build/eco_m1/source/constraints/sirtaki_rpn_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axil_aresetn", "rd_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted and released through a two-stage synchronizer on each clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axil_aresetn", "rd_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode hands the reset pins straight to the flops for shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_readout.u_fifo.u_write_pointer.gray", "u_readout.u_fifo.u_read_pointer.gray",
          "u_readout.u_fifo.write_request", "u_readout.u_fifo.write_answer",
          "u_readout.u_fifo.read_request", "u_readout.u_fifo.read_answer",
          "u_readout.u_fifo.sent_toggle"]
reason = "Gray-coded FIFO pointers and the reset handshake toggles of the readout FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_readout.u_fifo.g_slot*"]
reason = "FIFO words are held until the synchronized write pointer shows them"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_awprot", "s_axil_arprot"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored, and the block has no protection levels, so AXI4-Lite prot is ignored (interface specification, register interface table)"

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan"

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen ECO layout
# ----------------------------------------------------------------------------
# The start is the metal stage's own copy of the ECO revision's final DEF.
# Every cell, its master, place and orientation, and every filler stay
# (base_layers); the masks listed under layers are those that the change
# does not need (specification, section 8.2.3).
[frozen]
start  = "build/eco_m1/flow/start/sirtaki_rpn.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only revision: VERSION = 2 by exchanging the inputs of two gates of the read data cone, with metal and via masks only"
