# Back-end stages of the level's top, from the placed database to GDS, and the full sign-off run
# Include it at the end of the Makefile, after the paths and the stages that it builds on.

PLATFORM_GDS = $(PLATFORM)/gds
GDS_PYTHON = $(or $(PYTHON_EXE),python3)
ROUTED_PICTURE := doc/images/$(TOP)_routed.png
SIGNOFF_OUT := build/signoff-full

# The SRAM's layout holds placeholder cells without shapes.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|$\
	LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts grt route fill fill-bad finish gds picture-routed signoff-full

$(FLOW)/cts.sum: $(FLOW)/placed.sum FORCE
	$(call content_sum,$< flow/settings_backend.tcl flow/cts.tcl tools/layout_hooks.tcl)
$(FLOW)/grt.sum: $(FLOW)/cts.sum FORCE
	$(call content_sum,$< flow/global_route.tcl)
$(FLOW)/route.sum: $(FLOW)/grt.sum FORCE
	$(call content_sum,$< flow/detail_route.tcl tools/layout_hooks.tcl)
$(FLOW)/fill.sum: $(FLOW)/route.sum FORCE
	$(call content_sum,$< flow/fill.tcl)
$(FLOW)/finish.sum: $(FLOW)/fill.sum FORCE
	$(call content_sum,$< flow/finish.tcl flow/report_timing.tcl flow/timing_paths.tcl)
$(FLOW)/gds.sum: $(FLOW)/finish.sum FORCE
	$(call content_sum,$< scripts/gds_merge.py scripts/activ_fill.py)
$(FINAL_FLOW)/picture_routed.sum: $(FINAL_FLOW)/finish.sum FORCE
	$(call content_sum,$< flow/picture_routed.tcl)

$(FLOW)/7_cts.odb: $(FLOW)/cts.sum | $(FLOW)/6_placed.odb
	$(call run_stage,cts,7_cts)
	$(call spare_count,7_cts)
	sed -n '1,20p' $(FLOW)/cts.rpt

# The router's layer adjustments cut the capacity of the global route, and its overflow report
# (GRT-9010) counts against the cut capacity and says whether the edges still have free tracks.
# Detailed routing starts only where every overflowed edge has, unless GRT_ALLOW_CONGESTION=1.
$(FLOW)/8_grt.odb: $(FLOW)/grt.sum | $(FLOW)/7_cts.odb
	$(call run_stage,global_route,8_grt)
	$(call spare_count,8_grt)
	grep -q 'GRT-0018' $(FLOW)/8_grt.log || { echo "global route: no route in the log"; exit 1; }
	awk '/Overflow of the first routes/ { line = "" } /GRT-9010/ { line = $$0 } END { \
		adjusted = 0; real = 0; \
		if (line != "") { split(line, word, " "); \
			for (i = 1; i in word; i++) if (word[i] == "by") adjusted = word[i + 1]; \
			if (line !~ /all have free tracks/) real = adjusted } \
		printf "overflow_adjusted %d\noverflow_real %d\n", adjusted, real }' \
		$(FLOW)/8_grt.log > $(FLOW)/grt_overflow.rpt
	cat $(FLOW)/grt_overflow.rpt
	sed -n '1,16p' $(FLOW)/grt.rpt
	if ! grep -q 'overflow_real 0' $(FLOW)/grt_overflow.rpt \
		&& [ "$(GRT_ALLOW_CONGESTION)" != 1 ]; then \
		echo "global route: edges over their capacity, see $(FLOW)/grt_congestion.rpt"; exit 1; fi

$(FLOW)/9_route.odb: $(FLOW)/route.sum | $(FLOW)/8_grt.odb
	$(call run_stage,detail_route,9_route)
	$(call spare_count,9_route)
	cat $(FLOW)/route.rpt

# The router's check does not count fill inside a non-default rule's spacing; the full check
# only warns of it (DRT-9801).
$(FLOW)/10_fill.odb: $(FLOW)/fill.sum | $(FLOW)/9_route.odb
	$(call run_stage,fill,10_fill)
	$(call spare_count,10_fill)
	cat $(FLOW)/fill.rpt
	if grep -q 'DRT-9801' $(FLOW)/10_fill.log; then \
		echo "fill: metal inside the clock nets' non-default spacing"; exit 1; fi

# The fill stage must stop on a fill across a supply strap, one too close to it and one on
# TopMetal2, run on a copy of the routed database.
fill-bad: $(FLOW)/9_route.odb
	rm -rf $(FLOW)/fill-bad
	mkdir -p $(FLOW)/fill-bad
	cp $(FLOW)/9_route.odb $(FLOW)/fill-bad/
	if FLOW_BUILD=$(FLOW)/fill-bad $(LAYOUT) scripts/fill_spoil.tcl > $(FLOW)/fill-bad/fill.log 2>&1; then \
		echo "the fill stage passed a spoiled fill"; exit 1; fi
	grep -q '^FAULT [0-9]* violations in the full check' $(FLOW)/fill-bad/fill.rpt
	grep -q '^FAULT [0-9]* router DRC violations' $(FLOW)/fill-bad/fill.rpt
	grep -q '^FAULT [0-9]* fill shapes on TopMetal2' $(FLOW)/fill-bad/fill.rpt
	echo "the fill stage stopped on the spoiled fill, as it must:"; grep FAULT $(FLOW)/fill-bad/fill.rpt

$(FLOW)/final.odb: $(FLOW)/finish.sum | $(FLOW)/10_fill.odb
	$(call run_stage,finish,finish)
	$(call spare_count,final)
	sed -n '1,16p' $(FLOW)/final.rpt

$(FLOW)/final.gds: $(FLOW)/gds.sum | $(FLOW)/final.odb
	$(GDS_PYTHON) scripts/gds_merge.py --def $(FLOW)/final.def \
		--tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
		--lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PLATFORM)/lef/$(SRAM).lef \
		--gds $(PLATFORM_GDS)/sg13g2_stdcell.gds --gds $(PLATFORM_GDS)/$(SRAM).gds \
		--allow-empty '$(SRAM_EMPTY_CELLS)' --top $(TOP) --out $(FLOW)/merged.gds > $(FLOW)/gds.log 2>&1 \
		|| { tail -n 20 $(FLOW)/gds.log; exit 1; }
	$(GDS_PYTHON) scripts/activ_fill.py --gds $(FLOW)/merged.gds --top $(TOP) --out $@ >> $(FLOW)/gds.log 2>&1 \
		|| { tail -n 20 $(FLOW)/gds.log; exit 1; }
	rm -f $(FLOW)/merged.gds
	cat $(FLOW)/gds.log

$(ROUTED_PICTURE): $(FINAL_FLOW)/picture_routed.sum | $(FINAL_FLOW)/final.odb
	FLOW_BUILD=$(FINAL_FLOW) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/picture_routed.tcl \
		> $(FINAL_FLOW)/picture_routed.log 2>&1 || { tail -n 20 $(FINAL_FLOW)/picture_routed.log; exit 1; }

cts: $(FLOW)/7_cts.odb
grt: $(FLOW)/8_grt.odb
route: $(FLOW)/9_route.odb
fill: $(FLOW)/10_fill.odb
finish: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
picture-routed: $(ROUTED_PICTURE)

# The whole sign-off of the layout at its level (release 3.0's by default); the run empties its
# folder, so the log stands beside it. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv.
signoff-full: $(FINAL_FLOW)/final.gds $(FINAL_FLOW)/final.odb $(NETLIST_FILE)
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) \
		> $(SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 40 $(SIGNOFF_OUT).log; exit $$status
