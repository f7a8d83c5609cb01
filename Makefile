# ==============================================================================
# Makefile  Build of sirtaki_rpn from RTL to placed layout
# ==============================================================================

include tools/tools.mk

PYTHON ?= python3

BUILD   := build/flow
THREADS := 8

RTL       := rtl/rpn_pkg.sv $(filter-out rtl/rpn_pkg.sv,$(sort $(shell git ls-files 'rtl/*.sv')))
SDC_FUNC  := constraints/sirtaki_rpn_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

export FLOW_THREADS := $(THREADS)
export FLOW_SDC     := constraints/sirtaki_rpn_flow.sdc

.PHONY: all synth floorplan place picture check-floorplan check-start cts route eco corner finish views signoff clean

all: place

# ==============================================================================
# Content stamps
# ==============================================================================
# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so stages follow content, not file dates. Each stamp
# also hashes the stamp of the stage before it.
stamp = $(shell mkdir -p $(BUILD)/stamps; \
    hash=$$( (cat $(2); echo '$(TOOL_VERSIONS) $(THREADS)') | sha256sum | cut -c1-64); \
    file=$(BUILD)/stamps/$(1).hash; \
    [ -f $$file ] && [ "$$(cat $$file)" = "$$hash" ] || echo $$hash > $$file; \
    echo $$file)

SYNTH_STAMP     := $(call stamp,synth,$(RTL) $(SDC_FILES) tools/synth.tcl)
FLOORPLAN_STAMP := $(call stamp,floorplan,$(SYNTH_STAMP) flow/setup.tcl flow/floorplan.tcl \
                     flow/scan_swap.tcl flow/grid.tcl $(SDC_FILES))
PLACE_STAMP     := $(call stamp,place,$(FLOORPLAN_STAMP) flow/place.tcl flow/place_hooks.tcl \
                     flow/scan_stitch.tcl flow/route_layers.tcl flow/congestion.py)
CTS_STAMP       := $(call stamp,cts,$(PLACE_STAMP) flow/cts.tcl flow/route_layers.tcl)
ROUTE_STAMP     := $(call stamp,route,$(CTS_STAMP) flow/route.tcl flow/congestion.py)
ECO_STAMP       := $(call stamp,eco,$(ROUTE_STAMP) flow/eco.tcl flow/eco_hold.tcl)
CORNER_STAMP    := $(call stamp,corner,$(ECO_STAMP) flow/fft_corner_eco.tcl flow/corner_slew.tcl flow/b4_eco_procs.tcl \
                     flow/corner_spef.tcl)
FINISH_STAMP    := $(call stamp,finish,$(CORNER_STAMP) flow/finish.tcl flow/gds_merge.py flow/gds_picture.py)

# ==============================================================================
# Synthesis
# ==============================================================================
NETLIST := $(BUILD)/synth/sirtaki_rpn.v

synth: $(NETLIST)

$(NETLIST): $(SYNTH_STAMP)
	mkdir -p $(BUILD)/synth
	$(SYNTHESIS) $(BUILD)/synth $(SDC_FUNC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)

# ==============================================================================
# Floorplan: outline, macros, pins, scan flops, power grid
# ==============================================================================
FLOORPLAN := $(BUILD)/floorplan/3_grid.odb

floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(FLOORPLAN_STAMP) $(NETLIST)
	mkdir -p $(BUILD)/floorplan
	FLOW_NETLIST=$(NETLIST) FLOW_OUT=$(BUILD)/floorplan \
	    $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/1_floorplan.log 2>&1 \
	    || (tail -20 $(BUILD)/floorplan/1_floorplan.log; exit 1)
	FLOW_OUT=$(BUILD)/floorplan $(LAYOUT) flow/scan_swap.tcl > $(BUILD)/floorplan/2_scan.log 2>&1 \
	    || (tail -20 $(BUILD)/floorplan/2_scan.log; exit 1)
	FLOW_OUT=$(BUILD)/floorplan $(LAYOUT) flow/grid.tcl > $(BUILD)/floorplan/3_grid.log 2>&1 \
	    || (tail -20 $(BUILD)/floorplan/3_grid.log; exit 1)

# ==============================================================================
# Placement
# ==============================================================================
PLACED := $(BUILD)/place/4_place.odb

place: $(PLACED)

$(PLACED): $(PLACE_STAMP) $(FLOORPLAN)
	mkdir -p $(BUILD)/place
	FLOW_IN=$(BUILD)/floorplan FLOW_OUT=$(BUILD)/place \
	    $(LAYOUT) flow/place.tcl > $(BUILD)/place/4_place.log 2>&1 \
	    || (tail -20 $(BUILD)/place/4_place.log; exit 1)
	$(PYTHON) flow/congestion.py $(BUILD)/place/reports/congestion.rpt $(BUILD)/place/4_place.def \
	    $(BUILD)/place/congestion.png

picture: $(BUILD)/place/placement.png

$(BUILD)/place/placement.png: $(PLACED)
	PICTURE_DEF=$(BUILD)/place/4_place.def PICTURE_PNG=$@ \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

check-floorplan: $(PLACED)
	FLOW_IN=$(BUILD)/place FLOW_THREADS=$(CHECK_THREADS) $(LAYOUT) flow/check_floorplan.tcl

# Starting utilization of the outline against the specification's 62 %
check-start: $(FLOORPLAN)
	FLOW_IN=$(BUILD)/floorplan FLOW_THREADS=$(CHECK_THREADS) $(LAYOUT) flow/check_start.tcl

# ==============================================================================
# Clock trees and repair
# ==============================================================================
CTS := $(BUILD)/cts/5_cts.odb

cts: $(CTS)

$(CTS): $(CTS_STAMP) $(PLACED)
	mkdir -p $(BUILD)/cts
	FLOW_IN=$(BUILD)/place FLOW_OUT=$(BUILD)/cts \
	    $(LAYOUT) flow/cts.tcl > $(BUILD)/cts/5_cts.log 2>&1 \
	    || (tail -20 $(BUILD)/cts/5_cts.log; exit 1)

