# ==============================================================================
# top.mk  Derivative top level sirtaki_rpn_b4, synthesis to placement
# ==============================================================================

B4_BUILD     := build/b4
B4_THREADS   := 4
B4_SDC       := constraints/sirtaki_rpn_flow.sdc
B4_SDC_FILES := $(sort $(wildcard constraints/sirtaki_rpn_*.sdc))

# Partition views and layout, written by the partition's own targets. They
# are named by absolute path, so that no target of the top ever remakes
# them through the partition's rules: the top takes them as they stand.
B4_FFT          := $(CURDIR)/build/fft
B4_FFT_LEF      := $(B4_FFT)/views/rpn_fft.lef
B4_FFT_SLOW     := $(B4_FFT)/views/rpn_fft_slow.lib
B4_FFT_FAST     := $(B4_FFT)/views/rpn_fft_fast.lib
B4_FFT_NETLIST  := $(B4_FFT)/synth/rpn_fft.v
B4_FFT_PLACED   := $(B4_FFT)/place/4_place.def
B4_FFT_FINAL    := $(B4_FFT)/final
B4_FFT_GDS      := $(B4_FFT_FINAL)/rpn_fft.gds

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
# The tree stage reads the spread of the partition's register clocks, which
# the tap rule writes from the partition's routed netlist and wires. The
# stamp hashes those inputs, not the reports: a clean build writes the
# reports after the stamp is read, and the next make would then see a new
# stamp and build the tree and every later stage a second time.
B4_CTS_STAMP       := $(call b4_stamp,cts,$(B4_PLACE_STAMP) flow/b4_cts.tcl flow/b4_gate_window.tcl \
                        flow/b4_partition_model.tcl flow/route_layers.tcl flow/b4_partition_clock.tcl \
                        $(wildcard $(B4_FFT_FINAL)/rpn_fft.v $(B4_FFT_FINAL)/rpn_fft.spef))
B4_ROUTE_STAMP     := $(call b4_stamp,route,$(B4_CTS_STAMP) flow/b4_route.tcl flow/b4_gate_window.tcl \
                        flow/congestion.py)
B4_ECO_STAMP       := $(call b4_stamp,eco,$(B4_ROUTE_STAMP) flow/b4_eco.tcl flow/b4_eco_procs.tcl flow/corner_spef.tcl)
B4_FUNC_STAMP      := $(call b4_stamp,func,$(B4_ECO_STAMP) flow/b4_func_eco.tcl flow/b4_eco_procs.tcl \
                        flow/corner_spef.tcl $(B4_SDC_FILES))
B4_SKEW_STAMP      := $(call b4_stamp,skew,$(B4_FUNC_STAMP) flow/b4_skew.tcl flow/b4_eco_procs.tcl \
                        flow/corner_spef.tcl $(B4_SDC_FILES))
B4_ANTENNA_STAMP   := $(call b4_stamp,antenna,$(B4_SKEW_STAMP) flow/b4_antenna.tcl flow/b4_eco_procs.tcl \
                        flow/corner_spef.tcl $(B4_SDC_FILES))
B4_FINISH_STAMP    := $(call b4_stamp,finish,$(B4_ANTENNA_STAMP) flow/b4_finish.tcl flow/corner_spef.tcl flow/b4_gds_merge.py \
                        flow/gds_picture.py $(wildcard $(B4_FFT_GDS)))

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
# Clock trees, partition tap and repair
# ==============================================================================
# The spread of the partition's registers below its latest one, which its
# model gives, comes from its routed netlist and wires, one corner a session.
B4_CTS       := $(B4_BUILD)/cts/5_cts.odb
B4_TAP       := $(B4_BUILD)/cts/partition_clock_slow.rpt
B4_BLOCK_ENV  = FLOW_BLOCK_VIEWS=$(dir $(B4_FFT_SLOW)) FLOW_PARTITION_CLOCK=$(B4_BUILD)/cts

b4-cts: $(B4_CTS)

$(B4_TAP): $(B4_FFT_FINAL)/rpn_fft.v $(B4_FFT_FINAL)/rpn_fft.spef flow/b4_partition_clock.tcl
	mkdir -p $(B4_BUILD)/cts
	for corner in slow fast; do \
	    FLOW_THREADS=$(B4_THREADS) FLOW_CORNERS=$$corner FLOW_BLOCK_NETLIST=$(B4_FFT_FINAL)/rpn_fft.v \
	        FLOW_BLOCK_SPEF=$(B4_FFT_FINAL)/rpn_fft_$$corner.spef FLOW_OUT=$(B4_BUILD)/cts \
	        $(LAYOUT) flow/b4_partition_clock.tcl > $(B4_BUILD)/cts/partition_clock_$$corner.log 2>&1 \
	        || { tail -20 $(B4_BUILD)/cts/partition_clock_$$corner.log; exit 1; }; \
	done

