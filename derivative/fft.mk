# ==============================================================================
# fft.mk  Partition rpn_fft of the derivative, synthesis to views
# ==============================================================================

FFT_BUILD   := build/fft
FFT_THREADS := 4
FFT_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rpn_fft.json'))['files']))")
FFT_SDC     := constraints/rpn_fft_func.sdc
FFT_FLOW    := constraints/rpn_fft_flow.sdc
FFT_SDCS    := $(sort $(wildcard constraints/rpn_fft_*.sdc))

.PHONY: fft-synth fft-floorplan fft-place fft-abstract fft-floorplan-abstract fft-picture fft-early \
        fft-cts fft-route fft-eco fft-corner fft-finish fft-views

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
FFT_CTS_STAMP       := $(call fft_stamp,cts,$(FFT_PLACE_STAMP) flow/fft_cts.tcl flow/fft_clock.tcl flow/route_layers.tcl)
FFT_ROUTE_STAMP     := $(call fft_stamp,route,$(FFT_CTS_STAMP) flow/fft_route.tcl flow/congestion.py)
FFT_ECO_STAMP       := $(call fft_stamp,eco,$(FFT_ROUTE_STAMP) flow/fft_eco.tcl flow/eco.tcl flow/eco_hold.tcl)
FFT_CORNER_STAMP    := $(call fft_stamp,corner,$(FFT_ECO_STAMP) flow/fft_corner_eco.tcl flow/b4_eco_procs.tcl \
                         flow/corner_spef.tcl)
FFT_FINISH_STAMP    := $(call fft_stamp,finish,$(FFT_CORNER_STAMP) flow/fft_finish.tcl flow/fft_clock.tcl \
                         flow/corner_spef.tcl flow/gds_merge.py flow/gds_picture.py)
FFT_VIEWS_STAMP     := $(call fft_stamp,views,$(FFT_FINISH_STAMP) flow/fft_views.tcl)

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
# Clock tree, SRAM clock taps, setup and hold repair
# ==============================================================================
# The insertion delay and skew are reported at each corner on wires
# foretold from the placement.
FFT_CTS := $(FFT_BUILD)/cts/5_cts.odb

fft-cts: $(FFT_CTS)

$(FFT_CTS): $(FFT_CTS_STAMP) $(FFT_PLACED)
	mkdir -p $(FFT_BUILD)/cts/reports
	$(FFT_ENV) FLOW_IN=$(FFT_BUILD)/place FLOW_OUT=$(FFT_BUILD)/cts \
	    $(LAYOUT) flow/fft_cts.tcl > $(FFT_BUILD)/cts/5_cts.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/cts/5_cts.log; exit 1)
	for corner in slow typ fast; do \
	    $(FFT_ENV) FLOW_CORNERS=$$corner FLOW_DB=$@ $(LAYOUT) flow/fft_clock.tcl \
	        > $(FFT_BUILD)/cts/reports/clock_$$corner.rpt 2>&1 \
	        || { tail -20 $(FFT_BUILD)/cts/reports/clock_$$corner.rpt; exit 1; }; \
	done

# ==============================================================================
# Global and detailed route
# ==============================================================================
FFT_ROUTED := $(FFT_BUILD)/route/6_route.odb

fft-route: $(FFT_ROUTED)

$(FFT_ROUTED): $(FFT_ROUTE_STAMP) $(FFT_CTS)
	mkdir -p $(FFT_BUILD)/route
	$(FFT_ENV) FLOW_IN=$(FFT_BUILD)/cts FLOW_OUT=$(FFT_BUILD)/route \
	    $(LAYOUT) flow/fft_route.tcl > $(FFT_BUILD)/route/6_route.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/route/6_route.log; exit 1)
	$(PYTHON) flow/congestion.py $(FFT_BUILD)/route/reports/congestion_global.rpt $(FFT_BUILD)/route/6_route.def \
	    $(FFT_BUILD)/route/congestion.png

# ==============================================================================
# ECO on the routed database: port buffers, clock sinks, slew, hold
# ==============================================================================
FFT_ECO := $(FFT_BUILD)/eco/6_route.odb

fft-eco: $(FFT_ECO)