# ==============================================================================
# Routing
# ==============================================================================
ROUTED := $(BUILD)/route/6_route.odb

route: $(ROUTED)

$(ROUTED): $(ROUTE_STAMP) $(CTS)
	mkdir -p $(BUILD)/route
	FLOW_IN=$(BUILD)/cts FLOW_OUT=$(BUILD)/route \
	    $(LAYOUT) flow/route.tcl > $(BUILD)/route/6_route.log 2>&1 \
	    || (tail -20 $(BUILD)/route/6_route.log; exit 1)
	$(PYTHON) flow/congestion.py $(BUILD)/route/reports/congestion_global.rpt $(BUILD)/route/6_route.def \
	    $(BUILD)/route/congestion.png

# ==============================================================================
# ECO on the routed database: port buffers, macro read registers, slew
# ==============================================================================
ECO := $(BUILD)/eco/6_route.odb

eco: $(ECO)

$(ECO): $(ECO_STAMP) $(ROUTED)
	mkdir -p $(BUILD)/eco
	FLOW_IN=$(BUILD)/route FLOW_OUT=$(BUILD)/eco FLOW_WIDE_SINKS=1 \
	    $(LAYOUT) flow/eco.tcl > $(BUILD)/eco/6_eco.log 2>&1 \
	    || (tail -20 $(BUILD)/eco/6_eco.log; exit 1)
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(BUILD)/eco \
	    $(LAYOUT) flow/eco_hold.tcl > $(BUILD)/eco/6_eco_hold.log 2>&1 \
	    || (tail -20 $(BUILD)/eco/6_eco_hold.log; exit 1)

# ==============================================================================
# Repair on each corner's wires
# ==============================================================================
# The ECO stages repair on the nominal extraction, while sign-off times the
# slow corner at 1.12 times its capacitance and the fast one at 0.88 times,
# where a long SRAM address net can pass the macro pin's slew limit. The
# partition's corner round, which reads each corner's own wires, runs here
# on the whole block, and SRAM inputs still near their limit on the slow
# corner's extracted wires get a buffer beside the pin.
CORNER := $(BUILD)/corner/6_route.odb

corner: $(CORNER)

$(CORNER): $(CORNER_STAMP) $(ECO)
	mkdir -p $(BUILD)/corner
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(BUILD)/corner \
	    $(LAYOUT) flow/fft_corner_eco.tcl > $(BUILD)/corner/6_corner.log 2>&1 \
	    || (tail -20 $(BUILD)/corner/6_corner.log; exit 1)
	FLOW_IN=$(BUILD)/corner FLOW_OUT=$(BUILD)/corner \
	    $(LAYOUT) flow/corner_slew.tcl > $(BUILD)/corner/6_slew.log 2>&1 \
	    || (tail -20 $(BUILD)/corner/6_slew.log; exit 1)

# ==============================================================================
# Final layout: database, DEF, netlist, extracted timing, GDS and picture
# ==============================================================================
FINAL := $(BUILD)/final/sirtaki_rpn.gds

finish: $(FINAL)

$(FINAL): $(FINISH_STAMP) $(CORNER)
	mkdir -p $(BUILD)/final
	FLOW_IN=$(BUILD)/corner FLOW_OUT=$(BUILD)/final \
	    $(LAYOUT) flow/finish.tcl > $(BUILD)/final/7_finish.log 2>&1 \
	    || (tail -20 $(BUILD)/final/7_finish.log; exit 1)
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final/sirtaki_rpn.def $@ sirtaki_rpn \
	    > $(BUILD)/final/8_gds.log 2>&1 || (tail -20 $(BUILD)/final/8_gds.log; exit 1)
	$(PYTHON_EXE) flow/gds_picture.py $@ $(BUILD)/final/sirtaki_rpn.png \
	    >> $(BUILD)/final/8_gds.log 2>&1 || (tail -20 $(BUILD)/final/8_gds.log; exit 1)

# ==============================================================================
# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC
# ==============================================================================
# One revision a folder. BUILD holds the revision's final layout and REVISION
# names its Liberty libraries, while the cell stays sirtaki_rpn in both
# revisions, since the chip swaps one for the other.
REVISION     := sirtaki_rpn
VIEWS        := $(BUILD)/views
VIEW_CHECKS  := $(BUILD)/checks/views
VIEW_THREADS := 3
VIEW_CORNERS := slow typ fast

# The flow builds the base revision's layout. Those of the ECO and the
# metal-only revisions come from their own stages, so they are only required
# here. Their views are written where each one's patched constraints stand
# under their usual names.
ifeq ($(REVISION),sirtaki_rpn)
VIEW_LAYOUT := $(FINAL)
VIEW_ROOT    = $(CURDIR)
VIEW_LINKS   = true
else ifeq ($(REVISION),sirtaki_rpn_eco)
VIEW_LAYOUT := $(BUILD)/final/sirtaki_rpn.odb
VIEW_ROOT    = $(CURDIR)/$(ECO_ROOT)
VIEW_LINKS   = $(ECO_LINKS)
else ifeq ($(REVISION),sirtaki_rpn_eco_m1)
VIEW_LAYOUT := $(BUILD)/final/sirtaki_rpn.odb
VIEW_ROOT    = $(CURDIR)/$(M1_ROOT)
VIEW_LINKS   = $(M1_LINKS)
else
$(error REVISION is sirtaki_rpn, sirtaki_rpn_eco or sirtaki_rpn_eco_m1, not $(REVISION))
endif

# The revision's own targets, since make views and make check-views also
# build and check the derivative's views
.PHONY: check-views revision-views revision-check-views revision-check-views-bad corner-timing

