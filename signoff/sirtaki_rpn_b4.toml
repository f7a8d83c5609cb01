# ============================================================================
# sirtaki_rpn_b4.toml  Sign-off configuration of the derivative's top level
# ============================================================================
include  = "signoff/sirtaki_rpn_b4.limits.toml"
design   = "designs/sirtaki_rpn_b4.json"
patience = 4

# s_axil_aclk is clk divided by two at the chip, edges aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/b4/synth/sirtaki_rpn.v"
def   = "build/b4/final/sirtaki_rpn.def"
gds   = "build/b4/final/sirtaki_rpn.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sirtaki_rpn_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/sirtaki_rpn_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened spectrum engine
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rpn_fft"
lef  = "build/fft/views/rpn_fft.lef"
gds  = "build/fft/final/rpn_fft.gds"
lib  = { slow = "build/fft/views/rpn_fft_slow.lib", typical = "build/fft/views/rpn_fft_typ.lib", fast = "build/fft/views/rpn_fft_fast.lib" }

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
# Function
# ----------------------------------------------------------------------------
# The locked bench on a case of the derivative's own, which the design's
# twelve runs leave out: path A's stimulus on the inputs that show the x
# update of CORDIC stage 12 with its direction stuck at 0, about four in a
# million, which survived the mutant check (tests/cases/b4/README.rst)
[[extra_bench]]
top      = "sirtaki_rpn_tb"
files    = ["tb/rpn_tb_pkg.sv", "tb/rpn_tb_reset_tracker.sv", "tb/rpn_tb_axil_master.sv",
            "tb/rpn_tb_sample_source.sv", "tb/rpn_tb_pulse_monitor.sv", "tb/rpn_tb_spec_sink.sv",
            "tb/sirtaki_rpn_tb.sv"]
plusargs = ["+test=case +case=full_scale_a +case_dir=tests/cases/b4/"]
defines  = ["FUNCTIONAL", "SIRTAKI_RPN_B4"]
timescale = "1ns/1ps"

# A record that ends before the twiddle tables are full is dropped and
# counted once (specification, sections 3.3.2.1 and 3.3.4.2). The locked
# bench waits for the tables before every case, and at four units the engine
# is never busy at a record_done, so no run of it drops a record at
# record_done.
[[extra_bench]]
top      = "early_record_tb"
files    = ["tests/fft/early_record_tb.sv"]
plusargs = ["+test=early_record"]
defines  = ["FUNCTIONAL", "SIRTAKI_RPN_B4"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan, through the spectrum engine's own chains, whose scan inputs the RTL ties low and which shift only with scan_en"

[inserted.hold]
scan_en            = 0
test_mode          = 0
"u_fft/scan_in[0]" = 0
"u_fft/scan_in[1]" = 0
"u_fft/scan_in[2]" = 0
"u_fft/scan_in[3]" = 0

[decks]
extra_rules = false
