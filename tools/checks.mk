# Own checks of the level's top beside sign-off: scan shift, unknowns after reset, floorplan targets
# Each *-bad target runs its check on a broken input and passes only if the check fails there.

CHECKS := build/checks

# Variant of the benches here and in tools/mutants.mk and tools/bist.mk. The Makefile sets these
# from the layout level; the defaults are hsync's.
TOP ?= hsync
SRAM ?= RM_IHPSG13_1P_256x64_c2_bm_bist
DEFINES ?=
DESIGN_JSON ?= design.json
BENCH_DEFINES = $(addprefix -D,$(DEFINES))

# bench_variant: stop unless TOP, SRAM and DEFINES name one variant, since a bench built
# without the define tests hsync even beside the 512-row SRAM model
bench_variant = case "$(TOP) $(SRAM) $(strip $(DEFINES))" in \
	"hsync RM_IHPSG13_1P_256x64_c2_bm_bist "|"hsync64 RM_IHPSG13_1P_512x64_c2_bm_bist HSYNC64") ;; \
	*) echo "TOP '$(TOP)', SRAM '$(SRAM)' and DEFINES '$(DEFINES)' name no variant"; exit 1;; \
	esac
# Both stages are the flow's: placed, or final once the back end has run.
CHECKS_FLOW = $(if $(filter final,$(CHECKS_STAGE)),$(FINAL_FLOW),build/flow)
CHECKS_THREADS := 4

# Layout the checks read: placed now, final once the back end has run (CHECKS_STAGE=final).
CHECKS_STAGE ?= placed
SCAN_NETLIST ?= $(CHECKS_FLOW)/$(CHECKS_STAGE).v
SCAN_REPORT ?= $(CHECKS_FLOW)/scan_chains.rpt
# Both stages take the chain order from the scan view of the final layout (tools/views.mk).
SCAN_VIEW ?= $(VIEWS)/$(TOP)_scan.txt
TARGETS_DB ?= $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_FLOW)/final.odb,$(CHECKS_FLOW)/6_placed.odb)
TARGETS_SPEF ?= $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_FLOW)/final.spef,)
TARGETS_START_DEF ?= $(CHECKS_FLOW)/2_scan.def
TARGETS_FLOORPLAN ?= $(CHECKS_FLOW)/floorplan.rpt

CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECKS_CELLS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_SRAM = $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/$(SRAM).v
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Poppy in four states, the kit's cells without timing, the SRAM by its behavioural model
CHECKS_SIM = $(bench_variant) && poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -nospecify \
	-DFUNCTIONAL $(BENCH_DEFINES) +incdir+tb

# need FILES..: stop on a missing input instead of building it here
checks_need = @for file in $(1); do [ -f "$$file" ] || { echo "missing $$file"; exit 1; }; done

.PHONY: checks checks-bad scan-check scan-check-bad xcheck xcheck-bad targets targets-bad

checks: scan-check xcheck targets hold-check
checks-bad: scan-check-bad xcheck-bad targets-bad hold-check-bad

# scan shift
# scan_shift NETLIST PLUSARGS DIR: DIR holds the flop order from scan_order.py
scan_shift = $(CHECKS_SIM) --top hsync_scan_tb $(CHECKS_CELLS) $(CHECKS_SRAM) $(1) \
	tb/hsync_scan_tb.sv -f $(2) +incdir+$(3) +order=$(3)/order.txt
scan_order = python3 scripts/scan_order.py --view $(SCAN_VIEW) --report $(SCAN_REPORT) \
	--include $(1)/hsync_scan_flops.svh --order $(1)/order.txt > $(1)/order.log \
	|| { cat $(1)/order.log; exit 1; }

scan-check:
	$(call checks_need,$(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_VIEW) $(CHECKS_CELLS) $(CHECKS_SRAM))
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
		--plusargs $(CHECKS)/scan/lengths.f > $(CHECKS)/scan/chains.log \
		|| { cat $(CHECKS)/scan/chains.log; exit 1; }
	cat $(CHECKS)/scan/chains.log
	$(call scan_order,$(CHECKS)/scan)
	cat $(CHECKS)/scan/order.log
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan/lengths.f,$(CHECKS)/scan) > $(CHECKS)/scan/shift.log 2>&1 \
		|| { grep -E '^(chain|ERROR|FATAL|SCAN)|: error:' $(CHECKS)/scan/shift.log | head -n 30; exit 1; }
	grep -E '^(chain|SCAN)' $(CHECKS)/scan/shift.log
	grep -q '^SCAN PASS' $(CHECKS)/scan/shift.log