# $(call view_session,CORNER,MODE,LOG): one session of the views script
view_session = (cd $(VIEW_ROOT) && FLOW_CORNERS=$(1) FLOW_VIEW_MODE=$(2) FLOW_THREADS=$(VIEW_THREADS) \
        FLOW_REVISION=$(REVISION) FLOW_IN=$(CURDIR)/$(BUILD)/final FLOW_OUT=$(CURDIR)/$(VIEWS) \
        $(LAYOUT) flow/views.tcl) > $(VIEWS)/logs/$(3).log 2>&1 || { tail -20 $(VIEWS)/logs/$(3).log; exit 1; }

views: revision-views
revision-views: $(VIEWS)/sirtaki_rpn.v

# One session extracts the layout and writes the SPEF of each corner, and
# each corner's model is then written in a session with that corner alone
$(VIEWS)/sirtaki_rpn.v: $(VIEW_LAYOUT) flow/views.tcl flow/corner_spef.tcl
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	$(VIEW_LINKS)
	$(call view_session,slow,parasitics,parasitics)
	for corner in $(VIEW_CORNERS); do \
	    $(call view_session,$$corner,func,views_$$corner); \
	done
	$(call view_session,slow,scan_shift,views_scan_shift)
	cp $(BUILD)/final/sirtaki_rpn.gds $(BUILD)/final/sirtaki_rpn.v $(VIEWS)/

# Each view read as the chip reads it and held to the layout
VIEW_CHECK = LAYOUT="$(LAYOUT)" THREADS=$(VIEW_THREADS) PYTHON=$(PYTHON) tests/views/check_views.sh

check-views: revision-check-views revision-check-views-bad

revision-check-views: $(VIEWS)/sirtaki_rpn.v
	$(VIEW_CHECK) $(VIEWS) $(BUILD)/final $(REVISION) $(VIEW_CHECKS)

# The slow corner's wires replaced by the typical ones, whose capacitance is
# nominal, and the slow model by the fast one
revision-check-views-bad: $(VIEWS)/sirtaki_rpn.v
	$(call check_views_bad,$(VIEW_CHECK),$(VIEWS),$(BUILD)/final,$(REVISION),$(VIEW_CHECKS)_bad,\
	    slow_wires_typ:sirtaki_rpn_slow.spef:sirtaki_rpn_typ.spef:spef_corner \
	    slow_model_fast:sirtaki_rpn_slow.lib:sirtaki_rpn_fast.lib:liberty_cell)

# ==============================================================================
# Timing of the routed layout on each corner's wires
# ==============================================================================
# The kit's cell views as the flow loads them, and the views' SPEF of the
# corner, one session a corner and mode. Every session runs before the
# target fails. Last, the nominal extraction is given as the slow corner's
# wires, and the script must refuse it.
CORNER_TIMING := $(BUILD)/checks/corner_timing
TIMING_MODES  := func scan_shift

# $(call corner_session,CORNER,MODE,SPEF,LOG): one session of the timing script
corner_session = (cd $(VIEW_ROOT) && FLOW_THREADS=$(VIEW_THREADS) FLOW_CORNERS=$(1) FLOW_MODE=$(2) \
        FLOW_IN=$(CURDIR)/$(BUILD)/final FLOW_SPEF=$(3) FLOW_OUT=$(CURDIR)/$(CORNER_TIMING)/reports \
        $(LAYOUT) flow/corner_timing.tcl) > $(CORNER_TIMING)/$(4).log 2>&1

