# Surviving mutants of the sign-off draw, settled by a proof or by a bench run
# Each mutant is a patch in tests/mutants, applied to a copy of the RTL. The rules read SDC and
# RTL_FILES of the Makefile, so this file is included after them. The benches are built for the
# variant of TOP, SRAM and DEFINES (tools/checks.mk).

MUTANTS_BUILD ?= build/mutants
MUTANTS_PATCHES := tests/mutants
MUTANTS_SYNTH = $(MUTANTS_BUILD)/synth/$(TOP)
MUTANTS_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# eqcheck refuses a path through a link, and build may be one. Each variant proves in a folder
# of its own.
mutants_real = $(shell mkdir -p $(MUTANTS_BUILD) && readlink -f $(MUTANTS_BUILD))
mutant_work = $(mutants_real)/proofs/$(TOP)

.PHONY: mutant-proofs mutant-proofs-level mutant-proof-capture mutant-proof-capture-level mutant-proof-room \
	mutant-proof-room-level mutant-proofs-bad mutant-tests mutant-tests-bad

# netlist of the RTL as it stands, the candidate of every proof
$(MUTANTS_SYNTH)/$(TOP).v: $(DESIGN_JSON) $(RTL_FILES) $(SDC) tools/synth.tcl tools/mutant_synth.tcl
	rm -rf $(MUTANTS_SYNTH)
	mkdir -p $(MUTANTS_SYNTH)
	SYNTH_THREADS=$(THREADS) gatesyn tools/mutant_synth.tcl $(MUTANTS_SYNTH) $(TOP) $(SRAM) $(SDC) \
		$(addprefix -define ,$(DEFINES)) $(RTL_FILES) \
		> $(MUTANTS_SYNTH)/synth.log 2>&1 || { tail -n 30 $(MUTANTS_SYNTH)/synth.log; exit 1; }

# mutant_proof NAME HINTS: the netlist against the RTL with tests/mutants/NAME.patch
mutant_proof = tools/mutant_proof.sh $(mutant_work)/$(1) $(THREADS) $(TOP) $(SRAM) $(MUTANTS_SYNTH)/$(TOP).v \
	$(MUTANTS_SYNTH)/stages $(MUTANTS_PATCHES)/$(1).patch $(2) $(addprefix -define ,$(DEFINES)) $(RTL_FILES)

# mutant_bench DIR RTL_FILES..: the testbench in Verilator, as tb/run.sh builds it
mutant_bench = $(bench_variant) && mkdir -p $(1) && verilator --binary --timing -Wno-fatal -j $(THREADS) \
	--timescale 1ns/1ps --top-module hsync_tb -DFUNCTIONAL $(BENCH_DEFINES) +incdir+tb \
	$(MUTANTS_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MUTANTS_SRAM_MODELS)/$(SRAM).v \
	tb/models/sg13g2_slgcp_1.v $(2) tb/hsync_tb.sv \
	--Mdir $(1) -o hsync_tb > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

