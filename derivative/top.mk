# ==============================================================================
# top.mk  Derivative top level sirtaki_rpn_b4, synthesis to placement
# ==============================================================================

B4_BUILD     := build/b4
B4_THREADS   := 4
B4_SDC       := constraints/sirtaki_rpn_flow.sdc
B4_SDC_FILES := $(sort $(wildcard constraints/sirtaki_rpn_*.sdc))

# Partition views, written by the partition's own targets
B4_FFT_LEF      := build/fft/views/rpn_fft.lef
B4_FFT_SLOW     := build/fft/views/rpn_fft_slow.lib
B4_FFT_FAST     := build/fft/views/rpn_fft_fast.lib
B4_FFT_NETLIST  := build/fft/synth/rpn_fft.v
B4_FFT_PLACED   := build/fft/place/4_place.def

.PHONY: b4-synth b4-floorplan b4-scan b4-grid b4-place b4-picture b4-flat-timing b4-early

# ==============================================================================
# Content stamps
# ==============================================================================
# As the base's stamps, in a folder of the derivative's own, with its own
# thread count
b4_stamp = $(shell mkdir -p $(B4_BUILD)/stamps; \
    hash=$$( (cat $(2); echo '$(TOOL_VERSIONS) $(B4_THREADS)') | sha256sum | cut -c1-64); \
    file=$(B4_BUILD)/stamps/$(1).hash; \
    [ -f $$file ] && [ "$$(cat $$file)" = "$$hash" ] || echo $$hash > $$file; \
    echo $$file)

# The top is synthesized against the partition's slow model once it exists,
# and with the partition as a bare black box before that.
B4_BLOCK_LIBERTY := $(wildcard $(B4_FFT_SLOW))

B4_SYNTH_STAMP     := $(call b4_stamp,synth,$(RTL) $(B4_SDC_FILES) tools/synth_level.tcl $(B4_BLOCK_LIBERTY))
B4_FLOORPLAN_STAMP := $(call b4_stamp,floorplan,$(B4_SYNTH_STAMP) flow/setup.tcl flow/b4_floorplan.tcl \
                        $(wildcard $(B4_FFT_LEF) $(B4_FFT_NETLIST)) $(B4_SDC_FILES))
B4_SCAN_STAMP      := $(call b4_stamp,scan,$(B4_FLOORPLAN_STAMP) flow/scan_swap.tcl)
B4_GRID_STAMP      := $(call b4_stamp,grid,$(B4_SCAN_STAMP) flow/b4_grid.tcl)
B4_PLACE_STAMP     := $(call b4_stamp,place,$(B4_GRID_STAMP) flow/b4_place.tcl flow/place_hooks.tcl \
                        flow/b4_place_hooks.tcl flow/b4_scan_stitch.tcl flow/route_layers.tcl \
                        flow/congestion.py $(wildcard $(B4_FFT_SLOW) $(B4_FFT_FAST)))

# ==============================================================================
# Synthesis, rpn_fft as a black box
# ==============================================================================
B4_NETLIST := $(B4_BUILD)/synth/sirtaki_rpn.v

b4-synth: $(B4_NETLIST)

$(B4_NETLIST): $(B4_SYNTH_STAMP) $(B4_BLOCK_LIBERTY)
	mkdir -p $(B4_BUILD)/synth
	FLOW_THREADS=$(B4_THREADS) $(SYNTHESIS_LEVEL) $(B4_BUILD)/synth sirtaki_rpn $(SDC_FUNC) \
	    "SIRTAKI_RPN_B4" "rpn_fft" "$(B4_BLOCK_LIBERTY)" $(RTL) > $(B4_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/synth/synth.log; exit 1)

# ==============================================================================
# Floorplan, scan swap and power grid, one database each
# ==============================================================================
B4_FLOORPLAN := $(B4_BUILD)/floorplan/1_floorplan.odb
B4_SCAN      := $(B4_BUILD)/floorplan/2_scan.odb
B4_GRID      := $(B4_BUILD)/floorplan/3_grid.odb

b4-floorplan: $(B4_GRID)
b4-scan: $(B4_SCAN)
b4-grid: $(B4_GRID)

$(B4_FLOORPLAN): $(B4_FLOORPLAN_STAMP) $(B4_NETLIST) $(B4_FFT_LEF) $(B4_FFT_NETLIST)
	mkdir -p $(B4_BUILD)/floorplan
	FLOW_THREADS=$(B4_THREADS) FLOW_SDC=$(B4_SDC) FLOW_NETLIST=$(B4_NETLIST) FLOW_OUT=$(B4_BUILD)/floorplan \
	    FLOW_BLOCK_LEF=$(B4_FFT_LEF) FLOW_BLOCK_NETLIST=$(B4_FFT_NETLIST) \
	    $(LAYOUT) flow/b4_floorplan.tcl > $(B4_BUILD)/floorplan/1_floorplan.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/floorplan/1_floorplan.log; exit 1)

