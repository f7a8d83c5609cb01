# ==============================================================================
# Makefile  Build of sirtaki_rpn from RTL to placed layout
# ==============================================================================

include tools/tools.mk

BUILD   := build/flow
THREADS := 4

RTL       := rtl/rpn_pkg.sv $(filter-out rtl/rpn_pkg.sv,$(sort $(shell git ls-files 'rtl/*.sv')))
SDC_FUNC  := constraints/sirtaki_rpn_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

export FLOW_THREADS := $(THREADS)
export FLOW_SDC     := $(SDC_FUNC)

.PHONY: all synth floorplan place picture check-floorplan cts route finish signoff clean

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
                     flow/scan_stitch.tcl)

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

picture: $(BUILD)/place/placement.png

$(BUILD)/place/placement.png: $(PLACED)
	PICTURE_DEF=$(BUILD)/place/4_place.def PICTURE_PNG=$@ \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

check-floorplan: $(PLACED)
	FLOW_IN=$(BUILD)/place $(LAYOUT) flow/check_floorplan.tcl

# ==============================================================================
# Later stages
# ==============================================================================
cts route finish signoff:
	@echo "$@: this stage is not written yet"
	@exit 1

clean:
	rm -rf $(BUILD)