corner-timing: $(VIEWS)/sirtaki_rpn.v
	rm -rf $(CORNER_TIMING)
	mkdir -p $(CORNER_TIMING)/reports
	$(VIEW_LINKS)
	status=0; for mode in $(TIMING_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(call corner_session,$$corner,$$mode,$(CURDIR)/$(VIEWS)/sirtaki_rpn_$$corner.spef,timing_$${mode}_$$corner) \
	        || { tail -5 $(CORNER_TIMING)/timing_$${mode}_$$corner.log; status=1; }; \
	done; done; \
	for mode in $(TIMING_MODES); do for corner in $(VIEW_CORNERS); do \
	    cat $(CORNER_TIMING)/reports/summary_$${mode}_$$corner.rpt || status=1; \
	done; done > $(CORNER_TIMING)/corner_timing.rpt; \
	cat $(CORNER_TIMING)/corner_timing.rpt; \
	test $$(grep -c ' ns  TNS ' $(CORNER_TIMING)/corner_timing.rpt) -eq 12 || status=1; \
	$(call corner_session,slow,func,$(CURDIR)/$(BUILD)/final/sirtaki_rpn.spef,nominal_at_slow) \
	    && { echo "corner timing passed the nominal extraction at the slow corner"; status=1; } \
	    || grep -h "not the slow corner" $(CORNER_TIMING)/nominal_at_slow.log || status=1; \
	exit $$status

# ==============================================================================
# Function checks and project tests
# ==============================================================================
SIGNOFF_CONFIG := signoff/sirtaki_rpn.toml
CHECKS         := build/checks

# Cores of each sign-off run, and threads of the layout tool's checks and of
# equivalence. CI sets them for each part to fit its lanes. THREADS is never
# set per part, because it enters the stage stamps.
SIGNOFF_JOBS  := 4
CHECK_THREADS := 4

# One BLAS thread in each model process, so that the model checks keep to
# their two processes
export OPENBLAS_NUM_THREADS := 1

.PHONY: function mutants coverage unit-tests trace xprop early layout-checks layout-routing layout-timing

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

unit-tests:
	tests/lane/run.sh
	tests/phase/run.sh
	$(PYTHON) model/gen_cordic_cases.py --check
	tests/cordic/run.sh
	tests/gating/run.sh
	tests/fft/run.sh
	tests/xspec/run.sh
	tests/regs/run.sh
	tests/report/run.sh
	$(PYTHON) model/check_fft_schedule.py
	$(PYTHON) model/check_model.py

trace:
	$(PYTHON) tests/trace/gen_trace.py --check
	tests/trace/run.sh

xprop:
	$(XPROP)

# ==============================================================================
# Layout checks
# ==============================================================================
# Constraints and taps on the placed design in every mode and corner
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/4_place.def --out build/signoff/early

# Routed layout: legality, routing, supplies, slack and constraint coverage,
# judged with the pending list, so that an unlisted miss fails
layout-checks: layout-routing layout-timing

# The routing check runs its nine strips one after another at four threads
# each, 22 to 27 minutes in all, and in a shared run it waits behind the
# timing runs for cores. It runs alone, so that it starts at once.
layout-routing: $(FINAL)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only routing --out build/signoff/layout_routing

layout-timing: $(FINAL)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only placement,macros,grid,antenna,slack,electrical,constrained,sdc \
	    --out build/signoff/layout

# ==============================================================================
# Checks of the final layout: equivalence, scan shift, clock trees and layers
# ==============================================================================
.PHONY: check-equiv check-scan check-layout

check-equiv: $(FINAL)
	EQUIV_THREADS=$(CHECK_THREADS) $(EQUIV) $(BUILD)/final/sirtaki_rpn.v $(BUILD)/synth/stages $(RTL)

check-scan: $(FINAL)
	$(SCAN_SHIFT) $(BUILD)/final/sirtaki_rpn.v

check-layout: $(FINAL)
	mkdir -p build/checks/layout
	status=0; for corner in slow fast; do \
	    FLOW_CORNERS=$$corner FLOW_IN=$(BUILD)/final CHECK_OUT=build/checks/layout \
	        $(LAYOUT) tests/layout/check_layout.tcl || status=1; \
	done; exit $$status

# ==============================================================================
# Power of the final layout: on-pulse, off-pulse and workload runs
# ==============================================================================
# The layout is taken as it stands in POWER_LAYOUT, so that the layout of
# another build folder can be measured without remaking this one.
POWER_LAYOUT  := $(BUILD)/final
POWER_OUT     := build/power/final
POWER_THREADS := 4
POWER_WORKLOAD_CASES := tests/cases

.PHONY: onpulse-power

onpulse-power:
	LAYOUT="$(LAYOUT)" ACTIVITY="$(POWER_ACTIVITY)" PYTHON=$(PYTHON) THREADS=$(POWER_THREADS) \
	    WORKLOAD_CASES=$(POWER_WORKLOAD_CASES) \
	    tests/power/run.sh $(POWER_LAYOUT) $(POWER_OUT)

# ==============================================================================
# Sign-off
# ==============================================================================
# Every level and the project's own scripts. The command's verdict is kept
# in a file, so that its failure does not hide the scripts' results.
# Three revisions, one whole run at a time. The ECO revision is built from
# the base's final layout and the metal-only revision from the ECO
# revision's, so they come in that order.
SIGNOFF_STEPS := full checks eco_layout eco_full eco_checks m1_layout m1_full m1_checks \
                 fft_full b4_full b4_checks

signoff: $(FINAL)
	mkdir -p build/signoff
	rm -f $(foreach step,$(SIGNOFF_STEPS),build/signoff/$(step).status)
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full; echo $$? > build/signoff/full.status
	$(MAKE) -k xprop trace check-scan check-layout check-equiv check-floorplan check-start corner-timing; \
	    echo $$? > build/signoff/checks.status
	$(MAKE) eco-layout eco-null; echo $$? > build/signoff/eco_layout.status
	signoff run $(ECO_CONFIG) --record --out build/signoff/eco_full; echo $$? > build/signoff/eco_full.status
	$(MAKE) -k eco-xprop eco-trace eco-check-scan eco-check-layout eco-check-equiv eco-check-floorplan \
	    && $(MAKE) corner-timing BUILD=$(ECO_FLOW) REVISION=sirtaki_rpn_eco; \
	    echo $$? > build/signoff/eco_checks.status
	$(MAKE) m1-layout m1-stage-test; echo $$? > build/signoff/m1_layout.status
	signoff run $(M1_CONFIG) --record --out build/signoff/m1_full; echo $$? > build/signoff/m1_full.status
	$(MAKE) -k m1-xprop m1-trace m1-unit-tests m1-check-scan m1-check-layout m1-check-equiv m1-check-floorplan \
	    && $(MAKE) corner-timing BUILD=$(M1_FLOW) REVISION=sirtaki_rpn_eco_m1; \
	    echo $$? > build/signoff/m1_checks.status
	$(MAKE) fft-finish fft-views && signoff run signoff/rpn_fft.toml --record --out build/signoff/fft_full; \
	    echo $$? > build/signoff/fft_full.status
	$(MAKE) b4-finish && signoff run signoff/sirtaki_rpn_b4.toml --record --out build/signoff/b4_full; \
	    echo $$? > build/signoff/b4_full.status
	$(MAKE) -k b4-xprop b4-trace b4-unit-tests b4-fault-tests fft-check-equiv b4-check-equiv b4-checks b4-flat-timing \
	    fft-check-views b4-check-views fft-check-views-bad b4-check-views-bad; \
	    echo $$? > build/signoff/b4_checks.status
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    status=$$(cat build/signoff/$$step.status 2>/dev/null || echo "not run"); \
	    echo "signoff: $$step $$status"; test "$$status" = 0 || failed=1; \
	done; exit $$failed

# ==============================================================================
# Continuous integration
# ==============================================================================
# Three lanes share the machine's 15 cores. The flow lane builds the layout
# at THREADS (8) and then gives those cores to the two layout runs. The lane
# beside it checks the floorplan and the placed design, and equivalence once
# the layout is final, and then makes the ECO revision's layout from it. The
# function lane runs the RTL checks and tests of both revisions. A lane
# takes one part at a time (.WAIT), and a failed part stops only the parts
# that need its files. Each part is a make of its own with its log in
# CI_LOGS, and only the flow lane's makes build the base's flow files.
CI_LOGS          := build/ci
CI_FUNCTION_JOBS := 4
CI_BESIDE_JOBS   := 3
CI_LAYOUT_JOBS   := 4

# The ECO revision's mutants (eco-mutants) are left out, because their 11
# minutes would make the function lane about as long as the flow lane.
CI_FLOW     := ci-place ci-finish ci-layout-routing ci-layout-timing
CI_BESIDE   := ci-check-start ci-check-floorplan ci-early ci-check-equiv ci-eco-null ci-eco-layout \
               ci-m1-layout ci-m1-stage-test ci-m1-check-equiv ci-m1-function
CI_FUNCTION := ci-eco-source ci-m1-source ci-function ci-eco-function ci-coverage ci-eco-coverage \
               ci-mutants ci-unit-tests ci-trace ci-xprop ci-eco-unit-tests ci-eco-trace

# The derivative: both levels' flow through routing with their early runs,
# equivalence, flat timing and the partition's layout checks in one lane,
# the top's layout checks beside it once the top is routed, and their
# function checks in another.
CI_DERIVATIVE := ci-fft-views ci-fft-early ci-fft-check-equiv ci-fft-layout ci-b4-finish ci-b4-early \
                 ci-b4-check-equiv ci-b4-flat-timing ci-b4-layout \
                 ci-b4-function ci-b4-mutants ci-fft-mutants ci-b4-unit-tests ci-b4-trace ci-b4-xprop

.PHONY: ci ci-lanes ci-flow-lane ci-beside-lane ci-function-lane ci-derivative-lane ci-derivative-function-lane \
    ci-derivative-layout-lane \
    $(CI_FLOW) $(CI_BESIDE) $(CI_FUNCTION) $(CI_DERIVATIVE)

# $(call ci_part,TARGET,SETTINGS): one part into its own log, with its time
# and exit status, and the end of the log if it fails
ci_part = start=$$(date +%s); \
    $(MAKE) --no-print-directory $(1) $(2) > $(CI_LOGS)/$(1).log 2>&1; \
    status=$$?; echo $$status > $(CI_LOGS)/$(1).status; \
    seconds=$$(( $$(date +%s) - start )); \
    if [ $$status = 0 ]; then echo "pass  $(1)  $$seconds s"; \
    else echo "FAIL  $(1)  $$seconds s, end of $(CI_LOGS)/$(1).log:"; tail -40 $(CI_LOGS)/$(1).log; fi; \
    exit $$status

# Four parts at most run at once: both layout runs, one part beside them
# and one of the function lane
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j 5 -O ci-lanes; lanes=$$?; \
	    passed=0; failed=0; \
	    for part in $(patsubst ci-%,%,$(CI_FLOW) $(CI_BESIDE) $(CI_FUNCTION) $(CI_DERIVATIVE)); do \
	        if [ "$$(cat $(CI_LOGS)/$$part.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); test -f $(CI_LOGS)/$$part.status || echo "not run  $$part"; fi; \
	    done; \
	    echo "ci: $$passed passed, $$failed failed"; \
	    test $$lanes = 0 && test $$failed = 0

ci-lanes: ci-flow-lane ci-beside-lane ci-function-lane ci-derivative-lane ci-derivative-function-lane \
    ci-derivative-layout-lane

ci-flow-lane: $(CI_FLOW)
ci-beside-lane: ci-check-start .WAIT ci-check-floorplan .WAIT ci-early .WAIT ci-check-equiv \
    .WAIT ci-eco-null .WAIT ci-eco-layout .WAIT ci-m1-layout .WAIT ci-m1-stage-test .WAIT ci-m1-check-equiv \
    .WAIT ci-m1-function
ci-function-lane: ci-eco-source .WAIT ci-m1-source .WAIT ci-function .WAIT ci-eco-function .WAIT ci-coverage \
    .WAIT ci-eco-coverage .WAIT ci-mutants .WAIT ci-unit-tests .WAIT ci-trace .WAIT ci-xprop \
    .WAIT ci-eco-unit-tests .WAIT ci-eco-trace

ci-derivative-lane: ci-fft-views .WAIT ci-fft-early .WAIT ci-b4-finish .WAIT ci-fft-check-equiv \
    .WAIT ci-b4-check-equiv .WAIT ci-b4-early .WAIT ci-b4-flat-timing .WAIT ci-fft-layout
ci-derivative-layout-lane: ci-b4-layout
ci-derivative-function-lane: ci-b4-function .WAIT ci-b4-mutants .WAIT ci-fft-mutants .WAIT ci-b4-unit-tests \
    .WAIT ci-b4-trace .WAIT ci-b4-xprop

# Flow lane: eight threads through the final layout, then four for each layout run
ci-place:
	@+$(call ci_part,place)

ci-finish: ci-place
	@+$(call ci_part,finish)

ci-layout-routing: ci-finish
	@+$(call ci_part,layout-routing,SIGNOFF_JOBS=$(CI_LAYOUT_JOBS))

ci-layout-timing: ci-finish
	@+$(call ci_part,layout-timing,SIGNOFF_JOBS=$(CI_LAYOUT_JOBS))

# Beside the flow: three threads
ci-check-start: ci-place
	@+$(call ci_part,check-start,CHECK_THREADS=$(CI_BESIDE_JOBS))

ci-check-floorplan: ci-place
	@+$(call ci_part,check-floorplan,CHECK_THREADS=$(CI_BESIDE_JOBS))

ci-early: ci-place
	@+$(call ci_part,early,SIGNOFF_JOBS=$(CI_BESIDE_JOBS))

ci-check-equiv: ci-finish
	@+$(call ci_part,check-equiv,CHECK_THREADS=$(CI_BESIDE_JOBS))

# The ECO stage keeps ECO_LAYOUT_THREADS (4), because it enters the stage's
# stamps. Beside both layout runs and a sign-off part of the function lane
# that would ask for 16 threads, so the function lane runs its sign-off
# parts first and its two-thread benches while the ECO stage runs.
ci-eco-null: ci-finish ci-eco-source
	@+$(call ci_part,eco-null)

ci-eco-layout: ci-finish ci-eco-source
	@+$(call ci_part,eco-layout)

# The metal-only stage on the ECO layout, its own test, its equivalence and
# its bench runs, which the function lane has no room for
ci-m1-layout: ci-eco-layout ci-m1-source
	@+$(call ci_part,m1-layout)

ci-m1-stage-test: ci-eco-layout
	@+$(call ci_part,m1-stage-test)

ci-m1-check-equiv: ci-m1-layout
	@+$(call ci_part,m1-check-equiv,CHECK_THREADS=$(CI_BESIDE_JOBS))

# Function lane: four cores for sign-off, two for the project's own benches
ci-function:
	@+$(call ci_part,function,SIGNOFF_JOBS=$(CI_FUNCTION_JOBS))

ci-coverage:
	@+$(call ci_part,coverage,SIGNOFF_JOBS=$(CI_FUNCTION_JOBS))

ci-mutants:
	@+$(call ci_part,mutants,SIGNOFF_JOBS=$(CI_FUNCTION_JOBS))

ci-unit-tests:
	@+$(call ci_part,unit-tests)

ci-trace:
	@+$(call ci_part,trace)

ci-xprop:
	@+$(call ci_part,xprop)

# The patched copy is made once, ahead of every part that reads it, because
# remaking it empties the folder under a running part
ci-eco-source:
	@+$(call ci_part,eco-source)

ci-eco-function: ci-eco-source
	@+$(call ci_part,eco-function,ECO_THREADS=$(CI_FUNCTION_JOBS))

ci-eco-coverage: ci-eco-source
	@+$(call ci_part,eco-coverage,ECO_THREADS=$(CI_FUNCTION_JOBS))

ci-eco-unit-tests: ci-eco-source
	@+$(call ci_part,eco-unit-tests)

ci-eco-trace: ci-eco-source
	@+$(call ci_part,eco-trace)

ci-m1-source: ci-eco-source
	@+$(call ci_part,m1-source)

ci-m1-function: ci-m1-source
	@+$(call ci_part,m1-function,M1_THREADS=$(CI_FUNCTION_JOBS))

# Derivative lanes: four threads each
ci-fft-views:
	@+$(call ci_part,fft-views)

ci-fft-early: ci-fft-views
	@+$(call ci_part,fft-early)

ci-fft-check-equiv: ci-fft-views
	@+$(call ci_part,fft-check-equiv,CHECK_THREADS=$(CI_LAYOUT_JOBS))

ci-fft-layout: ci-fft-views
	@+$(call ci_part,fft-layout,SIGNOFF_JOBS=$(CI_LAYOUT_JOBS))

ci-b4-finish: ci-fft-views
	@+$(call ci_part,b4-finish)

ci-b4-early: ci-b4-finish
	@+$(call ci_part,b4-early)

ci-b4-check-equiv: ci-b4-finish
	@+$(call ci_part,b4-check-equiv,CHECK_THREADS=$(CI_LAYOUT_JOBS))

ci-b4-flat-timing: ci-b4-finish
	@+$(call ci_part,b4-flat-timing)

ci-b4-layout: ci-b4-finish
	@+$(call ci_part,b4-layout,SIGNOFF_JOBS=$(CI_LAYOUT_JOBS))

ci-b4-function:
	@+$(call ci_part,b4-function)

ci-b4-mutants:
	@+$(call ci_part,b4-mutants)

ci-fft-mutants:
	@+$(call ci_part,fft-mutants)

ci-b4-unit-tests:
	@+$(call ci_part,b4-unit-tests)

ci-b4-trace:
	@+$(call ci_part,b4-trace)

ci-b4-xprop:
	@+$(call ci_part,b4-xprop)

# ==============================================================================
# ECO revision: patched copy of the sources
# ==============================================================================
# The frozen RTL and the base scripts stay as they are. The ECO's changes to
# RTL, constraints, bench and cases are patches in eco/, applied in name
# order to a copy of the tracked files.
ECO_SOURCE  := build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := build/eco/design.json

ECO_SOURCE_STAMP := $(call stamp,eco_source,$(shell git ls-files rtl tb tests model constraints doc design.json) \
                      $(ECO_PATCHES) eco/design.py)

.PHONY: eco-source

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --quiet -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) eco/design.py $(ECO_SOURCE) $@

# ==============================================================================
# ECO revision: checks
# ==============================================================================
# Each runs on the patched copy and against the ECO revision's model. The
# project's own tests run from the copy, so they read its RTL and cases.
ECO_CONFIG  := signoff/sirtaki_rpn_eco.toml
ECO_THREADS := 4

.PHONY: eco-function eco-mutants eco-coverage eco-unit-tests eco-trace

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only lock,design,bench --out build/signoff/eco_function

eco-mutants: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only mutants --out build/signoff/eco_mutants

eco-coverage: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --only coverage --out build/signoff/eco_coverage

# Lane cases current with the model, then replayed on the patched lane
eco-unit-tests: $(ECO_DESIGN)
	$(PYTHON) $(ECO_SOURCE)/tests/lane/gen_lane_cases.py --eco --check
	$(ECO_SOURCE)/tests/lane/lint.sh
	$(ECO_SOURCE)/tests/lane/run.sh
	$(PYTHON) $(ECO_SOURCE)/model/check_model.py --eco

# Every loop register of both lanes on every cycle of the sustained workload
eco-trace: $(ECO_DESIGN)
	$(PYTHON) $(ECO_SOURCE)/tests/trace/gen_trace.py --eco --check
	$(ECO_SOURCE)/tests/trace/run.sh

# ==============================================================================
# ECO revision: layout
# ==============================================================================
# The patched copy is synthesized whole with the base's script, for the
# equivalence check and the counter's register names. The ECO stage then
# changes the base's final layout and finishes it as the base does. ECO_BASE
# names the base layout's folder. It does not follow BUILD, so that the ECO
# revision's views, made with BUILD set to its folder, leave the stage's
# stamps as they are.
ECO_FLOW           := build/eco/flow
ECO_BASE           := build/flow/final
ECO_NETLIST        := $(ECO_FLOW)/synth/sirtaki_rpn.v
ECO_CHANGED        := $(ECO_FLOW)/eco/6_route.odb
ECO_FINAL          := $(ECO_FLOW)/final/sirtaki_rpn.gds
ECO_NULL           := $(ECO_FLOW)/null/6_route.odb
ECO_MODULE         := rpn_lane_eco_step
ECO_LAYOUT_THREADS := 4

# From an empty build folder, the ECO stages build the base layout first
ifeq ($(BUILD)/final,$(ECO_BASE))
$(ECO_BASE)/sirtaki_rpn.odb: | $(FINAL)
endif

# The scripts read the constraints by relative paths, so they run in a
# folder whose constraints are the patched copy's and whose scripts are
# the repository's.
ECO_ROOT  := $(ECO_FLOW)/root
ECO_LINKS := mkdir -p $(ECO_ROOT) && ln -sfn $(CURDIR)/flow $(ECO_ROOT)/flow \
             && ln -sfn $(CURDIR)/tools $(ECO_ROOT)/tools \
             && ln -sfn $(CURDIR)/$(ECO_SOURCE)/constraints $(ECO_ROOT)/constraints

eco_stamp = $(shell mkdir -p $(ECO_FLOW)/eco_stamps; \
    hash=$$( (cat $(2); echo '$(TOOL_VERSIONS) $(ECO_LAYOUT_THREADS) $(3)') | sha256sum | cut -c1-64); \
    file=$(ECO_FLOW)/eco_stamps/$(1).hash; \
    [ -f $$file ] && [ "$$(cat $$file)" = "$$hash" ] || echo $$hash > $$file; \
    echo $$file)

ECO_SYNTH_STAMP  := $(call eco_stamp,synth,$(ECO_SOURCE_STAMP) tools/synth.tcl)
ECO_STAGE_FILES  := flow/eco_change.tcl flow/eco_step.sdc flow/setup.tcl flow/route_layers.tcl flow/corner_spef.tcl \
                    tools/eco_cone.tcl
ECO_CHANGE_STAMP := $(call eco_stamp,change,$(ECO_SYNTH_STAMP) $(ECO_STAGE_FILES),$(ECO_BASE))
ECO_FINISH_STAMP := $(call eco_stamp,finish,$(ECO_CHANGE_STAMP) flow/finish.tcl flow/gds_merge.py flow/gds_picture.py)
ECO_NULL_STAMP   := $(call eco_stamp,null,$(ECO_SOURCE_STAMP) $(ECO_STAGE_FILES),$(ECO_BASE))

ECO_STAGE_ENV = FLOW_THREADS=$(ECO_LAYOUT_THREADS) FLOW_BASE=$(abspath $(ECO_BASE)) \
    FLOW_ECO_NETLIST=$(CURDIR)/$(ECO_NETLIST) FLOW_ECO_MODULE=$(ECO_MODULE) \
    FLOW_ECO_RTL="$(CURDIR)/$(ECO_SOURCE)/rtl/rpn_pkg.sv $(CURDIR)/$(ECO_SOURCE)/rtl/$(ECO_MODULE).sv" \
    FLOW_CONE_SYNTHESIS="$(ECO_CONE)"

.PHONY: eco-synth eco-layout eco-null

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SYNTH_STAMP) $(ECO_DESIGN)
	$(ECO_LINKS)
	mkdir -p $(ECO_FLOW)/synth
	cd $(ECO_ROOT) && FLOW_THREADS=$(ECO_LAYOUT_THREADS) $(SYNTHESIS) $(CURDIR)/$(ECO_FLOW)/synth \
	    constraints/sirtaki_rpn_func.sdc $(CURDIR)/$(ECO_SOURCE)/rtl/rpn_pkg.sv \
	    $$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | grep -v '/rpn_pkg.sv$$') \
	    > $(CURDIR)/$(ECO_FLOW)/synth/synth.log 2>&1 || (tail -20 $(CURDIR)/$(ECO_FLOW)/synth/synth.log; exit 1)