# Broken netlists: chain 2 with the scan input of its flop 300 left open, chain 5 with the scan
# inputs of its flops 200 and 500 exchanged, which cuts 300 flops out into a loop, and chain 3
# with its flops 100 and 400 in each other's place. The last keeps every length, first and last
# flop, so it shifts clean and only the position check can find it.
scan-check-bad:
	$(call checks_need,$(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_VIEW) $(CHECKS_CELLS) $(CHECKS_SRAM))
	mkdir -p $(CHECKS)/scan-bad
	python3 scripts/scan_chains.py --lengths-only --report $(SCAN_REPORT) --plusargs $(CHECKS)/scan-bad/lengths.f
	$(call scan_order,$(CHECKS)/scan-bad)
	python3 scripts/scan_spoil.py --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan-bad/cut.v --chain 2 --cut 300
	python3 scripts/scan_spoil.py --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan-bad/swap.v --chain 5 --swap 200 500
	python3 scripts/scan_spoil.py --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan-bad/reorder.v --chain 3 --reorder 100 400
	for bad in cut swap reorder; do \
		if $(call scan_shift,$(CHECKS)/scan-bad/$$bad.v,$(CHECKS)/scan-bad/lengths.f,$(CHECKS)/scan-bad) \
				> $(CHECKS)/scan-bad/$$bad.log 2>&1; then \
			echo "scan shift passed the $$bad netlist"; exit 1; fi; \
		grep -q 'SCAN FAIL: [0-9]* mismatches' $(CHECKS)/scan-bad/$$bad.log \
			|| { tail -n 20 $(CHECKS)/scan-bad/$$bad.log; echo "$$bad: the run ended without a verdict"; exit 1; }; \
	done
	for bad in cut swap; do \
		if python3 scripts/scan_chains.py --netlist $(CHECKS)/scan-bad/$$bad.v --report $(SCAN_REPORT) \
				--plusargs $(CHECKS)/scan-bad/$$bad.f > $(CHECKS)/scan-bad/$$bad.chains.log; then \
			echo "the chain comparison passed the $$bad netlist"; exit 1; fi; \
		echo "$$bad netlist failed, as it must:"; \
		grep -E 'mismatches|SCAN FAIL' $(CHECKS)/scan-bad/$$bad.log | grep -v ' 0 mismatches, 0 flops'; \
		grep FAIL $(CHECKS)/scan-bad/$$bad.chains.log; \
	done
	grep -q 'SCAN FAIL: 0 mismatches in [0-9]* shift edges, 2 of [0-9]* flops out of place' \
		$(CHECKS)/scan-bad/reorder.log
	grep -q 'chain 3 position 100: .* holds the bits of position 400$$' $(CHECKS)/scan-bad/reorder.log
	grep -q 'chain 3 position 400: .* holds the bits of position 100$$' $(CHECKS)/scan-bad/reorder.log
	echo "reorder netlist failed, as it must:"
	grep -E 'holds the bits|SCAN FAIL' $(CHECKS)/scan-bad/reorder.log

# unknowns after reset, on the RTL
xcheck_run = $(CHECKS_SIM) --top hsync_xcheck_tb $(CHECKS_CELLS) $(CHECKS_SRAM) $(1) tb/hsync_xcheck_tb.sv

xcheck:
	$(call checks_need,$(CHECKS_RTL) $(CHECKS_CELLS) $(CHECKS_SRAM))
	mkdir -p $(CHECKS)/xcheck
	$(call xcheck_run,$(CHECKS_RTL)) > $(CHECKS)/xcheck/xcheck.log 2>&1 \
		|| { grep -E 'ERROR|FATAL|XCHECK' $(CHECKS)/xcheck/xcheck.log | head -n 30; exit 1; }
	grep XCHECK $(CHECKS)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(CHECKS)/xcheck/xcheck.log