$(B4_CTS): $(B4_CTS_STAMP) $(B4_PLACED) $(B4_FFT_SLOW) $(B4_FFT_FAST) $(B4_TAP)
	mkdir -p $(B4_BUILD)/cts
	FLOW_THREADS=$(B4_THREADS) FLOW_SDC=$(B4_SDC) FLOW_IN=$(B4_BUILD)/place FLOW_OUT=$(B4_BUILD)/cts \
	    $(B4_BLOCK_ENV) $(LAYOUT) flow/b4_cts.tcl > $(B4_BUILD)/cts/5_cts.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/cts/5_cts.log; exit 1)

# ==============================================================================
# Routing
# ==============================================================================
B4_ROUTED := $(B4_BUILD)/route/6_route.odb

b4-route: $(B4_ROUTED) $(B4_BUILD)/route/reports/congestion_regions.rpt

$(B4_ROUTED): $(B4_ROUTE_STAMP) $(B4_CTS)
	mkdir -p $(B4_BUILD)/route
	FLOW_THREADS=$(B4_THREADS) FLOW_SDC=$(B4_SDC) FLOW_IN=$(B4_BUILD)/cts FLOW_OUT=$(B4_BUILD)/route \
	    $(B4_BLOCK_ENV) $(LAYOUT) flow/b4_route.tcl > $(B4_BUILD)/route/6_route.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/route/6_route.log; exit 1)
	$(PYTHON) flow/congestion.py $(B4_BUILD)/route/reports/congestion_global.rpt $(B4_BUILD)/route/6_route.def \
	    $(B4_BUILD)/route/congestion.png

# Overflow of the first global route in the channel, the opening and the
# record pairs
$(B4_BUILD)/route/reports/congestion_regions.rpt: $(B4_ROUTED) flow/b4_congestion_regions.py
	$(PYTHON) flow/b4_congestion_regions.py $(B4_BUILD)/route/reports/congestion_global.rpt \
	    $(B4_BUILD)/route/6_route.def $(B4_FFT_LEF) > $@.new
	mv $@.new $@
	cat $@

# ==============================================================================
# ECO rounds on the routed database: clock sinks, port buffers, slew, hold
# ==============================================================================
B4_ECO := $(B4_BUILD)/eco/6_route.odb

b4-eco: $(B4_ECO)

$(B4_ECO): $(B4_ECO_STAMP) $(B4_ROUTED)
	mkdir -p $(B4_BUILD)/eco
	FLOW_THREADS=$(B4_THREADS) FLOW_SDC=$(B4_SDC) FLOW_IN=$(B4_BUILD)/route FLOW_OUT=$(B4_BUILD)/eco \
	    $(B4_BLOCK_ENV) $(LAYOUT) flow/b4_eco.tcl > $(B4_BUILD)/eco/6_eco.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/eco/6_eco.log; exit 1)

# ==============================================================================
# Sizing on the functional constraints: reset bounds at blocked gates
# ==============================================================================
B4_FUNC := $(B4_BUILD)/func/6_route.odb

.PHONY: b4-func

b4-func: $(B4_FUNC)

$(B4_FUNC): $(B4_FUNC_STAMP) $(B4_ECO)
	mkdir -p $(B4_BUILD)/func
	FLOW_THREADS=$(B4_THREADS) FLOW_IN=$(B4_BUILD)/eco FLOW_OUT=$(B4_BUILD)/func \
	    $(B4_BLOCK_ENV) $(LAYOUT) flow/b4_func_eco.tcl > $(B4_BUILD)/func/6_func.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/func/6_func.log; exit 1)

# ==============================================================================
# Late clock leaves: repeaters of fanout one on their arms removed
# ==============================================================================
B4_SKEW := $(B4_BUILD)/skew/6_route.odb

.PHONY: b4-skew

b4-skew: $(B4_SKEW)

$(B4_SKEW): $(B4_SKEW_STAMP) $(B4_FUNC)
	mkdir -p $(B4_BUILD)/skew
	FLOW_THREADS=$(B4_THREADS) FLOW_IN=$(B4_BUILD)/func FLOW_OUT=$(B4_BUILD)/skew \
	    $(B4_BLOCK_ENV) $(LAYOUT) flow/b4_skew.tcl > $(B4_BUILD)/skew/6_skew.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/skew/6_skew.log; exit 1)