eco-layout: $(ECO_FINAL)

$(ECO_CHANGED): $(ECO_CHANGE_STAMP) $(ECO_NETLIST) $(ECO_BASE)/sirtaki_rpn.odb
	$(ECO_LINKS)
	mkdir -p $(ECO_FLOW)/eco
	cd $(ECO_ROOT) && $(ECO_STAGE_ENV) FLOW_OUT=$(CURDIR)/$(ECO_FLOW)/eco \
	    $(LAYOUT) flow/eco_change.tcl > $(CURDIR)/$(ECO_FLOW)/eco/6_eco.log 2>&1 \
	    || (tail -20 $(CURDIR)/$(ECO_FLOW)/eco/6_eco.log; exit 1)

$(ECO_FINAL): $(ECO_FINISH_STAMP) $(ECO_CHANGED)
	$(ECO_LINKS)
	mkdir -p $(ECO_FLOW)/final
	cd $(ECO_ROOT) && FLOW_THREADS=$(ECO_LAYOUT_THREADS) FLOW_IN=$(CURDIR)/$(ECO_FLOW)/eco \
	    FLOW_OUT=$(CURDIR)/$(ECO_FLOW)/final $(LAYOUT) flow/finish.tcl > $(CURDIR)/$(ECO_FLOW)/final/7_finish.log 2>&1 \
	    || (tail -20 $(CURDIR)/$(ECO_FLOW)/final/7_finish.log; exit 1)
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_FLOW)/final/sirtaki_rpn.def $@ sirtaki_rpn \
	    > $(ECO_FLOW)/final/8_gds.log 2>&1 || (tail -20 $(ECO_FLOW)/final/8_gds.log; exit 1)
	$(PYTHON_EXE) flow/gds_picture.py $@ $(ECO_FLOW)/final/sirtaki_rpn.png \
	    >> $(ECO_FLOW)/final/8_gds.log 2>&1 || (tail -20 $(ECO_FLOW)/final/8_gds.log; exit 1)