# mutant_caught NAME TEST [FAILURE] [PLUSARGS]: the bench run +test=TEST PLUSARGS on the RTL with
# tests/mutants/NAME.patch must end on the failure FAILURE (a grep pattern), by default a report
# that differs from the expected one
mutant_caught = rm -rf $(MUTANTS_BUILD)/bench/$(1) && mkdir -p $(MUTANTS_BUILD)/bench/$(1) \
	&& cp -r rtl $(MUTANTS_BUILD)/bench/$(1)/ \
	&& patch -p1 -d $(MUTANTS_BUILD)/bench/$(1) < $(MUTANTS_PATCHES)/$(1).patch > /dev/null \
	&& $(call mutant_bench,$(MUTANTS_BUILD)/bench/$(1)/obj,$(addprefix $(MUTANTS_BUILD)/bench/$(1)/,$(RTL_FILES))); \
	$(MUTANTS_BUILD)/bench/$(1)/obj/hsync_tb +test=$(2) $(4) > $(MUTANTS_BUILD)/bench/$(1)/$(2).log 2>&1; \
	if [ "$$(grep -v '^- ' $(MUTANTS_BUILD)/bench/$(1)/$(2).log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$(1): the $(2) run passed a mutant that changes an output"; exit 1; fi; \
	grep -q 'BENCH FAIL test=$(2) .*: $(or $(3),report [0-9]*: expected)' $(MUTANTS_BUILD)/bench/$(1)/$(2).log \
		|| { tail -n 5 $(MUTANTS_BUILD)/bench/$(1)/$(2).log; \
			echo "$(1): the $(2) run failed, but not with '$(or $(3),report [0-9]*: expected)'"; exit 1; }; \
	echo "$(1): the $(2) run failed, as it must:"; grep -m 1 'BENCH FAIL' $(MUTANTS_BUILD)/bench/$(1)/$(2).log

# The proofs run at both variants whatever LEVEL is given, each with its own netlist and folders.
MUTANT_PROOF_LEVELS := hsync64 hsync_compact

# mutant_levels TARGET: TARGET at each level of MUTANT_PROOF_LEVELS, false if one fails
mutant_levels = status=0; for level in $(MUTANT_PROOF_LEVELS); do \
		$(MAKE) --no-print-directory $(1) LEVEL=$$level || { echo "$(1): failed at level $$level"; status=1; }; \
	done; exit $$status

# load_active stuck at 1 in the tail_load of lane 0, and the consume state stuck at 1 in
# packet_abort: proved equal
mutant-proofs:
	$(call mutant_levels,mutant-proofs-level)

mutant-proofs-level: $(MUTANTS_SYNTH)/$(TOP).v
	$(call mutant_proof,tail_load_active_high,tools/mutant_load_step.lec)
	$(call mutant_proof,packet_abort_consume_high,tools/mutant_packet_front.lec)

# advance stuck at 1 in the capture enable of SRAM 0 (sign-off's mutant 18), not proved. eqcheck
# ends without an answer (exit 2) at both variants, so this target fails and stays out of
# mutant-proofs as a listed miss. No bench run can catch the mutant, which only loads the SRAM 0
# capture register during a hold that a read is waiting out, while nothing reads it.
mutant-proof-capture:
	$(call mutant_levels,mutant-proof-capture-level)

mutant-proof-capture-level: $(MUTANTS_SYNTH)/$(TOP).v
	$(call mutant_proof,capture_advance_high,tools/mutant_capture.lec)

# skid_valid stuck at 0 as the condition of the queue's room (sign-off's mutant 92), not proved.
# eqcheck ends without an answer (exit 2) at hsync64 with tools/mutant_room.lec, so this target
# fails and stays out of mutant-proofs as a listed miss. By reasoning the mutant changes no
# output: the second entry fills only in a held cycle of a turn or a consumed packet, and when
# the engine runs again S0 leaves, so the TREADY input is the same under either condition. The
# two inversions of !accept on that line (mutants 24 and 104) raise s_axis_tready one cycle late,
# 24 after a hold that filled the second entry and 104 after a hold that took a turn's first beat
# at load step 7. The bench checks TREADY's return after a hold, and the stall run catches 24
# (mutant-tests). No bench run reaches 104's case, so it has no target.
mutant-proof-room:
	$(call mutant_levels,mutant-proof-room-level)

mutant-proof-room-level: $(MUTANTS_SYNTH)/$(TOP).v
	$(call mutant_proof,room_skid_valid_low,tools/mutant_room.lec)

# Controls on the line of each proved mutant. On the tail_load line, tail_load at load step 11 in
# both lanes and load_active stuck at 0 in lane 0 change the reports, and the workload run must
# catch each. On the packet_abort line, the consume state stuck at 0 leaves a consumed packet
# that has taken no beat in front, so bist_ready never rises, and the bist run must catch it. On
# the capture enable line, advance inverted for SRAM 0 captures its reads only during holds,
# which the workload run must catch. The same proof must end with a difference that eqcheck
# traces from reset. eqcheck finds those traces only after some minutes, so the controls get a
# larger budget than the proofs. The capture enable control has no such proof, because eqcheck
# found no trace for it within this budget either (exit 2).
MUTANT_CONTROL_BUDGET := 900

# mutant_refuted NAME HINTS: the proof of tests/mutants/NAME.patch ends not equivalent, with a trace
mutant_refuted = if MUTANT_BUDGET=$(MUTANT_CONTROL_BUDGET) $(call mutant_proof,$(1),$(2)); then \
		echo "mutant-proofs-bad: the proof passed $(1), which changes an output"; exit 1; fi; \
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(mutant_work)/$(1)/eqcheck.log \
		|| { echo "mutant-proofs-bad: eqcheck found no difference on $(1) within its budget"; exit 1; }; \
	test -s $(mutant_work)/$(1)/difference.vcd \
		|| { echo "mutant-proofs-bad: eqcheck wrote no trace for $(1)"; exit 1; }; \
	echo "mutant-proofs-bad: eqcheck refuted $(1), as it must:"; \
	grep -o -E 'the designs differ at [^;"]*' $(mutant_work)/$(1)/report.json

mutant-proofs-bad: $(MUTANTS_SYNTH)/$(TOP).v
	$(call mutant_caught,tail_load_late,workload)
	$(call mutant_refuted,tail_load_late,tools/mutant_load_step.lec)
	$(call mutant_caught,tail_load_active_low,workload)
	$(call mutant_refuted,tail_load_active_low,tools/mutant_load_step.lec)
	$(call mutant_caught,packet_abort_consume_low,bist,bist_ready not high)
	$(call mutant_refuted,packet_abort_consume_low,tools/mutant_packet_front.lec)
	$(call mutant_caught,capture_advance_inverted,workload)

# The hold mutants of the product register's enable are caught by the slow sink run, which must
# pass on the RTL as it stands. Sign-off's mutant 24 returns s_axis_tready a cycle late after a
# hold that filled the second entry, which the stall run must catch.
mutant-tests:
	rm -rf $(MUTANTS_BUILD)/bench/rtl
	$(call mutant_bench,$(MUTANTS_BUILD)/bench/rtl,$(RTL_FILES))
	$(MUTANTS_BUILD)/bench/rtl/hsync_tb +test=slowsink > $(MUTANTS_BUILD)/bench/rtl/slowsink.log 2>&1 || true
	grep -v '^- ' $(MUTANTS_BUILD)/bench/rtl/slowsink.log | tail -n 3
	test "$$(grep -v '^- ' $(MUTANTS_BUILD)/bench/rtl/slowsink.log | tail -n 1)" = "BENCH PASS"
	$(call mutant_caught,room_skid_accept_inverted,stall,s_axis_tready still low,+seed=8)

mutant-tests-bad:
	$(call mutant_caught,product_hold_low,slowsink)
	$(call mutant_caught,product_hold_high,slowsink)

# readback gate of unconfigured carriers, caught by the config run
.PHONY: readback-mutants
readback-mutants:
	$(call mutant_caught,readback_gate_removed,config)
	$(call mutant_caught,readback_gate_context,config)
	$(call mutant_caught,readback_gate_inverted,config)
	$(call mutant_caught,readback_gate_upper,config)

# gate of detection by a factor of 1.0 or more, caught by the slow sink run on its low_factor case
.PHONY: detect-mutants
detect-mutants:
	$(call mutant_caught,detect_gate_removed,slowsink)
	$(call mutant_caught,detect_gate_inverted,slowsink)
	$(call mutant_caught,detect_gate_low_bit,slowsink)
	$(call mutant_caught,detect_gate_bit_eight,slowsink)
	$(call mutant_caught,detect_gate_one_lane,slowsink)

# ------------------------------------------------------------------------------------------------
# Clock gates of release 2.1: the gate testbench and the mutants of the gate enables

GATE_TESTS := grant_end called_off called_off_open
BIST_READ_FAILURE := bist_rdata [0-9a-f]*, expected

# gate_bench DIR RTL_FILES.. [SRAM DEFINES]: the gate testbench in Verilator, built like the locked one,
# by default for the variant of TOP
gate_bench = $(bench_variant) && mkdir -p $(1) && verilator --binary --timing -Wno-fatal -j $(THREADS) \
	--timescale 1ns/1ps --top-module hsync_gate_tb -DFUNCTIONAL $(if $(3),$(4),$(BENCH_DEFINES)) +incdir+tb \
	$(MUTANTS_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MUTANTS_SRAM_MODELS)/$(or $(3),$(SRAM)).v \
	tb/models/sg13g2_slgcp_1.v $(2) tb/hsync_gate_tb.sv \
	--Mdir $(1) -o hsync_gate_tb > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

# gate_caught NAME TEST FAILURE: the gate testbench run +test=TEST on the RTL with
# tests/mutants/NAME.patch must end on the failure FAILURE (a grep pattern)
gate_caught = rm -rf $(MUTANTS_BUILD)/gate/$(1) && mkdir -p $(MUTANTS_BUILD)/gate/$(1) \
	&& cp -r rtl $(MUTANTS_BUILD)/gate/$(1)/ \
	&& patch -p1 -d $(MUTANTS_BUILD)/gate/$(1) < $(MUTANTS_PATCHES)/$(1).patch > /dev/null \
	&& $(call gate_bench,$(MUTANTS_BUILD)/gate/$(1)/obj,$(addprefix $(MUTANTS_BUILD)/gate/$(1)/,$(RTL_FILES))); \
	$(MUTANTS_BUILD)/gate/$(1)/obj/hsync_gate_tb +test=$(2) > $(MUTANTS_BUILD)/gate/$(1)/$(2).log 2>&1; \
	if [ "$$(grep -v '^- ' $(MUTANTS_BUILD)/gate/$(1)/$(2).log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$(1): the gate $(2) run passed a mutant that changes an output"; exit 1; fi; \
	grep -q 'BENCH FAIL test=$(2) .*: $(3)' $(MUTANTS_BUILD)/gate/$(1)/$(2).log \
		|| { tail -n 5 $(MUTANTS_BUILD)/gate/$(1)/$(2).log; \
			echo "$(1): the gate $(2) run failed, but not with '$(3)'"; exit 1; }; \
	echo "$(1): the gate $(2) run failed, as it must:"; grep -m 1 'BENCH FAIL' $(MUTANTS_BUILD)/gate/$(1)/$(2).log

# mutant_asserted NAME TEST SCOPE: as mutant_caught, for a mutant that stops every bench run on an
# assertion of the RTL before any report differs. The run must stop on the assertion in SCOPE
# (a grep pattern for its scope under the design).
mutant_asserted = rm -rf $(MUTANTS_BUILD)/bench/$(1) && mkdir -p $(MUTANTS_BUILD)/bench/$(1) \
	&& cp -r rtl $(MUTANTS_BUILD)/bench/$(1)/ \
	&& patch -p1 -d $(MUTANTS_BUILD)/bench/$(1) < $(MUTANTS_PATCHES)/$(1).patch > /dev/null \
	&& $(call mutant_bench,$(MUTANTS_BUILD)/bench/$(1)/obj,$(addprefix $(MUTANTS_BUILD)/bench/$(1)/,$(RTL_FILES))); \
	$(MUTANTS_BUILD)/bench/$(1)/obj/hsync_tb +test=$(2) > $(MUTANTS_BUILD)/bench/$(1)/$(2).log 2>&1; \
	if [ "$$(grep -v '^- ' $(MUTANTS_BUILD)/bench/$(1)/$(2).log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$(1): the $(2) run passed a mutant that changes an output"; exit 1; fi; \
	grep -q 'Assertion failed in hsync_tb\.dut\.$(3)' $(MUTANTS_BUILD)/bench/$(1)/$(2).log \
		|| { tail -n 5 $(MUTANTS_BUILD)/bench/$(1)/$(2).log; \
			echo "$(1): the $(2) run failed, but not on the assertion in $(3)"; exit 1; }; \
	echo "$(1): the $(2) run stopped on an assertion, as it must:"; \
	grep -m 1 'Assertion failed' $(MUTANTS_BUILD)/bench/$(1)/$(2).log

.PHONY: gate-tests gate-guard-bad gate-mutants

# Every run of the gate testbench on the RTL must end on BENCH PASS. The called_off_open run
# failed on 2.1, where a one-cycle bist_en pulse that calls a turn off in the two cycles before
# s_axis_tready rises let the turn's first beat in afterwards. With the 2.2 call-off term at the
# TREADY input it passes, and bist-tests has the directed runs of the fix.
gate-tests:
	rm -rf $(MUTANTS_BUILD)/gate/rtl
	$(call gate_bench,$(MUTANTS_BUILD)/gate/rtl,$(RTL_FILES))
	status=0; for test in $(GATE_TESTS); do \
		log=$(MUTANTS_BUILD)/gate/rtl/$$test.log; \
		$(MUTANTS_BUILD)/gate/rtl/hsync_gate_tb +test=$$test > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			echo "$$test: BENCH PASS"; \
		else \
			echo "$$test: FAIL $$(grep -m 1 'BENCH FAIL\|Assertion failed' $$log)"; status=1; \
		fi; \
	done; exit $$status

# The guard's check on the RTL must stop the called_off run on a parser that keeps a packet
# that the engine calls off.
gate-guard-bad:
	$(call gate_caught,parser_abort_kept,called_off,call-off sign 0 in the parser registers against 1)

# The gate testbench on a gate-level netlist (NETLIST=path): the netlist drives every port, and the
# called_off runs read their stimulus guard from the parser's in_packet and s0_valid registers,
# which the top takes from the netlist's own flip-flops by instance name. Every run must pass.
GATE_NETLIST_BUILD = $(MUTANTS_BUILD)/gate/$@

# gate_netlist_sim DIR: the simulator on the top written into DIR/top
gate_netlist_sim = poppy sim --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL -DHSYNC_NETLIST $(BENCH_DEFINES) \
	+incdir+tb --timescale 1ns/1ps --top hsync_gate_tb $(BIST_NETLIST_MODELS) $(1)/top/$(TOP)_layout.v $(1)/top/$(TOP)_gate_top.sv \
	tb/hsync_gate_tb.sv

# gate_netlist_runs DIR TESTS: each run of TESTS on the top in DIR, a line each into DIR/summary.txt;
# false if one fails
gate_netlist_runs = status=0; rm -f $(1)/summary.txt; for test in $(2); do \
		log=$(1)/$$test.log; \
		$(call gate_netlist_sim,$(1)) +test=$$test > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then \
			echo "$$test: BENCH PASS"; \
		else \
			echo "$$test: FAIL $$(grep -m 1 'BENCH FAIL\|Assertion failed\|%Error\|^ERROR' $$log || echo 'no verdict')"; status=1; \
		fi >> $(1)/summary.txt; \
	done; cat $(1)/summary.txt; test $$status -eq 0

# gate_netlist_top DIR NETLIST OPTIONS: the top of NETLIST into DIR/top
gate_netlist_top = rm -rf $(1) && mkdir -p $(1) \
	&& python3 scripts/gate_netlist_top.py --netlist $(2) --top $(TOP) --out $(1)/top $(3)

gate_netlist_given = $(bench_variant); test -n "$(NETLIST)" || { echo "give the netlist as NETLIST=path"; exit 1; }; \
	test -s "$(NETLIST)" || { echo "no netlist $(NETLIST)"; exit 1; }

gate-netlist:
	$(gate_netlist_given)
	$(call gate_netlist_top,$(GATE_NETLIST_BUILD),$(NETLIST),)
	$(call gate_netlist_runs,$(GATE_NETLIST_BUILD),$(GATE_TESTS))

# Three spoiled inputs. With bist_ready held low at the top the grant never comes, and the
# grant_end run must fail. With in_packet read as 0 the guard sees no call-off, and both
# called_off runs must fail on it. A netlist whose in_packet register has another instance name
# must stop the script before any run.
GATE_GUARD_FAILURE := no bist_en pulse came while a turn had started without a beat

gate-netlist-bad:
	$(gate_netlist_given)
	$(call gate_netlist_top,$(GATE_NETLIST_BUILD)/ready,$(NETLIST),--spoil-output bist_ready)
	if ( $(call gate_netlist_runs,$(GATE_NETLIST_BUILD)/ready,grant_end) ) > /dev/null 2>&1; then \
		cat $(GATE_NETLIST_BUILD)/ready/summary.txt; \
		echo "the gate testbench passed a netlist with bist_ready held low"; exit 1; fi
	grep -q '^grant_end: FAIL' $(GATE_NETLIST_BUILD)/ready/summary.txt
	echo "the grant_end run failed the netlist with bist_ready held low, as it must:"
	cat $(GATE_NETLIST_BUILD)/ready/summary.txt
	$(call gate_netlist_top,$(GATE_NETLIST_BUILD)/guard,$(NETLIST),--spoil-probe in_packet)
	( $(call gate_netlist_runs,$(GATE_NETLIST_BUILD)/guard,called_off called_off_open) ) > /dev/null 2>&1 || true
	for test in called_off called_off_open; do \
		grep -q "^$$test: FAIL BENCH FAIL test=$$test .*: $(GATE_GUARD_FAILURE)" $(GATE_NETLIST_BUILD)/guard/summary.txt \
			|| { cat $(GATE_NETLIST_BUILD)/guard/summary.txt; \
				echo "the $$test run did not fail on its guard with in_packet read as 0"; exit 1; }; \
	done
	echo "the called_off runs failed on their guard with in_packet read as 0, as they must:"
	cat $(GATE_NETLIST_BUILD)/guard/summary.txt
	mkdir -p $(GATE_NETLIST_BUILD)/renamed
	sed 's/\\u_input\.in_packet\$$/\\u_input.in_packet_renamed$$/' $(NETLIST) > $(GATE_NETLIST_BUILD)/renamed/netlist.v
	! grep -q '\\u_input\.in_packet\$$' $(GATE_NETLIST_BUILD)/renamed/netlist.v
	if python3 scripts/gate_netlist_top.py --netlist $(GATE_NETLIST_BUILD)/renamed/netlist.v --top $(TOP) \
		--out $(GATE_NETLIST_BUILD)/renamed/top > $(GATE_NETLIST_BUILD)/renamed/script.log 2>&1; then \
		echo "gate_netlist_top.py wrote a top without the in_packet register"; exit 1; fi
	grep -q 'instances named .*in_packet.*not one' $(GATE_NETLIST_BUILD)/renamed/script.log
	echo "the script stopped on the renamed register, as it must:"; cat $(GATE_NETLIST_BUILD)/renamed/script.log
	rm $(GATE_NETLIST_BUILD)/renamed/netlist.v

.PHONY: gate-netlist gate-netlist-bad

# Each mutant of the gate enables must be caught by one run. Two mutants change only what the
# locked bench never drives, a strobe in the last cycle of a BIST grant and a turn called off
# by a one-cycle bist_en pulse, and the gate testbench catches those. Two others stop every
# locked bench run on an RTL assertion first.
gate-mutants:
	$(call mutant_caught,power_flags_no_start,workload)
	$(call mutant_caught,power_flags_no_turn_end,errors,report [0-9]*: expected,+seed=2)
	$(call mutant_caught,power_flags_no_decide,workload)
	$(call gate_caught,power_flags_no_abort,called_off,report [0-9]*: expected)
	$(call mutant_caught,power_flags_no_clear,config)
	$(call mutant_asserted,power_context_closed,workload,u_swap\.tail_row_of_turn)
	$(call mutant_caught,power_context_late,workload)
	$(call mutant_caught,power_context_short,workload)
	$(call mutant_caught,power_context_no_final,workload)
	$(call mutant_caught,power_data_closed,workload)
	$(call mutant_caught,power_data_no_turn_end,workload)
	$(call mutant_caught,power_data_no_word,workload)
	$(call mutant_asserted,power_data_no_state,workload,u_lock:)
	$(call mutant_caught,power_data_no_config,workload)
	$(call mutant_caught,power_bus_closed,resets,$(BIST_READ_FAILURE))
	$(call gate_caught,power_bus_no_request,grant_end,$(BIST_READ_FAILURE))
	$(call mutant_caught,power_output_closed,resets,$(BIST_READ_FAILURE))