# ==============================================================================
# Antenna rounds: the partition's inputs read at their pins' layer
# ==============================================================================
B4_ANTENNA := $(B4_BUILD)/antenna/6_route.odb

.PHONY: b4-antenna

b4-antenna: $(B4_ANTENNA)

$(B4_ANTENNA): $(B4_ANTENNA_STAMP) $(B4_SKEW)
	mkdir -p $(B4_BUILD)/antenna
	FLOW_THREADS=$(B4_THREADS) FLOW_IN=$(B4_BUILD)/skew FLOW_OUT=$(B4_BUILD)/antenna \
	    $(B4_BLOCK_ENV) $(LAYOUT) flow/b4_antenna.tcl > $(B4_BUILD)/antenna/6_antenna.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/antenna/6_antenna.log; exit 1)

# ==============================================================================
# Final layout: database, DEF, netlist, SPEF, GDS with the partition, picture
# ==============================================================================
B4_FINAL := $(B4_BUILD)/final/sirtaki_rpn.gds

b4-finish: $(B4_FINAL)

$(B4_FINAL): $(B4_FINISH_STAMP) $(B4_ANTENNA) $(B4_FFT_GDS) $(B4_FFT_LEF)
	mkdir -p $(B4_BUILD)/final
	FLOW_THREADS=$(B4_THREADS) FLOW_IN=$(B4_BUILD)/antenna FLOW_OUT=$(B4_BUILD)/final \
	    FLOW_BLOCK_VIEWS=$(dir $(B4_FFT_SLOW)) \
	    $(LAYOUT) flow/b4_finish.tcl > $(B4_BUILD)/final/7_finish.log 2>&1 \
	    || (tail -20 $(B4_BUILD)/final/7_finish.log; exit 1)
	$(PYTHON_EXE) flow/b4_gds_merge.py $(B4_BUILD)/final/sirtaki_rpn.def $@ sirtaki_rpn $(B4_FFT_LEF) $(B4_FFT_GDS) \
	    > $(B4_BUILD)/final/8_gds.log 2>&1 || (tail -20 $(B4_BUILD)/final/8_gds.log; exit 1)
	$(PYTHON_EXE) flow/gds_picture.py $@ $(B4_BUILD)/final/sirtaki_rpn.png \
	    >> $(B4_BUILD)/final/8_gds.log 2>&1 || (tail -20 $(B4_BUILD)/final/8_gds.log; exit 1)

# ==============================================================================
# Flat timing of both placed levels
# ==============================================================================
# The partition's netlist and placement estimate come from its placed DEF,
# in a session of their own. Each corner is then timed flat in a session of
# its own, with ideal clocks: setup at the slow corner, hold at the fast one.
B4_FLAT := $(B4_BUILD)/flat

b4-flat-placed: $(B4_FLAT)/reports/summary_flow_fast.rpt

$(B4_FLAT)/rpn_fft.v: $(B4_FFT_PLACED) flow/b4_block_parasitics.tcl
	mkdir -p $(B4_FLAT)
	FLOW_THREADS=$(B4_THREADS) FLOW_BLOCK_DEF=$(B4_FFT_PLACED) FLOW_BLOCK_SDC=constraints/rpn_fft_flow.sdc \
	    FLOW_OUT=$(B4_FLAT) $(LAYOUT) flow/b4_block_parasitics.tcl > $(B4_FLAT)/block.log 2>&1 \
	    || (tail -20 $(B4_FLAT)/block.log; exit 1)

$(B4_FLAT)/reports/summary_flow_fast.rpt: $(B4_PLACED) $(B4_FLAT)/rpn_fft.v flow/b4_flat_timing.tcl $(B4_SDC_FILES)
	mkdir -p $(B4_FLAT)/reports
	rm -f $(B4_FLAT)/reports/summary_*.rpt
	for corner in slow fast; do \
	    check=$$( [ $$corner = slow ] && echo setup || echo hold ); \
	    FLOW_THREADS=$(B4_THREADS) FLOW_CORNERS=$$corner FLOW_MODE=flow FLOW_CHECKS=$$check FLOW_SDC=$(B4_SDC) \
	        FLOW_TOP_NETLIST=$(B4_BUILD)/place/4_place.v FLOW_TOP_SPEF=$(B4_BUILD)/place/4_place_$$corner.spef \
	        FLOW_BLOCK_NETLIST=$(B4_FLAT)/rpn_fft.v FLOW_BLOCK_SPEF=$(B4_FLAT)/rpn_fft_$$corner.spef \
	        FLOW_OUT=$(B4_FLAT)/reports $(LAYOUT) flow/b4_flat_timing.tcl > $(B4_FLAT)/flat_$$corner.log 2>&1 \
	        || { tail -20 $(B4_FLAT)/flat_$$corner.log; exit 1; }; \
	done
	cat $(B4_FLAT)/reports/summary_flow_slow.rpt $(B4_FLAT)/reports/summary_flow_fast.rpt

