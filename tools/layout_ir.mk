# The drop under a chip grid solved in laypnr, beside the openroad run of make chip-grid-ir
# laypnr's analyze_power_grid reads another drop than sign-off's ir for the same feed, so
# chip-grid-ir runs in openroad (README.rst, section Drop under a chip grid). This target repeats
# the laypnr run for the full feed and the 100 um grid, and fails while its full-feed figures and
# sign-off's differ by more than 10%. Include it after the IR_ settings of the Makefile.

.PHONY: chip-grid-ir-layout

chip-grid-ir-layout: $(FINAL_FLOW)/final.def $(IR_SIGNOFF)/power/instances.tsv $(IR_SIGNOFF)/report.json \
		scripts/chip_grid_ir.tcl scripts/chip_grid_ir.py
	mkdir -p $(IR_DIR)/layout
	IR_DEF=$(FINAL_FLOW)/final.def IR_POWER=$(IR_SIGNOFF)/power/instances.tsv IR_OUT=$(IR_DIR)/layout \
		IR_SOURCES= IR_PITCHES=100 IR_WIDTH=$(IR_WIDTH) IR_PHASES=1 \
		$(LAYOUT) scripts/chip_grid_ir.tcl > $(IR_DIR)/layout/chip_grid_ir.log 2>&1 \
		|| { tail -n 20 $(IR_DIR)/layout/chip_grid_ir.log; exit 1; }
	grep -E '^(Net|Worstcase IR drop)' $(IR_DIR)/layout/chip_grid_ir.log | head -n 4
	python3 scripts/chip_grid_ir.py --cases $(IR_DIR)/layout/cases.tsv \
		--log $(IR_DIR)/layout/chip_grid_ir.log --signoff $(IR_SIGNOFF)/report.json \
		--def $(FINAL_FLOW)/final.def --report $(IR_DIR)/layout/chip_grid_ir.rpt > /dev/null \
		|| { grep -E '^(every strap|sign-off ir|FAIL)' $(IR_DIR)/layout/chip_grid_ir.rpt; exit 1; }
	cat $(IR_DIR)/layout/chip_grid_ir.rpt
