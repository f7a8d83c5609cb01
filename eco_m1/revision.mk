# ==============================================================================
# revision.mk  Build and checks of the metal-only revision
# ==============================================================================
# The revision is the ECO revision with CAPABILITY.VERSION = 2, made on the
# ECO layout with metal and via masks only (specification, section 8.2).

# ==============================================================================
# Metal-only revision: patched copy of the sources
# ==============================================================================
# The patches in eco_m1/ are applied in name order to a copy of the ECO
# revision's patched copy: the RTL patch sets VERSION, the bench patch makes
# the copy's benches, cases folder and register documentation expect it.
# The ECO copy's benches build inside it, so its build folder is left out.
M1_SOURCE  := build/eco_m1/source
M1_PATCHES := $(sort $(wildcard eco_m1/*.patch))
M1_DESIGN  := build/eco_m1/design.json

M1_SOURCE_STAMP := $(call stamp,eco_m1_source,$(ECO_SOURCE_STAMP) $(M1_PATCHES) eco/design.py)

.PHONY: m1-source

m1-source: $(M1_DESIGN)

$(M1_DESIGN): $(M1_SOURCE_STAMP) $(ECO_DESIGN)
	rm -rf $(M1_SOURCE)
	mkdir -p $(M1_SOURCE)
	rsync -a --exclude=/build/ $(ECO_SOURCE)/ $(M1_SOURCE)/
	for patch in $(M1_PATCHES); do \
	    patch -p1 --batch --forward --quiet -d $(M1_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) eco/design.py $(M1_SOURCE) $@

# ==============================================================================
# Metal-only revision: function checks
# ==============================================================================
# Each runs on this revision's patched copy, as the ECO revision's do on
# theirs. Only the register bank's read data changes, so the project's own
# tests are the register bank's bench and the ECO revision's lane, model and
# trace tests, all run from the copy.
M1_CONFIG  := signoff/sirtaki_rpn_eco_m1.toml
M1_THREADS := 4

.PHONY: m1-function m1-mutants m1-coverage m1-unit-tests m1-trace m1-xprop

m1-function: $(M1_DESIGN)
	signoff run $(M1_CONFIG) -j $(M1_THREADS) --only lock,design,bench --out build/signoff/m1_function

m1-mutants: $(M1_DESIGN)
	signoff run $(M1_CONFIG) -j $(M1_THREADS) --only mutants --out build/signoff/m1_mutants

m1-coverage: $(M1_DESIGN)
	signoff run $(M1_CONFIG) -j $(M1_THREADS) --only coverage --out build/signoff/m1_coverage

# The register bank with VERSION 2, then the lane cases current with the
# model and replayed on the patched lane
m1-unit-tests: $(M1_DESIGN)
	$(M1_SOURCE)/tests/regs/run.sh
	$(PYTHON) $(M1_SOURCE)/tests/lane/gen_lane_cases.py --eco --check
	$(M1_SOURCE)/tests/lane/lint.sh
	$(M1_SOURCE)/tests/lane/run.sh
	$(PYTHON) $(M1_SOURCE)/model/check_model.py --eco

# Every loop register of both lanes on every cycle of the sustained workload
m1-trace: $(M1_DESIGN)
	$(PYTHON) $(M1_SOURCE)/tests/trace/gen_trace.py --eco --check
	$(M1_SOURCE)/tests/trace/run.sh

m1-xprop: $(M1_DESIGN)
	$(XPROP) $(M1_SOURCE)/rtl

# ==============================================================================
# Metal-only revision: layout
# ==============================================================================
# The stage keeps its own copy of the ECO revision's final DEF as its start,
# because the frozen check refuses a start that is the final layout itself.
# It moves the planned pins, cuts the access wiring of the pins that nets
# leave, routes the new connections in a scratch session that holds every
# other wire, and splices that wiring into a copy of the start.
M1_FLOW    := build/eco_m1/flow
M1_START   := $(M1_FLOW)/start/sirtaki_rpn.def
M1_NETLIST := $(M1_FLOW)/synth/sirtaki_rpn.v
M1_ROUTED  := $(M1_FLOW)/metal/metal_routed.def
M1_FINAL   := $(M1_FLOW)/final/sirtaki_rpn.gds
M1_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

M1_ROOT  := $(M1_FLOW)/root
M1_LINKS := mkdir -p $(M1_ROOT) && ln -sfn $(CURDIR)/flow $(M1_ROOT)/flow \
            && ln -sfn $(CURDIR)/tools $(M1_ROOT)/tools \
            && ln -sfn $(CURDIR)/$(M1_SOURCE)/constraints $(M1_ROOT)/constraints

M1_SYNTH_STAMP := $(call eco_stamp,m1_synth,$(M1_SOURCE_STAMP) tools/synth.tcl)
M1_STAGE_STAMP := $(call eco_stamp,m1_stage,flow/metal_edits.tsv flow/metal_wires.py flow/metal_route.tcl \
                    flow/metal_finish.tcl flow/setup.tcl flow/gds_merge.py flow/gds_picture.py \
                    flow/metal_picture.py,$(ECO_FINAL))

.PHONY: m1-synth m1-layout

m1-synth: $(M1_NETLIST)

$(M1_NETLIST): $(M1_SYNTH_STAMP) $(M1_DESIGN)
	$(M1_LINKS)
	mkdir -p $(M1_FLOW)/synth
	cd $(M1_ROOT) && FLOW_THREADS=$(ECO_LAYOUT_THREADS) $(SYNTHESIS) $(CURDIR)/$(M1_FLOW)/synth \
	    constraints/sirtaki_rpn_func.sdc $(CURDIR)/$(M1_SOURCE)/rtl/rpn_pkg.sv \
	    $$(ls $(CURDIR)/$(M1_SOURCE)/rtl/*.sv | grep -v '/rpn_pkg.sv$$') \
	    > $(CURDIR)/$(M1_FLOW)/synth/synth.log 2>&1 || (tail -20 $(CURDIR)/$(M1_FLOW)/synth/synth.log; exit 1)

m1-layout: $(M1_FINAL)

$(M1_START): $(ECO_FINAL)
	mkdir -p $(M1_FLOW)/start
	cp $(ECO_FLOW)/final/sirtaki_rpn.def $@
	cmp $@ $(ECO_FLOW)/final/sirtaki_rpn.def

# The plan from the start: the cones of read data bits 8 and 9, and the pin
# moves that this layout gives, which must be flow/metal_edits.tsv
.PHONY: m1-plan

m1-plan: $(M1_START)
	mkdir -p $(M1_FLOW)/plan
	$(PYTHON) flow/metal_plan.py $(M1_START) $(word 1,$(M1_LEFS)) $(M1_FLOW)/plan/metal_edits.tsv
	cmp flow/metal_edits.tsv $(M1_FLOW)/plan/metal_edits.tsv

# The stage with no pin move must reproduce its start byte for byte, and a
# move to the twin of the planned net must be refused
.PHONY: m1-stage-test

m1-stage-test: $(M1_START)
	mkdir -p $(M1_FLOW)/stage_test
	$(PYTHON) flow/metal_wires.py prepare $(M1_START) $(M1_LEFS) tests/cases/metal_null.tsv \
	    $(M1_FLOW)/stage_test/null.def $(M1_FLOW)/stage_test/null.tcl
	cmp $(M1_START) $(M1_FLOW)/stage_test/null.def
	test ! -s $(M1_FLOW)/stage_test/null.tcl
	! $(PYTHON) flow/metal_wires.py prepare $(M1_START) $(M1_LEFS) tests/cases/metal_twin_name.tsv \
	    $(M1_FLOW)/stage_test/twin.def $(M1_FLOW)/stage_test/twin.tcl > $(M1_FLOW)/stage_test/twin.log
	grep -q 'is driven by' $(M1_FLOW)/stage_test/twin.log
	@echo "m1-stage-test: PASS"

$(M1_ROUTED): $(M1_STAGE_STAMP) $(M1_START) $(M1_DESIGN)
	$(M1_LINKS)
	rm -rf $(M1_FLOW)/metal
	mkdir -p $(M1_FLOW)/metal
	$(PYTHON) flow/metal_wires.py prepare $(M1_START) $(M1_LEFS) flow/metal_edits.tsv \
	    $(M1_FLOW)/metal/patched.def $(M1_FLOW)/metal/tasks.tcl > $(M1_FLOW)/metal/1_prepare.log 2>&1 \
	    || (tail -20 $(M1_FLOW)/metal/1_prepare.log; exit 1)
	cd $(M1_ROOT) && FLOW_THREADS=$(ECO_LAYOUT_THREADS) FLOW_PATCHED=$(CURDIR)/$(M1_FLOW)/metal/patched.def \
	    FLOW_TASKS=$(CURDIR)/$(M1_FLOW)/metal/tasks.tcl FLOW_OUT=$(CURDIR)/$(M1_FLOW)/metal \
	    $(LAYOUT) flow/metal_route.tcl > $(CURDIR)/$(M1_FLOW)/metal/2_route.log 2>&1 \
	    || (tail -20 $(CURDIR)/$(M1_FLOW)/metal/2_route.log; exit 1)

$(M1_FINAL): $(M1_ROUTED) $(M1_NETLIST)
	$(M1_LINKS)
	rm -rf $(M1_FLOW)/final
	mkdir -p $(M1_FLOW)/final
	$(PYTHON) flow/metal_wires.py splice $(M1_FLOW)/metal/patched.def $(M1_ROUTED) $(M1_LEFS) \
	    $(M1_FLOW)/metal/tasks.tcl $(M1_START) $(M1_FLOW)/final/sirtaki_rpn.def $(M1_FLOW)/final/masks.rpt \
	    $(M1_FLOW)/metal/metal_route_drc.rpt > $(M1_FLOW)/final/3_splice.log 2>&1 \
	    || (tail -20 $(M1_FLOW)/final/3_splice.log; exit 1)
	cd $(M1_ROOT) && FLOW_THREADS=$(ECO_LAYOUT_THREADS) FLOW_OUT=$(CURDIR)/$(M1_FLOW)/final \
	    FLOW_EDITS=$(CURDIR)/flow/metal_edits.tsv $(LAYOUT) flow/metal_finish.tcl \
	    > $(CURDIR)/$(M1_FLOW)/final/4_finish.log 2>&1 || (tail -20 $(CURDIR)/$(M1_FLOW)/final/4_finish.log; exit 1)
	grep -q '^\[INFO ANT-0002\] Found 0 net violations' $(M1_FLOW)/final/4_finish.log
	$(PYTHON_EXE) flow/gds_merge.py $(M1_FLOW)/final/sirtaki_rpn.def $@ sirtaki_rpn \
	    > $(M1_FLOW)/final/5_gds.log 2>&1 || (tail -20 $(M1_FLOW)/final/5_gds.log; exit 1)
	$(PYTHON_EXE) flow/gds_picture.py $@ $(M1_FLOW)/final/sirtaki_rpn.png \
	    >> $(M1_FLOW)/final/5_gds.log 2>&1 || (tail -20 $(M1_FLOW)/final/5_gds.log; exit 1)
	$(PYTHON) flow/metal_picture.py $(M1_START) $(M1_FLOW)/final/sirtaki_rpn.def flow/metal_edits.tsv \
	    $(word 1,$(M1_LEFS)) $(M1_FLOW)/final/metal_change.png >> $(M1_FLOW)/final/5_gds.log 2>&1 \
	    || (tail -20 $(M1_FLOW)/final/5_gds.log; exit 1)

# ==============================================================================
# Metal-only revision: own checks of the layout
# ==============================================================================
M1_RTL := $(M1_SOURCE)/rtl/rpn_pkg.sv $(addprefix $(M1_SOURCE)/rtl/,$(sort $(filter-out rpn_pkg.sv,$(notdir $(RTL)) $(ECO_MODULE).sv)))

.PHONY: m1-check-equiv m1-check-scan m1-check-layout m1-check-floorplan

m1-check-equiv: $(M1_FINAL)
	EQUIV_THREADS=$(CHECK_THREADS) $(EQUIV) $(M1_FLOW)/final/sirtaki_rpn.v $(M1_FLOW)/synth/stages $(M1_RTL)

m1-check-scan: $(M1_FINAL)
	$(SCAN_SHIFT) $(M1_FLOW)/final/sirtaki_rpn.v

m1-check-layout: $(M1_FINAL)
	$(M1_LINKS) && ln -sfn $(CURDIR)/tests $(M1_ROOT)/tests && ln -sfn $(CURDIR)/signoff $(M1_ROOT)/signoff
	mkdir -p build/checks/m1_layout
	status=0; for corner in slow fast; do \
	    (cd $(M1_ROOT) && FLOW_CORNERS=$$corner FLOW_IN=$(CURDIR)/$(M1_FLOW)/final \
	        CHECK_OUT=$(CURDIR)/build/checks/m1_layout $(LAYOUT) tests/layout/check_layout.tcl) || status=1; \
	done; exit $$status

m1-check-floorplan: $(M1_FINAL)
	mkdir -p $(M1_FLOW)/check_floorplan
	ln -sfn ../final/sirtaki_rpn.odb $(M1_FLOW)/check_floorplan/4_place.odb
	FLOW_IN=$(M1_FLOW)/check_floorplan FLOW_SDC=$(M1_SOURCE)/constraints/sirtaki_rpn_flow.sdc \
	    FLOW_THREADS=$(CHECK_THREADS) $(LAYOUT) flow/check_floorplan.tcl

# ==============================================================================
# Metal-only revision: its views against the ECO revision's
# ==============================================================================
# A report for the integration notes, once make check-views has run on both
# revisions' view folders (integration notes, section 10)
.PHONY: m1-compare-views

m1-compare-views:
	$(PYTHON) tests/views/compare_views.py $(ECO_FLOW)/views $(ECO_FLOW)/checks/views \
	    $(M1_FLOW)/views $(M1_FLOW)/checks/views

# ==============================================================================
# Metal-only revision: slack through the rewired gates
# ==============================================================================
# A report for the run record, one session for each corner and mode, on the
# stage's own extraction
.PHONY: m1-changed-paths

m1-changed-paths: $(M1_FINAL)
	$(M1_LINKS) && ln -sfn $(CURDIR)/tests $(M1_ROOT)/tests
	status=0; for mode in func scan_shift; do for corner in slow typ fast; do \
	    (cd $(M1_ROOT) && FLOW_CORNERS=$$corner CHECK_MODE=$$mode FLOW_THREADS=$(CHECK_THREADS) \
	        FLOW_IN=$(CURDIR)/$(M1_FLOW)/final FLOW_EDITS=$(CURDIR)/flow/metal_edits.tsv \
	        $(LAYOUT) tests/layout/changed_paths.tcl) | grep -E '^(path|Error)' || status=1; \
	done; done; exit $$status