# The stage without a change of the netlist must add and move no cell
eco-null: $(ECO_NULL)

$(ECO_NULL): $(ECO_NULL_STAMP) $(ECO_DESIGN) $(ECO_BASE)/sirtaki_rpn.odb
	$(ECO_LINKS)
	mkdir -p $(ECO_FLOW)/null
	cd $(ECO_ROOT) && $(ECO_STAGE_ENV) FLOW_ECO_NULL=1 FLOW_OUT=$(CURDIR)/$(ECO_FLOW)/null \
	    $(LAYOUT) flow/eco_change.tcl > $(CURDIR)/$(ECO_FLOW)/null/6_eco.log 2>&1 \
	    || (tail -20 $(CURDIR)/$(ECO_FLOW)/null/6_eco.log; exit 1)
	grep -E '^eco: cells (added|moved) ' $(ECO_FLOW)/null/6_eco.log
	grep -q '^eco: cells added and moved 0 of' $(ECO_FLOW)/null/6_eco.log

# ==============================================================================
# ECO revision: own checks of the layout
# ==============================================================================
# The same scripts as for the base, on the ECO layout and the patched copy.
# The clock check runs where the patched constraints and the pending list
# are found under their usual names.
ECO_RTL := $(ECO_SOURCE)/rtl/rpn_pkg.sv $(addprefix $(ECO_SOURCE)/rtl/,$(sort $(filter-out rpn_pkg.sv,$(notdir $(RTL)) $(ECO_MODULE).sv)))

