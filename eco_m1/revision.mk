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