# A copy of the RTL whose report buffer count has no reset must show unknown control outputs.
XCHECK_FAULT := tests/faults/report_stored_reset.patch

xcheck-bad:
	$(call checks_need,$(CHECKS_RTL) $(XCHECK_FAULT))
	rm -rf $(CHECKS)/xcheck-bad
	mkdir -p $(CHECKS)/xcheck-bad
	cp -r rtl $(CHECKS)/xcheck-bad/
	patch -p1 -d $(CHECKS)/xcheck-bad < $(XCHECK_FAULT)
	if $(call xcheck_run,$(addprefix $(CHECKS)/xcheck-bad/,$(CHECKS_RTL))) > $(CHECKS)/xcheck-bad/xcheck.log 2>&1; then \
		echo "xcheck passed the RTL without the reset"; exit 1; fi
	grep -qE 'cycle [0-9]+: (s_axis_tready|m_axis_tvalid|bist_ready|scan_out|m_axis_tdata) is' \
		$(CHECKS)/xcheck-bad/xcheck.log || { tail -n 20 $(CHECKS)/xcheck-bad/xcheck.log; \
		echo "xcheck-bad: the run failed without an unknown output"; exit 1; }
	echo "xcheck failed the RTL without the reset, as it must:"
	grep -E 'ERROR|FATAL' $(CHECKS)/xcheck-bad/xcheck.log | head -n 4

# floorplan targets and history-file figures
targets_figures = TARGETS_DB=$(1) TARGETS_SPEF=$(TARGETS_SPEF) TARGETS_OUT=$(2) \
	laypnr -exit scripts/targets.tcl > $(2:.txt=.log) 2>&1 || { tail -n 20 $(2:.txt=.log); exit 1; }
targets_report = python3 scripts/targets.py --level $(LEVEL) --figures $(1) --start-def $(TARGETS_START_DEF) \
	--floorplan $(2) --netlist $(SCAN_NETLIST) --lef $(CHECKS_LEF)/sg13g2_stdcell.lef \
	--lef $(CHECKS_LEF)/$(SRAM).lef --out $(3)

targets:
	$(call checks_need,$(TARGETS_DB) $(TARGETS_SPEF) $(TARGETS_START_DEF) $(TARGETS_FLOORPLAN) $(SCAN_NETLIST))
	mkdir -p $(CHECKS)/targets
	$(call targets_figures,$(TARGETS_DB),$(CHECKS)/targets/figures.txt)
	$(call targets_report,$(CHECKS)/targets/figures.txt,$(TARGETS_FLOORPLAN),$(CHECKS)/targets.rpt)

# A database with a square die, and a floorplan report that states 0.600.
targets-bad:
	$(call checks_need,$(TARGETS_DB) $(TARGETS_SPEF) $(TARGETS_START_DEF) $(TARGETS_FLOORPLAN) $(SCAN_NETLIST))
	mkdir -p $(CHECKS)/targets-bad
	SPOIL_DB=$(TARGETS_DB) SPOIL_OUT=$(CHECKS)/targets-bad/square.odb laypnr -exit scripts/targets_spoil.tcl \
		> $(CHECKS)/targets-bad/spoil.log 2>&1 || { tail -n 20 $(CHECKS)/targets-bad/spoil.log; exit 1; }
	$(call targets_figures,$(TARGETS_DB),$(CHECKS)/targets-bad/figures.txt)
	$(call targets_figures,$(CHECKS)/targets-bad/square.odb,$(CHECKS)/targets-bad/square.txt)
	sed -E 's/^(starting utilization +)[0-9.]+$$/\10.600/' $(TARGETS_FLOORPLAN) > $(CHECKS)/targets-bad/floorplan.rpt
	grep -q '^starting utilization *0.600$$' $(CHECKS)/targets-bad/floorplan.rpt
	if $(call targets_report,$(CHECKS)/targets-bad/square.txt,$(TARGETS_FLOORPLAN),$(CHECKS)/targets-bad/square.rpt) \
		> /dev/null; then echo "targets passed a square die"; exit 1; fi
	grep -q '^die width over height.*FAIL$$' $(CHECKS)/targets-bad/square.rpt
	if $(call targets_report,$(CHECKS)/targets-bad/figures.txt,$(CHECKS)/targets-bad/floorplan.rpt,$(CHECKS)/targets-bad/report.rpt) \
		> /dev/null; then echo "targets passed a utilization of 0.600"; exit 1; fi
	grep -q '^starting utilization in the floorplan report.*FAIL$$' $(CHECKS)/targets-bad/report.rpt
	echo "targets failed both, as it must:"
	grep -h FAIL $(CHECKS)/targets-bad/square.rpt $(CHECKS)/targets-bad/report.rpt