$(B4_SCAN): $(B4_SCAN_STAMP) $(B4_FLOORPLAN)
	FLOW_THREADS=$(B4_THREADS) FLOW_OUT=$(B4_BUILD)/floorplan \
	    $(LAYOUT) flow/scan_swap.tcl > $(B4_BUILD)/floorplan/2_scan.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/floorplan/2_scan.log; exit 1)

$(B4_GRID): $(B4_GRID_STAMP) $(B4_SCAN)
	FLOW_THREADS=$(B4_THREADS) FLOW_OUT=$(B4_BUILD)/floorplan \
	    $(LAYOUT) flow/b4_grid.tcl > $(B4_BUILD)/floorplan/3_grid.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/floorplan/3_grid.log; exit 1)

# ==============================================================================
# Placement, scan stitching and placed timing
# ==============================================================================
B4_PLACED := $(B4_BUILD)/place/4_place.odb

b4-place: $(B4_PLACED)

$(B4_PLACED): $(B4_PLACE_STAMP) $(B4_GRID) $(B4_FFT_SLOW) $(B4_FFT_FAST) $(B4_FFT_NETLIST)
	mkdir -p $(B4_BUILD)/place
	FLOW_THREADS=$(B4_THREADS) FLOW_SDC=$(B4_SDC) FLOW_IN=$(B4_BUILD)/floorplan FLOW_OUT=$(B4_BUILD)/place \
	    FLOW_BLOCK_VIEWS=$(dir $(B4_FFT_SLOW)) FLOW_BLOCK_NETLIST=$(B4_FFT_NETLIST) \
	    $(LAYOUT) flow/b4_place.tcl > $(B4_BUILD)/place/4_place.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/place/4_place.log; exit 1)
	$(PYTHON) flow/congestion.py $(B4_BUILD)/place/reports/congestion.rpt $(B4_BUILD)/place/4_place.def \
	    $(B4_BUILD)/place/congestion.png

b4-picture: $(B4_BUILD)/place/placement.png

$(B4_BUILD)/place/placement.png: $(B4_PLACED) $(B4_FFT_LEF) flow/b4_picture.tcl
	PICTURE_BLOCK_LEF=$(B4_FFT_LEF) PICTURE_DEF=$(B4_BUILD)/place/4_place.def PICTURE_PNG=$@ \
	    $(PICTURE) flow/b4_picture.tcl > $(B4_BUILD)/place/picture.log 2>&1

# ==============================================================================
# Flat timing of both placed levels
# ==============================================================================
# The partition's netlist and placement estimate come from its placed DEF,
# in a session of their own. Each corner is then timed flat in a session of
# its own: setup at the slow corner, hold at the fast one.
B4_FLAT := $(B4_BUILD)/flat

b4-flat-timing: $(B4_FLAT)/reports/summary_fast.rpt

$(B4_FLAT)/rpn_fft.v: $(B4_FFT_PLACED) flow/b4_block_parasitics.tcl
	mkdir -p $(B4_FLAT)
	FLOW_THREADS=$(B4_THREADS) FLOW_BLOCK_DEF=$(B4_FFT_PLACED) FLOW_BLOCK_SDC=constraints/rpn_fft_flow.sdc \
	    FLOW_OUT=$(B4_FLAT) $(LAYOUT) flow/b4_block_parasitics.tcl > $(B4_FLAT)/block.log 2>&1 \
	    || (tail -20 $(B4_FLAT)/block.log; exit 1)

$(B4_FLAT)/reports/summary_fast.rpt: $(B4_PLACED) $(B4_FLAT)/rpn_fft.v flow/b4_flat_timing.tcl $(B4_SDC_FILES)
	mkdir -p $(B4_FLAT)/reports
	rm -f $(B4_FLAT)/reports/summary_*.rpt
	for corner in slow fast; do \
	    FLOW_THREADS=$(B4_THREADS) FLOW_CORNERS=$$corner FLOW_SDC=$(B4_SDC) \
	        FLOW_TOP=$(B4_BUILD)/place FLOW_BLOCK=$(B4_FLAT) FLOW_OUT=$(B4_FLAT)/reports \
	        $(LAYOUT) flow/b4_flat_timing.tcl > $(B4_FLAT)/flat_$$corner.log 2>&1 \
	        || { tail -20 $(B4_FLAT)/flat_$$corner.log; exit 1; }; \
	done
	cat $(B4_FLAT)/reports/summary_slow.rpt $(B4_FLAT)/reports/summary_fast.rpt

# ==============================================================================
# Early sign-off of the placed top
# ==============================================================================
b4-early: $(B4_PLACED)
	signoff run signoff/sirtaki_rpn_b4.toml --early $(B4_BUILD)/place/4_place.def --out build/signoff/b4_early \
	    -j $(B4_THREADS)
