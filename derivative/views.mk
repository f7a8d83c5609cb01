# ==============================================================================
# views.mk  Hand-off views of both derivative levels and their checks
# ==============================================================================

FFT_HANDOFF     := $(FFT_BUILD)/handoff
B4_HANDOFF      := $(B4_BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
B4_HANDOFF_BLOCK = $(foreach corner,$(HANDOFF_CORNERS),$(B4_FFT)/views/rpn_fft_$(corner).lib)

.PHONY: fft-handoff b4-views fft-check-views b4-check-views fft-check-views-bad b4-check-views-bad

# ==============================================================================
# Content stamps
# ==============================================================================
FFT_HANDOFF_STAMP := $(call fft_stamp,handoff,$(FFT_VIEWS_STAMP) flow/level_views.tcl flow/corner_spef.tcl $(FFT_SDCS))
B4_HANDOFF_STAMP  := $(call b4_stamp,handoff,$(B4_FINISH_STAMP) flow/level_views.tcl flow/corner_spef.tcl \
                       $(B4_SDC_FILES) $(wildcard $(B4_HANDOFF_BLOCK)))

# ==============================================================================
# Views of one level
# ==============================================================================
# $(call level_views,CELL,LIBRARY,FINAL,OUT,SETTINGS): a timing model at each
# corner, each in a session with that corner alone, then the scan shift
# constraints
level_views = for corner in $(HANDOFF_CORNERS); do \
        FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CORNERS=$$corner FLOW_CELL=$(1) FLOW_LIBRARY=$(2) \
            FLOW_IN=$(3) FLOW_OUT=$(4) $(5) $(LAYOUT) flow/level_views.tcl > $(4)/logs/views_$$corner.log 2>&1 \
            || { tail -20 $(4)/logs/views_$$corner.log; exit 1; }; \
    done; \
    FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CORNERS=slow FLOW_CELL=$(1) FLOW_LIBRARY=$(2) FLOW_VIEW_MODE=scan_shift \
        FLOW_IN=$(3) FLOW_OUT=$(4) $(5) $(LAYOUT) flow/level_views.tcl > $(4)/logs/views_scan_shift.log 2>&1 \
        || { tail -20 $(4)/logs/views_scan_shift.log; exit 1; }

# ==============================================================================
# Partition rpn_fft
# ==============================================================================
# The abstract is the one that the top was laid out with, from the
# partition's own views.
fft-handoff: $(FFT_HANDOFF)/rpn_fft.v

$(FFT_HANDOFF)/rpn_fft.v: $(FFT_HANDOFF_STAMP) $(FFT_VIEWS)/rpn_fft.v
	rm -rf $(FFT_HANDOFF)
	mkdir -p $(FFT_HANDOFF)/logs
	$(call level_views,rpn_fft,rpn_fft,$(FFT_BUILD)/final,$(FFT_HANDOFF),)
	cp $(FFT_VIEWS)/rpn_fft.lef $(FFT_BUILD)/final/rpn_fft.gds \
	    $(foreach corner,$(HANDOFF_CORNERS),$(FFT_BUILD)/final/rpn_fft_$(corner).spef) $(FFT_HANDOFF)/
	cp $(FFT_BUILD)/final/rpn_fft.v $@

# ==============================================================================
# Top sirtaki_rpn_b4
# ==============================================================================
# The top is timed with the partition's model of each corner, as it was
# laid out. Its GDS holds the partition's.
b4-views: $(B4_HANDOFF)/sirtaki_rpn.v

$(B4_HANDOFF)/sirtaki_rpn.v: $(B4_HANDOFF_STAMP) $(B4_FINAL) $(B4_HANDOFF_BLOCK)
	rm -rf $(B4_HANDOFF)
	mkdir -p $(B4_HANDOFF)/logs
	$(call level_views,sirtaki_rpn,sirtaki_rpn_b4,$(B4_BUILD)/final,$(B4_HANDOFF),\
	    FLOW_BLOCK_VIEWS=$(B4_FFT)/views FLOW_ABSTRACT=1)
	cp $(B4_BUILD)/final/sirtaki_rpn.gds \
	    $(foreach corner,$(HANDOFF_CORNERS),$(B4_BUILD)/final/sirtaki_rpn_$(corner).spef) $(B4_HANDOFF)/
	cp $(B4_BUILD)/final/sirtaki_rpn.v $@

# ==============================================================================
# Checks
# ==============================================================================
# Each level's views read as the next level up reads them and held to the
# routed layout at each corner
FFT_VIEW_CHECK = LAYOUT="$(LAYOUT)" THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON_EXE) VIEW_CELL=rpn_fft VIEW_LEVEL=1 \
    tests/views/check_views.sh
