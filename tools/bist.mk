# Directed runs of bist_en against the start of a packet (tb/hsync_bist_tb.sv), on the RTL, on the
# 2.1 RTL, on a gate-level netlist, and on the mutants of the 2.2 TREADY term on the call-off.
# Include it after tools/mutants.mk, whose SRAM models, gate bench, variant and RTL_FILES it uses.
# The 2.1 runs are of hsync alone, whatever variant TOP names.

BIST_BUILD ?= build/bist
BIST_THREADS ?= 4
BIST_RELEASE21_COMMIT := 9313099
BIST_PORT_TESTS := turn_window config_window readback_window unconfigured_window keep_path first_last_beat \
	back_to_back hold_window grant_pulse reset_window
# these four also read the SRAM rows back after a grant at the end of each trial
BIST_TESTS := $(BIST_PORT_TESTS) hold_start_turn hold_start_config hold_start_load reset_reoffer

# Runs that fail on the 2.1 RTL and netlist. In each, a one-cycle bist_en pulse comes while a
# packet's first beat waits in the two cycles before s_axis_tready rises for it, and 2.1 raises
# s_axis_tready in the second cycle after the pulse and takes the beat:
#   turn_window          a live turn of a carrier with a cleared context
#   config_window        a configuration packet, pulsed in its start cycle or the next
#   readback_window      a readback request, likewise
#   unconfigured_window  turns of unconfigured and out-of-range carriers and a reserved packet
#   keep_path            a turn of a carrier whose context is valid, on the keep and load paths
#   back_to_back         a turn that starts in the write-back of the turn before
#   hold_window          a turn started in the write-back of a one-beat turn, around a full report buffer
#   grant_pulse          a packet offered during a grant, when bist_en falls for one to six cycles
#   hold_start_turn      a turn started after a hold that began behind a readback or a one-beat turn,
#                        or called off in its load in the cycles before that hold
#   hold_start_config    a configuration or readback started after such a hold
#   hold_start_load      a turn called off at the end of its context load, behind a 31-beat turn
#                        whose length error starts a hold in the cycle of its first beat (the
#                        earlier load cycles pass on 2.1)
# first_last_beat, reset_window and reset_reoffer put no pulse before a packet's first beat and pass
# on 2.1.
BIST_E3_RUNS := turn_window config_window readback_window unconfigured_window keep_path back_to_back \
	hold_window grant_pulse hold_start_turn hold_start_config hold_start_load
BIST_E3_FAILURE := BENCH FAIL test=[a-z_]* cycle=[0-9]*: s_axis_tready high 2 cycles after bist_en with the first beat

# gate-level netlist for bist-netlist and bist-netlist-21
NETLIST ?=
BIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_NETLIST_MODELS = $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BIST_KIT)/sg13g2_sram/verilog/$(SRAM).v
BIST_NETLIST_SIM = poppy sim --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) -nospecify -DFUNCTIONAL \
	$(BENCH_DEFINES) +incdir+tb --timescale 1ns/1ps --top hsync_bist_tb $(BIST_NETLIST_MODELS)
BIST_21_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: bist-tests bist-tests-other bist-tests-21 bist-netlist bist-netlist-21 bist-mutants bist-mutant-proof \
	bist-faults

# bist_bench DIR OPTIONS RTL_FILES.. [SRAM DEFINES]: the testbench in Verilator, built like the gate
# testbench, by default for the variant of TOP
bist_bench = $(bench_variant) && mkdir -p $(1) && verilator --binary --timing $(2) -Wno-fatal -j $(BIST_THREADS) \
	--timescale 1ns/1ps --top-module hsync_bist_tb -DFUNCTIONAL $(if $(4),$(5),$(BENCH_DEFINES)) +incdir+tb \
	$(MUTANTS_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MUTANTS_SRAM_MODELS)/$(or $(4),$(SRAM)).v \
	tb/models/sg13g2_slgcp_1.v $(3) tb/hsync_bist_tb.sv \
	--Mdir $(1) -o hsync_bist_tb > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