# ------------------------------------------------------------------------------------------------
# Forced holds: a hold started at every offset of the swap schedule, on the RTL in Verilator and
# in Poppy, with every report checked against the hold case

HOLD := $(CHECKS)/hold
HOLD_CASE := tests/cases/hold.stim tests/cases/hold.exp
HOLD_FAULT := tests/faults/hold_sram_enable.patch

# hold_build DIR RTL_FILES..
hold_build = $(bench_variant) && verilator --binary --timing -Wno-fatal -j $(CHECKS_THREADS) --timescale 1ns/1ps \
	--top-module hsync_hold_tb -DFUNCTIONAL $(BENCH_DEFINES) +incdir+tb $(CHECKS_SRAM) tb/models/sg13g2_slgcp_1.v $(2) \
	tb/hsync_hold_tb.sv \
	--Mdir $(1) -o hsync_hold_tb > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
hold_poppy = $(CHECKS_SIM) --top hsync_hold_tb $(CHECKS_CELLS) $(CHECKS_SRAM) $(1) tb/hsync_hold_tb.sv

.PHONY: hold-check hold-check-bad

hold-check:
	$(call checks_need,$(CHECKS_RTL) $(CHECKS_CELLS) $(CHECKS_SRAM) $(HOLD_CASE))
	mkdir -p $(HOLD)/verilator $(HOLD)/poppy
	$(call hold_build,$(HOLD)/verilator,$(CHECKS_RTL))
	$(HOLD)/verilator/hsync_hold_tb > $(HOLD)/verilator/run.log 2>&1 \
		|| { grep -E 'HOLD|Error|Fatal' $(HOLD)/verilator/run.log | head -n 30; exit 1; }
	sed -n '/^holds started/,/^HOLD/p' $(HOLD)/verilator/run.log
	grep -q '^HOLD PASS' $(HOLD)/verilator/run.log
	$(call hold_poppy,$(CHECKS_RTL)) > $(HOLD)/poppy/run.log 2>&1 \
		|| { grep -E 'HOLD|ERROR|FATAL|error' $(HOLD)/poppy/run.log | head -n 30; exit 1; }
	grep -E '^[0-9]+ holds|^HOLD' $(HOLD)/poppy/run.log
	grep -q '^HOLD PASS' $(HOLD)/poppy/run.log

# A copy of the RTL whose hold leaves the SRAM enables alone must give other reports. Its own
# assertions are turned off, so that the report check alone has to find the fault.
hold-check-bad:
	$(call checks_need,$(CHECKS_RTL) $(CHECKS_SRAM) $(HOLD_CASE) $(HOLD_FAULT))
	rm -rf $(HOLD)-bad
	mkdir -p $(HOLD)-bad/verilator
	cp -r rtl $(HOLD)-bad/
	patch -p1 -d $(HOLD)-bad < $(HOLD_FAULT)
	$(call hold_build,$(HOLD)-bad/verilator,$(addprefix $(HOLD)-bad/,$(CHECKS_RTL)))
	if $(HOLD)-bad/verilator/hsync_hold_tb +verilator+noassert > $(HOLD)-bad/verilator/run.log 2>&1; then \
		echo "hold-check passed the RTL whose hold leaves the SRAM enables alone"; exit 1; fi
	grep -q '^HOLD FAIL: [0-9]* reports differ' $(HOLD)-bad/verilator/run.log || { tail -n 20 \
		$(HOLD)-bad/verilator/run.log; echo "hold-check-bad: the run failed without a report mismatch"; exit 1; }
	echo "hold-check failed the RTL whose hold leaves the SRAM enables alone, as it must:"
	grep '^HOLD FAIL' $(HOLD)-bad/verilator/run.log