B4_VIEW_CHECK  = LAYOUT="$(LAYOUT)" THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON_EXE) VIEW_CELL=sirtaki_rpn VIEW_LEVEL=1 \
    VIEW_BLOCK=$(B4_FFT)/views/rpn_fft tests/views/check_views.sh

fft-check-views: $(FFT_HANDOFF)/rpn_fft.v
	$(FFT_VIEW_CHECK) $(FFT_HANDOFF) $(FFT_BUILD)/final rpn_fft $(FFT_BUILD)/checks/views

b4-check-views: $(B4_HANDOFF)/sirtaki_rpn.v $(B4_HANDOFF_BLOCK)
	$(B4_VIEW_CHECK) $(B4_HANDOFF) $(B4_BUILD)/final sirtaki_rpn_b4 $(B4_CHECKS)/views

# $(call check_views_bad,CHECK,HANDOFF,FINAL,REVISION,OUT,CASES): each case
# NAME:FILE:TAKEN_FROM:ITEM links the hand-off into OUT/NAME file by file,
# with FILE linked to another file of the set, and the check must fail
# there with a FAIL line on ITEM.
check_views_bad = status=0; for case in $(6); do \
        set -- $$(echo $$case | tr : ' '); \
        rm -rf $(5)/$$1; mkdir -p $(5)/$$1/views; \
        for file in $(CURDIR)/$(2)/*; do ln -s $$file $(5)/$$1/views/; done; \
        ln -sf $(CURDIR)/$(2)/$$3 $(5)/$$1/views/$$2; \
        $(1) $(5)/$$1/views $(3) $(4) $(5)/$$1 > $(5)/$$1.log 2>&1; verdict=$$?; \
        grep '^FAIL' $(5)/$$1.log; tail -1 $(5)/$$1.log; \
        if [ $$verdict = 0 ] || ! grep -q "^FAIL  *$$4 " $(5)/$$1.log; then \
            echo "$$1: the check did not fail on $$4"; status=1; \
        else echo "$$1: failed on $$4 as it must"; fi; \
    done; exit $$status

# The slow model swapped for the fast one, and the typical wires for the slow ones
fft-check-views-bad: $(FFT_HANDOFF)/rpn_fft.v
	$(call check_views_bad,$(FFT_VIEW_CHECK),$(FFT_HANDOFF),$(FFT_BUILD)/final,rpn_fft,$(FFT_BUILD)/checks/views_bad,\
	    slow_model_fast:rpn_fft_slow.lib:rpn_fft_fast.lib:liberty_cell \
	    typ_wires_slow:rpn_fft_typ.spef:rpn_fft_slow.spef:spef/typ)

b4-check-views-bad: $(B4_HANDOFF)/sirtaki_rpn.v $(B4_HANDOFF_BLOCK)
	$(call check_views_bad,$(B4_VIEW_CHECK),$(B4_HANDOFF),$(B4_BUILD)/final,sirtaki_rpn_b4,$(B4_CHECKS)/views_bad,\
	    slow_model_fast:sirtaki_rpn_slow.lib:sirtaki_rpn_fast.lib:liberty_cell \
	    typ_wires_slow:sirtaki_rpn_typ.spef:sirtaki_rpn_slow.spef:spef/typ)

# ==============================================================================
# Hand-off targets of every configuration
# ==============================================================================
views: fft-handoff b4-views
check-views: fft-check-views b4-check-views fft-check-views-bad b4-check-views-bad