# bist_runs DIR COMMAND: each run of BIST_TESTS as COMMAND +test=NAME, a line each into
# DIR/summary.txt; ends false if any run fails
bist_runs = status=0; rm -f $(1)/summary.txt; for test in $(BIST_TESTS); do \
		log=$(1)/$$test.log; start=$$(date +%s%N); \
		$(2) +test=$$test > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then \
			echo "$$test: BENCH PASS ($$milliseconds ms)"; \
		else \
			echo "$$test: FAIL $$(grep -m 1 'BENCH FAIL\|Assertion failed\|%Error\|^ERROR' $$log || echo 'no verdict')"; status=1; \
		fi >> $(1)/summary.txt; \
	done; cat $(1)/summary.txt; test $$status -eq 0

# bist_e3_only DIR LABEL: the summary in DIR shows each run of BIST_E3_RUNS failing on
# BIST_E3_FAILURE and every other run passing
bist_e3_only = status=0; for test in $(BIST_TESTS); do \
		line=$$(grep "^$$test: " $(1)/summary.txt); \
		if echo " $(BIST_E3_RUNS) " | grep -q " $$test "; then \
			echo "$$line" | grep -q -E "^$$test: FAIL $(BIST_E3_FAILURE)" \
				|| { echo "$(2): $$test must fail on the E3 call-off: $$line"; status=1; }; \
		else \
			echo "$$line" | grep -q "^$$test: BENCH PASS" || { echo "$(2): $$test must pass: $$line"; status=1; }; \
		fi; \
	done; test $$status -eq 0 && echo "$(2): the runs of E3 fail and the others pass, as they must"

# Every run on the RTL as it stands must pass.
bist-tests:
	rm -rf $(BIST_BUILD)/rtl
	$(call bist_bench,$(BIST_BUILD)/rtl,,$(RTL_FILES))
	$(call bist_runs,$(BIST_BUILD)/rtl,$(BIST_BUILD)/rtl/hsync_bist_tb)