.PHONY: eco-xprop eco-check-equiv eco-check-scan eco-check-layout eco-check-floorplan

eco-xprop: $(ECO_DESIGN)
	$(XPROP) $(ECO_SOURCE)/rtl

eco-check-equiv: $(ECO_FINAL)
	EQUIV_THREADS=$(CHECK_THREADS) $(EQUIV) $(ECO_FLOW)/final/sirtaki_rpn.v $(ECO_FLOW)/synth/stages $(ECO_RTL)

eco-check-scan: $(ECO_FINAL)
	$(SCAN_SHIFT) $(ECO_FLOW)/final/sirtaki_rpn.v

eco-check-layout: $(ECO_FINAL)
	$(ECO_LINKS) && ln -sfn $(CURDIR)/tests $(ECO_ROOT)/tests && ln -sfn $(CURDIR)/signoff $(ECO_ROOT)/signoff
	mkdir -p build/checks/eco_layout
	status=0; for corner in slow fast; do \
	    (cd $(ECO_ROOT) && FLOW_CORNERS=$$corner FLOW_IN=$(CURDIR)/$(ECO_FLOW)/final \
	        CHECK_OUT=$(CURDIR)/build/checks/eco_layout $(LAYOUT) tests/layout/check_layout.tcl) || status=1; \
	done; exit $$status