# ==============================================================================
# Flat timing of both routed levels
# ==============================================================================
# Each level's final netlist with its extracted wires at the corner, the
# partition's read under u_fft: the finish stage of each level writes
# NAME_CORNER.spef (flow/corner_spef.tcl), and the script fails on a file
# that is missing or whose capacitance is not its corner's. Setup and hold
# at every corner and mode, one session each, and every session runs
# before the target fails. Last, the top's nominal extraction is given as
# its slow corner's wires, and the script must refuse it.
B4_FLAT_ROUTED := $(B4_BUILD)/flat_routed
B4_FLAT_TOP    := $(B4_BUILD)/final
B4_FLAT_BLOCK  := $(B4_FFT_FINAL)
B4_MODES       := func scan_shift
B4_CORNERS     := slow typ fast

corner_spef = $(1)/$(2)_$(3).spef

b4-flat-timing: $(B4_FINAL)
	rm -rf $(B4_FLAT_ROUTED)
	mkdir -p $(B4_FLAT_ROUTED)/reports
	status=0; for mode in $(B4_MODES); do for corner in $(B4_CORNERS); do \
	    FLOW_THREADS=$(B4_THREADS) FLOW_CORNERS=$$corner FLOW_MODE=$$mode FLOW_CHECKS="setup hold" \
	        FLOW_CLOCK_TREE=1 FLOW_EXTRACTED=1 FLOW_SDC=constraints/sirtaki_rpn_$$mode.sdc \
	        FLOW_TOP_NETLIST=$(B4_FLAT_TOP)/sirtaki_rpn.v \
	        FLOW_TOP_SPEF=$(call corner_spef,$(B4_FLAT_TOP),sirtaki_rpn,$$corner) \
	        FLOW_BLOCK_NETLIST=$(B4_FLAT_BLOCK)/rpn_fft.v \
	        FLOW_BLOCK_SPEF=$(call corner_spef,$(B4_FLAT_BLOCK),rpn_fft,$$corner) \
	        FLOW_OUT=$(B4_FLAT_ROUTED)/reports $(LAYOUT) flow/b4_flat_timing.tcl \
	        > $(B4_FLAT_ROUTED)/flat_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(B4_FLAT_ROUTED)/flat_$${mode}_$$corner.log; status=1; }; \
	done; done; \
	cat $(B4_FLAT_ROUTED)/reports/summary_*.rpt; \
	awk '{ for (i = 4; i < NF && $$(i + 1) != "ns"; i++); \
	       part = ($$4 == "all") ? "overall" : "boundary"; key = $$3 " " part; \
	       if (!(key in worst) || $$i < worst[key]) { worst[key] = $$i; where[key] = $$1 " " $$2 } } \
	     END { for (key in worst) printf "worst %-15s %8.3f ns (%s)\n", key, worst[key], where[key] }' \
	    $(B4_FLAT_ROUTED)/reports/summary_*.rpt | sort; \
	test $$(ls $(B4_FLAT_ROUTED)/reports/summary_*.rpt | wc -l) -eq 6 || status=1; \
	mkdir -p $(B4_FLAT_ROUTED)/bad; \
	FLOW_THREADS=$(B4_THREADS) FLOW_CORNERS=slow FLOW_MODE=func FLOW_CHECKS=setup FLOW_CLOCK_TREE=1 FLOW_EXTRACTED=1 \
	    FLOW_SDC=constraints/sirtaki_rpn_func.sdc FLOW_TOP_NETLIST=$(B4_FLAT_TOP)/sirtaki_rpn.v \
	    FLOW_TOP_SPEF=$(B4_FLAT_TOP)/sirtaki_rpn.spef FLOW_BLOCK_NETLIST=$(B4_FLAT_BLOCK)/rpn_fft.v \
	    FLOW_BLOCK_SPEF=$(call corner_spef,$(B4_FLAT_BLOCK),rpn_fft,slow) FLOW_OUT=$(B4_FLAT_ROUTED)/bad \
	    $(LAYOUT) flow/b4_flat_timing.tcl > $(B4_FLAT_ROUTED)/bad/flat_nominal_at_slow.log 2>&1 \
	    && { echo "flat timing passed the nominal extraction at the slow corner"; status=1; } \
	    || grep -h "not the slow corner" $(B4_FLAT_ROUTED)/bad/flat_nominal_at_slow.log || status=1; \
	exit $$status

