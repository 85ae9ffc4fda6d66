# Power of the level's top on the workload's activity at placement, global route and the final layout
# Include it after tools/backend.mk. Each stage writes build/power/STAGE: the netlist of its
# database, the simulator's log and SAIF of the workload run on it, power.rpt and instances.tsv.

POWER := build/power
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/$(SRAM).v
POWER_SOURCES := flow/power.tcl flow/settings.tcl flow/settings_backend.tcl tools/layout_hooks.tcl \
	tools/power.mk $(SDC) tb/hsync_tb.sv tb/hsync_variant.svh tests/cases/workload.stim tests/cases/workload.exp

# The whole workload run is the window, as at sign-off.
POWER_SIM = poppy sim --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL $(addprefix -D,$(DEFINES)) +incdir+tb \
	--timescale 1ns/1ps \
	--top hsync_tb $(POWER_MODELS)

.PHONY: power-placed power-grt power-final power-bad

# power_stage STAGE FLOW_BUILD: netlist, workload run and report of one stage
power_stage = rm -f $(POWER)/$(1)/power.rpt $(POWER)/$(1)/instances.tsv; \
	FLOW_BUILD=$(2) POWER_STAGE=$(1) POWER_STEP=netlist POWER_DIR=$(POWER)/$(1) \
		$(LAYOUT) flow/power.tcl > $(POWER)/$(1)/netlist.log 2>&1 \
		|| { tail -n 20 $(POWER)/$(1)/netlist.log; exit 1; }; \
	$(POWER_SIM) $(POWER)/$(1)/netlist.v tb/hsync_tb.sv +test=workload +period_ns=$(FUNC_PERIOD) \
		--activity $(POWER)/$(1)/workload.saif --activity-scope hsync_tb.dut \
		> $(POWER)/$(1)/workload.log 2>&1 || { tail -n 20 $(POWER)/$(1)/workload.log; exit 1; }; \
	if [ "$$(tail -n 1 $(POWER)/$(1)/workload.log)" != "BENCH PASS" ]; then \
		tail -n 20 $(POWER)/$(1)/workload.log; echo "power: the workload run failed on the $(1) netlist"; exit 1; fi; \
	FLOW_BUILD=$(2) POWER_STAGE=$(1) POWER_STEP=report POWER_DIR=$(POWER)/$(1) \
		$(LAYOUT) flow/power.tcl > $(POWER)/$(1)/power.log 2>&1 \
		|| { tail -n 20 $(POWER)/$(1)/power.log; exit 1; }; \
	sed -n '1,16p' $(POWER)/$(1)/power.rpt

$(POWER)/placed/inputs.sum: FORCE | $(FLOW)/6_placed.odb
	$(call content_sum,$(FLOW)/6_placed.odb $(POWER_SOURCES))
$(POWER)/grt/inputs.sum: FORCE | $(FLOW)/8_grt.odb
	$(call content_sum,$(FLOW)/8_grt.odb $(POWER_SOURCES))
$(POWER)/final/inputs.sum: FORCE | $(FINAL_FLOW)/final.odb
	$(call content_sum,$(FINAL_FLOW)/final.odb $(FINAL_FLOW)/final.spef $(POWER_SOURCES))

$(POWER)/placed/power.rpt: $(POWER)/placed/inputs.sum
	$(call power_stage,placed,$(FLOW))
$(POWER)/grt/power.rpt: $(POWER)/grt/inputs.sum
	$(call power_stage,grt,$(FLOW))
$(POWER)/final/power.rpt: $(POWER)/final/inputs.sum
	$(call power_stage,final,$(FINAL_FLOW))

power-placed: $(POWER)/placed/power.rpt
power-grt: $(POWER)/grt/power.rpt
power-final: $(POWER)/final/power.rpt

# power_must_fail NAME MESSAGE: the final report on the spoiled SAIF spoiled/NAME.saif stops with MESSAGE
power_must_fail = if FLOW_BUILD=$(FINAL_FLOW) POWER_STAGE=final POWER_DIR=$(POWER)/spoiled/$(1) \
		POWER_SAIF=$(POWER)/spoiled/$(1).saif $(LAYOUT) flow/power.tcl > $(POWER)/spoiled/$(1).log 2>&1; then \
		echo "power.tcl passed the spoiled SAIF $(1)"; exit 1; fi; \
	grep -q '$(2)' $(POWER)/spoiled/$(1).log || { tail -n 5 $(POWER)/spoiled/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -m1 '^Error' $(POWER)/spoiled/$(1).log)"

# the level's period and twice it, as power.tcl prints them
POWER_PERIOD = $(shell awk 'BEGIN { printf "%.4f", $(FUNC_PERIOD) }')
POWER_LONG_PERIOD = $(shell awk 'BEGIN { printf "%.4f", 2 * $(FUNC_PERIOD) }')

# The report must stop on the final stage's SAIF without the clock's record, with its scope
# renamed, with every 50th net record taken out (2% of the nets) and with its duration doubled.
power-bad: $(POWER)/final/power.rpt
	rm -rf $(POWER)/spoiled
	mkdir -p $(POWER)/spoiled
	grep -v '^(clk ' $(POWER)/final/workload.saif > $(POWER)/spoiled/no_clock.saif
	sed 's/^(INSTANCE dut$$/(INSTANCE ref/' $(POWER)/final/workload.saif > $(POWER)/spoiled/other_scope.saif
	awk '/^\([^ ]+ \(T0 / && $$1 != "(clk" && ++records % 50 == 0 { next } { print }' \
		$(POWER)/final/workload.saif > $(POWER)/spoiled/few_nets.saif
	awk '/^\(DURATION [0-9]+\)$$/ { sub(/[0-9]+/, $$2 * 2) } { print }' $(POWER)/final/workload.saif \
		> $(POWER)/spoiled/long.saif
	$(call power_must_fail,no_clock,no record of the clock port clk)
	$(call power_must_fail,other_scope,has no scope hsync_tb/dut)
	$(call power_must_fail,few_nets,the SAIF has no record of [0-9]* of [0-9]* nets. over 0.1%)
	$(call power_must_fail,long,the SAIF.s clock period is $(POWER_LONG_PERIOD) ns. the SDC.s $(POWER_PERIOD) ns)
	echo "power.tcl stopped on each spoiled SAIF, as it must"
