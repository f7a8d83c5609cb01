# ==============================================================================
# fft.mk  Partition rpn_fft of the derivative, synthesis to placement
# ==============================================================================

FFT_BUILD   := build/fft
FFT_THREADS := 4
FFT_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rpn_fft.json'))['files']))")
FFT_SDC     := constraints/rpn_fft_func.sdc
FFT_FLOW    := constraints/rpn_fft_flow.sdc
FFT_SDCS    := $(sort $(wildcard constraints/rpn_fft_*.sdc))

.PHONY: fft-synth fft-floorplan fft-place fft-abstract fft-floorplan-abstract fft-picture fft-early

# ==============================================================================
# Content stamps
# ==============================================================================
# As the base flow's stamps, in the partition's own folder and with its own
# thread count.
fft_stamp = $(shell mkdir -p $(FFT_BUILD)/stamps; \
    hash=$$( (cat $(2); echo '$(TOOL_VERSIONS) $(FFT_THREADS)') | sha256sum | cut -c1-64); \
    file=$(FFT_BUILD)/stamps/$(1).hash; \
    [ -f $$file ] && [ "$$(cat $$file)" = "$$hash" ] || echo $$hash > $$file; \
    echo $$file)

FFT_SYNTH_STAMP     := $(call fft_stamp,synth,$(FFT_RTL) $(FFT_SDC) constraints/rpn_fft_common.sdc \
                         designs/rpn_fft.json tools/synth_level.tcl)
FFT_FLOORPLAN_STAMP := $(call fft_stamp,floorplan,$(FFT_SYNTH_STAMP) flow/setup.tcl flow/fft_floorplan.tcl $(FFT_SDCS))
FFT_SCAN_STAMP      := $(call fft_stamp,scan,$(FFT_FLOORPLAN_STAMP) flow/scan_swap.tcl)
FFT_GRID_STAMP      := $(call fft_stamp,grid,$(FFT_SCAN_STAMP) flow/grid.tcl)
FFT_PLACE_STAMP     := $(call fft_stamp,place,$(FFT_GRID_STAMP) flow/fft_place.tcl flow/fft_scan_stitch.tcl \
                         flow/route_layers.tcl flow/congestion.py)
FFT_ABSTRACT_STAMP  := $(call fft_stamp,abstract,$(FFT_PLACE_STAMP) flow/fft_abstract.tcl)

FFT_ENV = FLOW_THREADS=$(FFT_THREADS) FLOW_SDC=$(FFT_FLOW)

# ==============================================================================
# Synthesis
# ==============================================================================
FFT_NETLIST := $(FFT_BUILD)/synth/rpn_fft.v

fft-synth: $(FFT_NETLIST)

$(FFT_NETLIST): $(FFT_SYNTH_STAMP)
	mkdir -p $(FFT_BUILD)/synth
	FLOW_THREADS=$(FFT_THREADS) $(SYNTHESIS_LEVEL) $(FFT_BUILD)/synth rpn_fft $(FFT_SDC) "" "" "" $(FFT_RTL) \
	    > $(FFT_BUILD)/synth/synth.log 2>&1 || (tail -20 $(FFT_BUILD)/synth/synth.log; exit 1)

# ==============================================================================
# Floorplan, scan flops and power grid, a database each
# ==============================================================================
FFT_FLOORPLAN := $(FFT_BUILD)/floorplan/1_floorplan.odb
FFT_SCAN      := $(FFT_BUILD)/floorplan/2_scan.odb
FFT_GRID      := $(FFT_BUILD)/floorplan/3_grid.odb

fft-floorplan: $(FFT_GRID)

$(FFT_FLOORPLAN): $(FFT_FLOORPLAN_STAMP) $(FFT_NETLIST)
	mkdir -p $(FFT_BUILD)/floorplan
	$(FFT_ENV) FLOW_NETLIST=$(FFT_NETLIST) FLOW_OUT=$(FFT_BUILD)/floorplan \
	    $(LAYOUT) flow/fft_floorplan.tcl > $(FFT_BUILD)/floorplan/1_floorplan.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/floorplan/1_floorplan.log; exit 1)