# The floorplan check reads a placed database by its stage name
eco-check-floorplan: $(ECO_FINAL)
	mkdir -p $(ECO_FLOW)/check_floorplan
	ln -sfn ../final/sirtaki_rpn.odb $(ECO_FLOW)/check_floorplan/4_place.odb
	FLOW_IN=$(ECO_FLOW)/check_floorplan FLOW_SDC=$(ECO_SOURCE)/constraints/sirtaki_rpn_flow.sdc \
	    FLOW_THREADS=$(CHECK_THREADS) $(LAYOUT) flow/check_floorplan.tcl

include eco_m1/revision.mk

# Derivative sirtaki_rpn_b4: function at four units, the partition and the top
-include derivative/function.mk
-include derivative/fft.mk
-include derivative/top.mk
-include derivative/views.mk

# Each level's last netlist against its RTL: the partition alone, the top
# with the partition as a box compared at its pins
FFT_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rpn_fft.json'))['files']))")

.PHONY: fft-check-equiv b4-check-equiv

fft-check-equiv: fft-finish
	EQUIV_THREADS=$(CHECK_THREADS) $(EQUIV_LEVEL) rpn_fft 4 build/fft/final/rpn_fft.v build/fft/synth/stages \
	    "" "" $(FFT_FILES)

b4-check-equiv: b4-finish
	EQUIV_THREADS=$(CHECK_THREADS) $(EQUIV_LEVEL) sirtaki_rpn 16 build/b4/final/sirtaki_rpn.v build/b4/synth/stages \
	    SIRTAKI_RPN_B4 rpn_fft $(RTL)

# Routed layouts: legality, routing, supplies, slack and constraint coverage,
# judged with the pending list, so that an unlisted miss fails
.PHONY: fft-layout b4-layout

fft-layout: fft-finish
	signoff run signoff/rpn_fft.toml -j $(SIGNOFF_JOBS) \
	    --only placement,macros,grid,routing,antenna,slack,electrical,constrained,sdc --out build/signoff/fft_layout

b4-layout: b4-finish
	signoff run signoff/sirtaki_rpn_b4.toml -j $(SIGNOFF_JOBS) \
	    --only placement,macros,grid,routing,antenna,slack,electrical,constrained,sdc --out build/signoff/b4_layout

clean:
	rm -rf $(BUILD)