# ==============================================================================
# Own checks of the derivative
# ==============================================================================
B4_CHECKS := $(B4_BUILD)/checks

.PHONY: b4-check-clock b4-check-scan b4-check-tm2 b4-check-tm2-cases b4-check-floorplan b4-checks

b4-checks: b4-check-floorplan b4-check-clock b4-check-scan b4-check-tm2

# clk skew over the registers of both levels, each level's final netlist
# and extracted wires read flat, one corner a session
b4-check-clock: $(B4_FINAL)
	mkdir -p $(B4_CHECKS)/clock
	status=0; for corner in $(B4_CORNERS); do \
	    FLOW_THREADS=$(CHECK_THREADS) FLOW_CORNERS=$$corner \
	        FLOW_TOP_NETLIST=$(B4_FLAT_TOP)/sirtaki_rpn.v \
	        FLOW_TOP_SPEF=$(call corner_spef,$(B4_FLAT_TOP),sirtaki_rpn,$$corner) \
	        FLOW_BLOCK_NETLIST=$(B4_FLAT_BLOCK)/rpn_fft.v \
	        FLOW_BLOCK_SPEF=$(call corner_spef,$(B4_FLAT_BLOCK),rpn_fft,$$corner) \
	        CHECK_OUT=$(B4_CHECKS)/clock $(LAYOUT) tests/layout/b4_check_clock.tcl \
	        > $(B4_CHECKS)/clock/check_$$corner.log 2>&1 || status=1; \
	    grep -Ev '^(\[INFO|generated-by|wrote )' $(B4_CHECKS)/clock/check_$$corner.log; \
	done; exit $$status

# Shift through all 16 chains of the routed top with the partition's routed
# netlist in place. The simulator's script for two levels is named by
# SCAN_SHIFT_LEVELS in tools/tools.mk.
b4-check-scan: $(B4_FINAL)
	@test -n "$(SCAN_SHIFT_LEVELS)" || { echo "b4-check-scan: SCAN_SHIFT_LEVELS is not set"; exit 1; }
	$(SCAN_SHIFT_LEVELS) $(B4_BUILD)/final/sirtaki_rpn.v $(B4_FFT_FINAL)/rpn_fft.v $(B4_CHECKS)/scan

# TM2.bR on both levels' GDS, and the check's own cases
b4-check-tm2: $(B4_FINAL) b4-check-tm2-cases
	$(PYTHON_EXE) tests/layout/b4_check_tm2.py $(B4_FINAL) $(B4_FFT_GDS)

b4-check-tm2-cases: tests/layout/b4_check_tm2.py tests/layout/b4_tm2_cases.py
	rm -rf $(B4_CHECKS)/tm2_cases
	$(PYTHON_EXE) tests/layout/b4_tm2_cases.py $(B4_CHECKS)/tm2_cases
	status=0; for case in $(B4_CHECKS)/tm2_cases/*.gds; do \
	    $(PYTHON_EXE) tests/layout/b4_check_tm2.py $$case > $$case.log; verdict=$$?; \
	    case $$(basename $$case) in fail_*) expected=1 ;; *) expected=0 ;; esac; \
	    if [ $$verdict = $$expected ]; then echo "case $$(basename $$case .gds): exit $$verdict as expected"; \
	    else echo "case $$(basename $$case .gds): exit $$verdict, expected $$expected"; cat $$case.log; status=1; fi; \
	done; exit $$status

# The placed top held to its floorplan, scan plan and grid
b4-check-floorplan: $(B4_PLACED)
	mkdir -p $(B4_CHECKS)
	FLOW_IN=$(B4_BUILD)/place FLOW_SDC=$(B4_SDC) FLOW_BLOCK_NETLIST=$(B4_FFT_NETLIST) FLOW_THREADS=$(CHECK_THREADS) \
	    $(LAYOUT) flow/b4_check_floorplan.tcl > $(B4_CHECKS)/floorplan.log 2>&1; status=$$?; \
	    grep -Ev '^(\[INFO|generated-by)' $(B4_CHECKS)/floorplan.log; exit $$status

# ==============================================================================
# Early sign-off of the placed top
# ==============================================================================
b4-early: $(B4_PLACED)
	signoff run signoff/sirtaki_rpn_b4.toml --early $(B4_BUILD)/place/4_place.def --out build/signoff/b4_early \
	    -j $(B4_THREADS)