$(FFT_ECO): $(FFT_ECO_STAMP) $(FFT_ROUTED)
	mkdir -p $(FFT_BUILD)/eco
	$(FFT_ENV) FLOW_STEP=flow/eco.tcl FLOW_IN=$(FFT_BUILD)/route FLOW_OUT=$(FFT_BUILD)/eco \
	    $(LAYOUT) flow/fft_eco.tcl > $(FFT_BUILD)/eco/6_eco.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/eco/6_eco.log; exit 1)
	$(FFT_ENV) FLOW_STEP=flow/eco_hold.tcl FLOW_IN=$(FFT_BUILD)/eco FLOW_OUT=$(FFT_BUILD)/eco \
	    $(LAYOUT) flow/fft_eco.tcl > $(FFT_BUILD)/eco/6_eco_hold.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/eco/6_eco_hold.log; exit 1)

# ==============================================================================
# Repair on each corner's wires
# ==============================================================================
# The released steps above repair on the nominal extraction; this round
# repairs on the slow corner's maximum and the fast corner's minimum
# capacitance.
FFT_CORNER := $(FFT_BUILD)/corner/6_route.odb

fft-corner: $(FFT_CORNER)

$(FFT_CORNER): $(FFT_CORNER_STAMP) $(FFT_ECO)
	mkdir -p $(FFT_BUILD)/corner
	$(FFT_ENV) FLOW_IN=$(FFT_BUILD)/eco FLOW_OUT=$(FFT_BUILD)/corner \
	    $(LAYOUT) flow/fft_corner_eco.tcl > $(FFT_BUILD)/corner/6_corner.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/corner/6_corner.log; exit 1)

# ==============================================================================
# Final layout: database, DEF, netlist, SPEF, GDS and picture
# ==============================================================================
FFT_FINAL := $(FFT_BUILD)/final/rpn_fft.gds

fft-finish: $(FFT_FINAL)

$(FFT_FINAL): $(FFT_FINISH_STAMP) $(FFT_CORNER)
	mkdir -p $(FFT_BUILD)/final/reports
	$(FFT_ENV) FLOW_IN=$(FFT_BUILD)/corner FLOW_OUT=$(FFT_BUILD)/final \
	    $(LAYOUT) flow/fft_finish.tcl > $(FFT_BUILD)/final/7_finish.log 2>&1 \
	    || (tail -20 $(FFT_BUILD)/final/7_finish.log; exit 1)
	for corner in slow typ fast; do \
	    $(FFT_ENV) FLOW_CORNERS=$$corner FLOW_DB=$(FFT_BUILD)/final/rpn_fft.odb FLOW_SPEF=$(FFT_BUILD)/final/rpn_fft_$$corner.spef \
	        $(LAYOUT) flow/fft_clock.tcl > $(FFT_BUILD)/final/reports/clock_$$corner.rpt 2>&1 \
	        || { tail -20 $(FFT_BUILD)/final/reports/clock_$$corner.rpt; exit 1; }; \
	done
	$(PYTHON_EXE) flow/gds_merge.py $(FFT_BUILD)/final/rpn_fft.def $@ rpn_fft \
	    > $(FFT_BUILD)/final/8_gds.log 2>&1 || (tail -20 $(FFT_BUILD)/final/8_gds.log; exit 1)
	$(PYTHON_EXE) flow/gds_picture.py $@ $(FFT_BUILD)/final/rpn_fft.png \
	    >> $(FFT_BUILD)/final/8_gds.log 2>&1 || (tail -20 $(FFT_BUILD)/final/8_gds.log; exit 1)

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

# The final views come from the routed database, with the tree's own
# insertion delay. They are written into a folder of their own and take the
# place of the earlier set only once every corner is written.
FFT_VIEWS_NEW := $(FFT_BUILD)/views_new

fft-views: $(FFT_VIEWS)/rpn_fft.v

$(FFT_VIEWS)/rpn_fft.v: $(FFT_VIEWS_STAMP) $(FFT_FINAL)
	rm -rf $(FFT_VIEWS_NEW)
	mkdir -p $(FFT_VIEWS_NEW)/logs
	for corner in fast typ slow; do \
	    $(FFT_ENV) FLOW_CORNERS=$$corner FLOW_IN=$(FFT_BUILD)/final FLOW_OUT=$(FFT_VIEWS_NEW) \
	        $(LAYOUT) flow/fft_views.tcl > $(FFT_VIEWS_NEW)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(FFT_VIEWS_NEW)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(FFT_BUILD)/final/rpn_fft.v $(FFT_VIEWS_NEW)/
	rm -rf $(FFT_VIEWS)
	mv $(FFT_VIEWS_NEW) $(FFT_VIEWS)

# ==============================================================================
# Early sign-off of the placed partition
# ==============================================================================
fft-early: $(FFT_PLACED)
	signoff run signoff/rpn_fft.toml --early $(FFT_BUILD)/place/4_place.def --out build/signoff/fft_early -j $(FFT_THREADS)