# the variant that TOP does not name: hsync beside hsync64, and hsync64 beside hsync
BIST_OTHER_TOP := $(if $(filter HSYNC64,$(DEFINES)),hsync,hsync64)
BIST_OTHER_SRAM := $(if $(filter HSYNC64,$(DEFINES)),RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
BIST_OTHER_DEFINES := $(if $(filter HSYNC64,$(DEFINES)),,-DHSYNC64)

bist-tests-other:
	rm -rf $(BIST_BUILD)/rtl-$(BIST_OTHER_TOP)
	$(call bist_bench,$(BIST_BUILD)/rtl-$(BIST_OTHER_TOP),,$(RTL_FILES),$(BIST_OTHER_SRAM),$(BIST_OTHER_DEFINES))
	$(call bist_runs,$(BIST_BUILD)/rtl-$(BIST_OTHER_TOP),$(BIST_BUILD)/rtl-$(BIST_OTHER_TOP)/hsync_bist_tb)

bist-tests-21: THREADS := $(BIST_THREADS)

# The same runs on the 2.1 RTL, built without the RTL's assertions so that each failure is the
# testbench's own, as on a netlist. The gate testbench's called_off_open run must fail there too.
bist-tests-21:
	git cat-file -e $(BIST_RELEASE21_COMMIT)^{commit} \
		|| { echo "bist-tests-21: commit $(BIST_RELEASE21_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(BIST_BUILD)/2.1
	mkdir -p $(BIST_BUILD)/2.1
	git archive $(BIST_RELEASE21_COMMIT) rtl | tar -x -C $(BIST_BUILD)/2.1
	$(call bist_bench,$(BIST_BUILD)/2.1/obj,--no-assert,$(addprefix $(BIST_BUILD)/2.1/,$(RTL_FILES)),$(BIST_21_SRAM),)
	$(call bist_runs,$(BIST_BUILD)/2.1/obj,$(BIST_BUILD)/2.1/obj/hsync_bist_tb) || true
	$(call bist_e3_only,$(BIST_BUILD)/2.1/obj,bist-tests-21)
	$(call gate_bench,$(BIST_BUILD)/2.1/gate,$(addprefix $(BIST_BUILD)/2.1/,$(RTL_FILES)),$(BIST_21_SRAM),)
	$(BIST_BUILD)/2.1/gate/hsync_gate_tb +test=called_off_open > $(BIST_BUILD)/2.1/gate/called_off_open.log 2>&1; \
	if [ "$$(grep -v '^- ' $(BIST_BUILD)/2.1/gate/called_off_open.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "bist-tests-21: the gate testbench's called_off_open run passed on the 2.1 RTL"; exit 1; fi; \
	echo "called_off_open on 2.1: $$(grep -m 1 'BENCH FAIL\|Assertion failed' $(BIST_BUILD)/2.1/gate/called_off_open.log)"

# bist_netlist DIR: every run on NETLIST in the simulator, with the cell and SRAM models
bist_netlist = $(bench_variant); test -n "$(NETLIST)" || { echo "give the netlist as NETLIST=path"; exit 1; }; \
	test -s "$(NETLIST)" || { echo "no netlist $(NETLIST)"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1); \
	$(call bist_runs,$(1),$(BIST_NETLIST_SIM) $(abspath $(NETLIST)) tb/hsync_bist_tb.sv)

bist-netlist:
	$(call bist_netlist,$(BIST_BUILD)/netlist)

# passes only when the runs fail on the netlist as on the 2.1 RTL, which is of hsync
bist-netlist-21: override TOP := hsync
bist-netlist-21: override SRAM := $(BIST_21_SRAM)
bist-netlist-21: override DEFINES :=
bist-netlist-21:
	$(call bist_netlist,$(BIST_BUILD)/netlist-21) || true
	$(call bist_e3_only,$(BIST_BUILD)/netlist-21,bist-netlist-21)

# bist_caught NAME TEST FAILURE: the run +test=TEST on the RTL with tests/mutants/NAME.patch, built
# without the RTL's assertions, must end on the failure FAILURE (a grep pattern)
bist_caught = rm -rf $(BIST_BUILD)/mutants/$(1) && mkdir -p $(BIST_BUILD)/mutants/$(1) \
	&& cp -r rtl $(BIST_BUILD)/mutants/$(1)/ \
	&& patch -p1 -d $(BIST_BUILD)/mutants/$(1) < $(MUTANTS_PATCHES)/$(1).patch > /dev/null \
	&& $(call bist_bench,$(BIST_BUILD)/mutants/$(1)/obj,--no-assert,$(addprefix $(BIST_BUILD)/mutants/$(1)/,$(RTL_FILES))); \
	$(BIST_BUILD)/mutants/$(1)/obj/hsync_bist_tb +test=$(2) > $(BIST_BUILD)/mutants/$(1)/$(2).log 2>&1; \
	if [ "$$(grep -v '^- ' $(BIST_BUILD)/mutants/$(1)/$(2).log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$(1): the $(2) run passed a mutant that changes an output"; exit 1; fi; \
	grep -q -E 'BENCH FAIL test=$(2) .*: $(3)' $(BIST_BUILD)/mutants/$(1)/$(2).log \
		|| { tail -n 5 $(BIST_BUILD)/mutants/$(1)/$(2).log; \
			echo "$(1): the $(2) run failed, but not with '$(3)'"; exit 1; }; \
	echo "$(1): the $(2) run failed, as it must:"; grep -m 1 'BENCH FAIL' $(BIST_BUILD)/mutants/$(1)/$(2).log

# Mutants of the call-off term, written by scripts/bist_mutants.py. Four give back the 2.1
# TREADY in the cycle after a call-off, and three stop every packet or let beats in at any time.
# bist_term_advance, the term taken only with advance high, is equivalent, since the TREADY input
# is already low in every cycle with advance low: eqcheck proves it (bist-mutant-proof).
bist-mutants:
	$(call bist_caught,bist_term_dropped,config_window,s_axis_tready high 2 cycles after bist_en with the first beat)
	$(call bist_caught,bist_term_enable,unconfigured_window,s_axis_tready high 2 cycles after bist_en with the first beat)
	$(call bist_caught,bist_term_start,keep_path,s_axis_tready high 2 cycles after bist_en with the first beat)
	$(call bist_caught,bist_term_late,hold_window,s_axis_tready high 2 cycles after bist_en with the first beat)
	$(call bist_caught,bist_term_untouched,first_last_beat,beat 0 of the configuration .* not taken in 300 cycles)
	$(call bist_caught,bist_term_inverted,turn_window,beat 0 of the configuration .* not taken in 300 cycles)
	$(call bist_caught,bist_term_or,grant_pulse,s_axis_tready high while bist_ready is high)

bist-mutant-proof: $(MUTANTS_SYNTH)/$(TOP).v
	$(call mutant_proof,bist_term_advance,tools/mutant_bist_term.lec)

# bist_fault NAME RUNS FAILURE: every run on the RTL with tests/faults/NAME.patch, built without the
# RTL's assertions. Each run of RUNS must end on the failure FAILURE (a grep pattern), and every run
# of BIST_PORT_TESTS must pass, so the fault lies in a case that only the row-reading runs reach.
bist_fault = rm -rf $(BIST_BUILD)/faults/$(1) && mkdir -p $(BIST_BUILD)/faults/$(1) \
	&& cp -r rtl $(BIST_BUILD)/faults/$(1)/ \
	&& patch -p1 -d $(BIST_BUILD)/faults/$(1) < tests/faults/$(1).patch > /dev/null \
	&& $(call bist_bench,$(BIST_BUILD)/faults/$(1)/obj,--no-assert,$(addprefix $(BIST_BUILD)/faults/$(1)/,$(RTL_FILES))); \
	$(call bist_runs,$(BIST_BUILD)/faults/$(1)/obj,$(BIST_BUILD)/faults/$(1)/obj/hsync_bist_tb); \
	status=0; for test in $(BIST_PORT_TESTS); do \
		grep -q "^$$test: BENCH PASS" $(BIST_BUILD)/faults/$(1)/obj/summary.txt \
			|| { echo "$(1): $$test must pass: $$(grep "^$$test: " $(BIST_BUILD)/faults/$(1)/obj/summary.txt)"; status=1; }; \
	done; \
	for test in $(2); do \
		line=$$(grep "^$$test: " $(BIST_BUILD)/faults/$(1)/obj/summary.txt); \
		echo "$$line" | grep -q -E "^$$test: FAIL BENCH FAIL test=$$test .*: $(3)" \
			|| { echo "$(1): $$test must fail with '$(3)': $$line"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "$(1): $(strip $(2)) failed, as they must, and every port-only run passed:" \
		&& grep -h -m 1 'BENCH FAIL' $(addprefix $(BIST_BUILD)/faults/$(1)/obj/,$(addsuffix .log,$(2)))

# Planted faults in the cases that the row-reading runs add (tests/faults): a grant met by a hold
# leaves the carriers configured, the state row's ring phase stands still, the report buffer's
# count of stored entries keeps its value through a reset, and a context load steps on through a
# hold that starts in its first steps.
bist-faults:
	$(call bist_fault,grant_clear_hold,hold_start_turn hold_start_config,report: expected [0-9a-f]*. got)
	$(call bist_fault,state_ring_phase,hold_start_turn hold_start_config hold_start_load reset_reoffer,row [0-9]* of SRAM 4: expected)
	$(call bist_fault,report_stored_reset,reset_reoffer,report 0* not expected)
	$(call bist_fault,load_step_hold,hold_start_load,report: expected [0-9a-f]*. got)
