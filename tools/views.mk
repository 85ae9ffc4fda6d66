# Hand-off views of the level's top from the final layout, and their check
# Include it after tools/backend.mk, whose stage sums it builds on.

VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_sim.v \
	$(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP)_scan.txt \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)

.PHONY: views views-check views-check-bad

# view_session STEP MODE LOG: one laypnr session of flow/views.tcl, at four threads
view_session = FLOW_BUILD=$(FINAL_FLOW) VIEWS_DIR=$(VIEWS) VIEWS_STEP=$(1) SIGNOFF_MODE=$(2) \
	$(LAYOUT) flow/views.tcl > $(VIEWS)/$(3).log 2>&1 \
	|| { tail -n 30 $(VIEWS)/$(3).log; exit 1; }; \
	if grep -E '$(NO_MATCH_PATTERN)' $(VIEWS)/$(3).log; then echo "$(3): a constraint matches nothing"; exit 1; fi

$(VIEWS)/views.sum: $(FINAL_FLOW)/finish.sum FORCE
	$(call content_sum,$< flow/views.tcl)

$(VIEWS)/$(TOP).gds: $(FINAL_FLOW)/gds.sum | $(FINAL_FLOW)/final.gds
	mkdir -p $(@D)
	cp $(FINAL_FLOW)/final.gds $@

$(VIEWS)/$(TOP).spef: $(FINAL_FLOW)/finish.sum | $(FINAL_FLOW)/final.odb
	mkdir -p $(@D)
	cp $(FINAL_FLOW)/final.spef $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_sim.v &: $(VIEWS)/views.sum | $(FINAL_FLOW)/final.odb
	$(call view_session,abstract,func,abstract)

# Each corner has a session of its own: with several loaded, every view gets the slow corner's
# clock to output.
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/views.sum | $(FINAL_FLOW)/final.odb
	$(call view_session,$*,func,$(TOP)_$*)
	cat $(VIEWS)/$(TOP)_$*.rpt

$(VIEWS)/$(TOP).sdc: $(VIEWS)/views.sum | $(FINAL_FLOW)/final.odb
	$(call view_session,constraints,func,constraints_func)

$(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/views.sum | $(FINAL_FLOW)/final.odb
	$(call view_session,constraints,shift,constraints_shift)

# chain order, walked from scan_in to scan_out in the final database
$(VIEWS)/$(TOP)_scan.txt: $(VIEWS)/views.sum | $(FINAL_FLOW)/final.odb
	$(call view_session,scan,func,scan)
	sed -n 2p $@

views: $(VIEW_FILES)

views-check: $(VIEW_FILES)
	python3 scripts/check_views.py --top $(TOP) --views $(VIEWS) --def $(FINAL_FLOW)/final.def

# Spoiled views: a LEF with m_axis_tready turned to an output, scan_out[7] gone and the width
# grown by a site, a typical view without the arcs of s_axis_tvalid, a fast view that carries
# the slow delays, and a scan view without flop 300 of chain 2.
views-check-bad: $(VIEW_FILES)
	rm -rf $(VIEWS)/bad
	python3 scripts/check_views.py --top $(TOP) --views $(VIEWS) --def $(FINAL_FLOW)/final.def --spoil $(VIEWS)/bad
	if python3 scripts/check_views.py --top $(TOP) --views $(VIEWS)/bad --def $(FINAL_FLOW)/final.def \
		> $(VIEWS)/bad/check.log 2>&1; then cat $(VIEWS)/bad/check.log; \
		echo "check_views passed the spoiled views"; exit 1; fi
	grep -q '^FAIL lef pins: .*m_axis_tready (output in LEF, input in netlist), scan_out\[7\] (none in LEF' \
		$(VIEWS)/bad/check.log
	grep -q '^FAIL lef size' $(VIEWS)/bad/check.log
	grep -q '^FAIL lib typ arcs: 1 ports lack an arc from clk: s_axis_tvalid' $(VIEWS)/bad/check.log
	grep -q '^FAIL corners typ over fast' $(VIEWS)/bad/check.log
	grep -q '^FAIL scan flops: [0-9]* in the view' $(VIEWS)/bad/check.log
	grep -q '^FAIL scan order: chain 2 from position 300 ' $(VIEWS)/bad/check.log
	echo "check_views failed the spoiled views, as it must:"; grep FAIL $(VIEWS)/bad/check.log

# The scan shift check takes its chain order from the scan view, which it builds at the final
# stage. At the placed stage the view of an earlier final layout must be there already.
ifeq ($(CHECKS_STAGE),final)
scan-check scan-check-bad: $(VIEWS)/$(TOP)_scan.txt
endif