$(FFT_SCAN): $(FFT_SCAN_STAMP) $(FFT_FLOORPLAN)
	$(FFT_ENV) FLOW_OUT=$(FFT_BUILD)/floorplan $(LAYOUT) flow/scan_swap.tcl > $(FFT_BUILD)/floorplan/2_scan.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/floorplan/2_scan.log; exit 1)

$(FFT_GRID): $(FFT_GRID_STAMP) $(FFT_SCAN)
	$(FFT_ENV) FLOW_OUT=$(FFT_BUILD)/floorplan $(LAYOUT) flow/grid.tcl > $(FFT_BUILD)/floorplan/3_grid.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/floorplan/3_grid.log; exit 1)

# ==============================================================================
# Placement, scan stitching, placed timing and congestion
# ==============================================================================
FFT_PLACED := $(FFT_BUILD)/place/4_place.odb

fft-place: $(FFT_PLACED)

$(FFT_PLACED): $(FFT_PLACE_STAMP) $(FFT_GRID)
	mkdir -p $(FFT_BUILD)/place
	$(FFT_ENV) FLOW_IN=$(FFT_BUILD)/floorplan FLOW_OUT=$(FFT_BUILD)/place \
	    $(LAYOUT) flow/fft_place.tcl > $(FFT_BUILD)/place/4_place.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/place/4_place.log; exit 1)
	$(PYTHON) flow/congestion.py $(FFT_BUILD)/place/reports/congestion.rpt $(FFT_BUILD)/place/4_place.def \
	    $(FFT_BUILD)/place/congestion.png

fft-picture: $(FFT_BUILD)/place/placement.png

$(FFT_BUILD)/place/placement.png: $(FFT_PLACED)
	PICTURE_DEF=$(FFT_BUILD)/place/4_place.def PICTURE_PNG=$@ \
	    $(PICTURE) flow/picture.tcl > $(FFT_BUILD)/place/picture.log 2>&1

# ==============================================================================
# Views for the top: LEF abstract and a timing model at each corner
# ==============================================================================
# The top starts from the floorplan's abstract, which fft-floorplan-abstract
# writes into the views folder. fft-abstract replaces it with the placed
# database's and adds the timing models, one session a corner.
FFT_VIEWS := $(FFT_BUILD)/views

fft-floorplan-abstract: $(FFT_GRID)
	mkdir -p $(FFT_VIEWS)/logs
	$(FFT_ENV) FLOW_CORNERS=slow FLOW_STAGE=floorplan FLOW_IN=$(FFT_BUILD)/floorplan FLOW_OUT=$(FFT_VIEWS) \
	    $(LAYOUT) flow/fft_abstract.tcl > $(FFT_VIEWS)/logs/abstract_floorplan.log 2>&1 \
	    || (tail -20 $(FFT_VIEWS)/logs/abstract_floorplan.log; exit 1)

fft-abstract: $(FFT_VIEWS)/rpn_fft_slow.lib

$(FFT_VIEWS)/rpn_fft_slow.lib: $(FFT_ABSTRACT_STAMP) $(FFT_PLACED)
	mkdir -p $(FFT_VIEWS)/logs
	for corner in fast typ slow; do \
	    $(FFT_ENV) FLOW_CORNERS=$$corner FLOW_STAGE=place FLOW_IN=$(FFT_BUILD)/place FLOW_OUT=$(FFT_VIEWS) \
	        $(LAYOUT) flow/fft_abstract.tcl > $(FFT_VIEWS)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(FFT_VIEWS)/logs/abstract_$$corner.log; exit 1; }; \
	done

# ==============================================================================
# Early sign-off of the placed partition
# ==============================================================================
fft-early: $(FFT_PLACED)
	signoff run signoff/rpn_fft.toml --early $(FFT_BUILD)/place/4_place.def --out build/signoff/fft_early -j $(FFT_THREADS)
