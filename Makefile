# HSYNC build

# Release 4.0 (HSYNC64) is laid out by the flow at level hsync64, so the final layout is
# build/flow's. Releases 1.0 to 3.0 are rebuilt from their commits (make releases).
FINAL_FLOW := build/flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

SYNTH := build/synth
FLOW := build/flow
SDC := constraints/hsync.sdc
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Level of the layout: its top, SRAM, period, design, outline, pin table and placement density
# (flow/level_*.tcl). The default is release 4.0's, HSYNC64; LEVEL=hsync_compact and
# LEVEL=hsync_160 lay the 40-carrier hsync out on the outlines of 3.0 and 2.x.
LEVEL ?= hsync64
export HSYNC_LEVEL := $(LEVEL)
LEVEL_SETTINGS := flow/level_$(LEVEL).tcl
level_value = $(strip $(subst {,,$(subst },,$(shell sed -n 's/^set $(1) //p' $(LEVEL_SETTINGS)))))
TOP := $(call level_value,top)
SRAM := $(call level_value,sram_master)
DESIGN_JSON := $(call level_value,design_json)
DEFINES := $(call level_value,defines)
FUNC_PERIOD := $(call level_value,func_period)
LEVEL_PINS := flow/$(call level_value,pins_table)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
NETLIST_FILE := $(SYNTH)/$(TOP).v
PICTURE_FILE := doc/images/$(TOP)_placed.png

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth floorplan scan pdn global stitch place picture congestion slews check-floorplan \
	check-floorplan-bad ci-flow ci-checks equivalence early clean FORCE ci ci-signoff ci-model \
	correlation sram-inputs

all: gds picture check-floorplan

# A stage's sum holds the hash of its scripts and of the stage before, and is rewritten only when
# that changes, so stages rerun on new contents and never on new dates alone.
content_sum = @mkdir -p $(@D); cat $(1) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# spare_count DATABASE: the spare cells of a saved stage, as placed and none in use
spare_count = FLOW_BUILD=$(FLOW) SPARE_STAGE=$(1) $(LAYOUT) scripts/spare_count.tcl > $(FLOW)/spares_$(1).log 2>&1 \
		|| { tail -n 5 $(FLOW)/spares_$(1).log; exit 1; }; \
	grep '^spares' $(FLOW)/spares_$(1).log

# run_stage SCRIPT LOG: one layout stage, stopped by a constraint that matches nothing
run_stage = $(LAYOUT) flow/$(1).tcl > $(FLOW)/$(2).log 2>&1 || { tail -n 30 $(FLOW)/$(2).log; exit 1; }; \
	if grep -E '$(NO_MATCH_PATTERN)' $(FLOW)/$(2).log; then echo "$(2): a constraint matches nothing"; exit 1; fi

# synthesis, at the level's period, of its top with its SRAM and defines. The design JSON's
# bench entries do not reach synthesis, so only its list of RTL files counts.
$(SYNTH)/inputs.sum: FORCE
	@mkdir -p $(@D)
	{ echo $(FUNC_PERIOD) $(TOP) $(SRAM) $(DEFINES) $(RTL_FILES); \
		cat $(RTL_FILES) $(SDC) tools/synth.tcl tools/synth_summary.py; } \
		| sha256sum > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST_FILE): $(SYNTH)/inputs.sum
	rm -rf $(SYNTH)/stages
	HSYNC_FUNC_PERIOD=$(FUNC_PERIOD) $(SYNTHESIS) $(SYNTH) $(TOP) $(SRAM) $(SDC) $(addprefix -define ,$(DEFINES)) \
		$(RTL_FILES) > $(SYNTH)/synth.log 2>&1 || { tail -n 30 $(SYNTH)/synth.log; exit 1; }
	if grep -E '$(NO_MATCH_PATTERN)' $(SYNTH)/synth.log; then echo "synthesis: a constraint matches nothing"; exit 1; fi
	python3 tools/synth_summary.py $(SYNTH)/cells.rpt $(SYNTH)/results.rpt $(TOP) > $(SYNTH)/summary.rpt
	cat $(SYNTH)/summary.rpt

synth: $(NETLIST_FILE)

# layout stages
$(FLOW)/floorplan.sum: $(SYNTH)/inputs.sum FORCE
	$(call content_sum,$< flow/settings.tcl flow/floorplan.tcl $(LEVEL_SETTINGS) $(LEVEL_PINS))
$(FLOW)/scan.sum: $(FLOW)/floorplan.sum FORCE
	$(call content_sum,$< flow/scan_insert.tcl)
$(FLOW)/pdn.sum: $(FLOW)/scan.sum FORCE
	$(call content_sum,$< flow/pdn.tcl)
$(FLOW)/global.sum: $(FLOW)/pdn.sum FORCE
	$(call content_sum,$< flow/place.tcl)
$(FLOW)/stitch.sum: $(FLOW)/global.sum FORCE
	$(call content_sum,$< flow/scan_stitch.tcl)
$(FLOW)/placed.sum: $(FLOW)/stitch.sum FORCE
	$(call content_sum,$< flow/detail_place.tcl flow/report_timing.tcl flow/timing_paths.tcl \
		flow/spare_cells.tcl flow/spare_check.tcl scripts/spare_count.tcl)

$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.sum | $(NETLIST_FILE)
	$(call run_stage,floorplan,1_floorplan)
	cat $(FLOW)/floorplan.rpt
$(FLOW)/2_scan.odb: $(FLOW)/scan.sum | $(FLOW)/1_floorplan.odb
	$(call run_stage,scan_insert,2_scan)
$(FLOW)/3_pdn.odb: $(FLOW)/pdn.sum | $(FLOW)/2_scan.odb
	$(call run_stage,pdn,3_pdn)
$(FLOW)/4_global.odb: $(FLOW)/global.sum | $(FLOW)/3_pdn.odb
	$(call run_stage,place,4_global)
$(FLOW)/5_stitch.odb: $(FLOW)/stitch.sum | $(FLOW)/4_global.odb
	$(call run_stage,scan_stitch,5_stitch)
	cat $(FLOW)/scan_chains.rpt
$(FLOW)/6_placed.odb: $(FLOW)/placed.sum | $(FLOW)/5_stitch.odb
	$(call run_stage,detail_place,6_placed)
	$(call spare_count,6_placed)
	sed -n '1,12p' $(FLOW)/placed_timing.rpt

floorplan: $(FLOW)/1_floorplan.odb
scan: $(FLOW)/2_scan.odb
pdn: $(FLOW)/3_pdn.odb
global: $(FLOW)/4_global.odb
stitch: $(FLOW)/5_stitch.odb
place: $(FLOW)/6_placed.odb

# congestion estimate by a trial global route, not saved
$(FLOW)/congestion.log: $(FLOW)/placed.sum flow/congestion.tcl flow/settings_backend.tcl | $(FLOW)/6_placed.odb
	$(call run_stage,congestion,congestion)
	grep -E 'overflow|Overflow|GRT-' $(FLOW)/congestion.log | tail -n 20

congestion: $(FLOW)/congestion.log

# The placed cells coloured by unit, with the overflow of the congestion estimate in red
CONGESTION_MAP := doc/images/$(TOP)_congestion.png

$(CONGESTION_MAP): $(FLOW)/congestion.log scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(FLOW)/placed.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PLATFORM)/lef/$(SRAM).lef --congestion $(FLOW)/congestion.rpt --width 800 --out $@

congestion-map: $(CONGESTION_MAP)

.PHONY: congestion-map

# picture for the README, cut to 16 colours to keep it small
$(PICTURE_FILE): $(FLOW)/placed.sum flow/picture.tcl | $(FLOW)/6_placed.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
		|| { tail -n 20 $(FLOW)/picture.log; exit 1; }
	mkdir -p $(@D)
	convert $(FLOW)/placed_picture.png -colors 16 $@

picture: $(PICTURE_FILE)

# nets over 1 ns of slew at placement, after the tree and at global route
slews: $(FLOW)/8_grt.odb
	for stage in 6_placed 7_cts 8_grt; do \
		SLEW_STAGE=$$stage $(LAYOUT) scripts/slew_report.tcl > $(FLOW)/slew_$$stage.log 2>&1 \
			|| { tail -n 20 $(FLOW)/slew_$$stage.log; exit 1; }; \
		sed -n '1,5p' $(FLOW)/slew_$$stage.rpt; \
	done

# floorplan and scan targets
check-floorplan: $(FLOW)/6_placed.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(FLOW)/placed.def --start-def $(FLOW)/2_scan.def

# The check must fail on a placement with SRAM 3 turned to R180, a sample pin moved east and the
# die one site wider.
check-floorplan-bad: $(FLOW)/6_placed.odb
	mkdir -p $(FLOW)/bad
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(FLOW)/placed.def --start-def $(FLOW)/2_scan.def \
		--spoil $(FLOW)/bad/placed.def
	if python3 scripts/check_floorplan.py --level $(LEVEL) --def $(FLOW)/bad/placed.def --start-def $(FLOW)/2_scan.def \
		> $(FLOW)/bad/check.log 2>&1; then cat $(FLOW)/bad/check.log; echo "check_floorplan passed a bad placement"; exit 1; fi
	grep -q 'FAIL orientation' $(FLOW)/bad/check.log
	grep -q 'FAIL pin side' $(FLOW)/bad/check.log
	grep -q 'FAIL outline die:' $(FLOW)/bad/check.log
	echo "check_floorplan failed the bad placement, as it must:"; grep FAIL $(FLOW)/bad/check.log

# A level's pin table, written by rule from release 1.2's (the compact level's by default).
# The 2.x outline is that of the 256x64 SRAMs, whatever the level's SRAM.
PINS_SOURCE_LEVEL := flow/level_hsync_160.tcl
PINS_SOURCE_SRAM := $(strip $(shell sed -n 's/^set sram_master //p' $(PINS_SOURCE_LEVEL)))
pin_rule = python3 scripts/pin_rule.py --source flow/pins_release12.tsv --source-level $(PINS_SOURCE_LEVEL) \
	--level $(LEVEL_SETTINGS) --settings flow/settings.tcl --sram-lef $(PLATFORM)/lef/$(SRAM).lef \
	--source-sram-lef $(PLATFORM)/lef/$(PINS_SOURCE_SRAM).lef --out $(1)

pins-rule:
	$(call pin_rule,$(LEVEL_PINS))

# The committed table must be the rule's output.
pins-rule-check:
	mkdir -p build/pins-rule
	$(call pin_rule,build/pins-rule/$(notdir $(LEVEL_PINS)))
	diff build/pins-rule/$(notdir $(LEVEL_PINS)) $(LEVEL_PINS) \
		|| { echo "$(LEVEL_PINS) is not the rule's output: make pins-rule LEVEL=$(LEVEL)"; exit 1; }

.PHONY: pins-rule pins-rule-check

# Flow against sign-off at the worst endpoints, and the slowest stage into each input of SRAMs 0
# to 3, on the final layout; the first needs a sign-off run of that layout.
CORRELATION_SIGNOFF ?= build/signoff-full

correlation: $(FINAL_FLOW)/final.odb
	python3 scripts/correlate_timing.py --flow $(FINAL_FLOW)/final_endpoints.tsv \
		--signoff $(CORRELATION_SIGNOFF) --out $(FINAL_FLOW)/correlation.rpt

sram-inputs: $(FINAL_FLOW)/final.odb
	SRAM_DB=$(FINAL_FLOW)/final.odb SRAM_SPEF=$(FINAL_FLOW)/final.spef SRAM_OUT=$(FINAL_FLOW)/sram_inputs.tsv \
		$(LAYOUT) scripts/sram_inputs.tcl > $(FINAL_FLOW)/sram_inputs.log 2>&1 \
		|| { tail -n 20 $(FINAL_FLOW)/sram_inputs.log; exit 1; }
	sort -t "$$(printf '\t')" -k6 -g -r $(FINAL_FLOW)/sram_inputs.tsv > $(FINAL_FLOW)/sram_inputs.rpt
	sed -n '1,8p' $(FINAL_FLOW)/sram_inputs.rpt

# Worst slack of each port class in mode func, at the slow and fast corners, on a sign-off run's
# parasitics and constraints of the final layout; a report, judged by no limit of its own
PORTS_SIGNOFF ?= build/signoff-full

port-slacks: $(FINAL_FLOW)/final.odb
	for corner in slow fast; do \
		PORTS_SIGNOFF=$(PORTS_SIGNOFF) PORTS_CORNER=$$corner PORTS_SRAM=$(SRAM) PORTS_DEF=$(FINAL_FLOW)/final.def \
			PORTS_OUT=$(FINAL_FLOW)/port_slacks_$$corner.rpt openroad -no_init -no_splash -threads 4 \
			-exit scripts/port_slacks.tcl > $(FINAL_FLOW)/port_slacks_$$corner.log 2>&1 \
			|| { tail -n 10 $(FINAL_FLOW)/port_slacks_$$corner.log; exit 1; }; \
	done
	cat $(FINAL_FLOW)/port_slacks_slow.rpt; tail -n +2 $(FINAL_FLOW)/port_slacks_fast.rpt

.PHONY: port-slacks

# CI: the flow through placement, its checks, equivalence with the RTL and sign-off before routing
ci-checks: $(FLOW)/6_placed.odb
	$(call run_stage,ci_checks,ci_checks)
	cat $(FLOW)/ci_checks.rpt

equivalence: $(FLOW)/6_placed.odb
	$(EQUIVALENCE) $(shell readlink -f build)/flow/equivalence $(TOP) $(SRAM) $(FLOW)/placed_func.v $(SYNTH)/stages \
		$(addprefix -define ,$(DEFINES)) $(RTL_FILES)

early: $(FLOW)/6_placed.odb
	$(SIGNOFF_EARLY) $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def --out $(FLOW)/early

ci-flow: ci-checks check-floorplan check-floorplan-bad equivalence early

# landing checks: sign-off on the sources, the model's own tests, and the flow through placement
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff ci-model hold-check hold-check-bad ci-checks check-floorplan check-floorplan-bad \
	equivalence early mutant-proofs mutant-tests pins-rule-check

ci-signoff:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH) $(FLOW) $(RELEASE12) $(RELEASE20) $(RELEASE22) $(RELEASE30) $(RELEASE40) $(PATCH_CHECK)

FORCE:

# the back end, from the placed database to GDS, and the full sign-off
include tools/backend.mk

# ------------------------------------------------------------------------------------------------
# Releases 1.0 to 2.0, rebuilt from their commits

# Release 1.2 is a metal-only ECO on the 1.1 layout, which is an ECO on the 1.0 layout. Each is
# built from the files of its own release commit: the 1.2 tree builds the 1.1 tree inside it,
# which builds the 1.0 tree in turn, and all three final DEFs must equal those of runs 11 to 13
# to the byte. The nested builds read this clone's history through GIT_DIR.
BASE_COMMIT := 56b68bf206469bd8f97e1c404ac38b4aa5d0fdc6
RELEASE11_COMMIT := cfbe10d8191daa2a52d0a20f14ed7d7a15924882
RELEASE12_COMMIT := 45c206dd51d9f548478e13c69a8806266eabe2fc
RELEASE12 := build/release12
RELEASE12_TREE := $(RELEASE12)/tree
RELEASE11_DEF := $(RELEASE12_TREE)/build/release11/tree/build/eco/final.def
RELEASE10_DEF := $(RELEASE12_TREE)/build/release11/tree/build/base/tree/build/flow/final.def
GIT_DIR_ABSOLUTE = $(shell git rev-parse --absolute-git-dir)

# same_def DEF CHECKSUM LABEL: the DEF's sha256 is the one recorded
same_def = if [ "$$(sha256sum < $(1) | cut -d ' ' -f 1)" != "$$(cut -d ' ' -f 1 $(2))" ]; then \
		echo "$(3): the rebuilt final DEF differs from $(2)"; exit 1; fi; \
	echo "$(3): final DEF equal to $(2), $$(cut -c 1-12 $(2))"

.PHONY: release12

$(RELEASE12)/release.sum: FORCE
	@mkdir -p $(@D)
	{ echo $(RELEASE12_COMMIT); cat runs/11_release_def.sha256 runs/12_release_def.sha256 \
		runs/13_release_def.sha256; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE12_TREE)/build/eco_metal/final.gds: $(RELEASE12)/release.sum
	for commit in $(RELEASE12_COMMIT) $(RELEASE11_COMMIT) $(BASE_COMMIT); do \
		git cat-file -e $$commit^{commit} || { echo "release 1.2: commit $$commit is not in this clone"; exit 1; }; \
	done
	rm -rf $(RELEASE12_TREE)
	mkdir -p $(RELEASE12_TREE)
	git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_TREE)
	GIT_DIR=$(GIT_DIR_ABSOLUTE) $(MAKE) --no-print-directory -C $(RELEASE12_TREE) eco-metal \
		> $(RELEASE12)/build.log 2>&1 || { tail -n 30 $(RELEASE12)/build.log; rm -f $@; exit 1; }
	$(call same_def,$(RELEASE10_DEF),runs/11_release_def.sha256,release 1.0) || { rm -f $@; exit 1; }
	$(call same_def,$(RELEASE11_DEF),runs/12_release_def.sha256,release 1.1) || { rm -f $@; exit 1; }
	$(call same_def,$(RELEASE12_TREE)/build/eco_metal/final.def,runs/13_release_def.sha256,release 1.2) \
		|| { rm -f $@; exit 1; }

release12: $(RELEASE12_TREE)/build/eco_metal/final.gds

# Release 2.0 is built by the flow from its RTL, so its own tree needs no history. Its final DEF
# must equal run 15's.
RELEASE20_COMMIT := 5d6a72ffdb465ee027d63e4b70fe6fa8746a99c1
RELEASE20 := build/release20
RELEASE20_TREE := $(RELEASE20)/tree

.PHONY: release20 releases

$(RELEASE20)/release.sum: FORCE
	@mkdir -p $(@D)
	{ echo $(RELEASE20_COMMIT); cat runs/15_release_def.sha256; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE20_TREE)/build/flow/final.gds: $(RELEASE20)/release.sum
	git cat-file -e $(RELEASE20_COMMIT)^{commit} || { echo "release 2.0: commit $(RELEASE20_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(RELEASE20_TREE)
	mkdir -p $(RELEASE20_TREE)
	git archive $(RELEASE20_COMMIT) | tar -x -C $(RELEASE20_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE20_TREE) gds > $(RELEASE20)/build.log 2>&1 \
		|| { tail -n 30 $(RELEASE20)/build.log; rm -f $@; exit 1; }
	$(call same_def,$(RELEASE20_TREE)/build/flow/final.def,runs/15_release_def.sha256,release 2.0) \
		|| { rm -f $@; exit 1; }

release20: $(RELEASE20_TREE)/build/flow/final.gds

# Release 2.2 is a metal-only ECO on the 2.1 layout, built from its own commit: its tree builds
# 2.1 from 9313099 inside it and then the ECO. Both final DEFs must equal runs 17 and 18's.
RELEASE21_COMMIT := 9313099e42ceb8fcc6807f4b9e3ff5f78ba340ca
RELEASE22_COMMIT := de14b5be827da35b570d4aef155b2cfa648bba1a
RELEASE22 := build/release22
RELEASE22_TREE := $(RELEASE22)/tree
RELEASE21_DEF := $(RELEASE22_TREE)/build/release21/tree/build/flow/final.def
RELEASE22_DEF := $(RELEASE22_TREE)/build/eco_metal/final.def

.PHONY: release22 release22-check-bad

$(RELEASE22)/release.sum: FORCE
	@mkdir -p $(@D)
	{ echo $(RELEASE22_COMMIT); cat runs/17_release_def.sha256 runs/18_release_def.sha256; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE22_TREE)/build/eco_metal/final.gds: $(RELEASE22)/release.sum
	for commit in $(RELEASE22_COMMIT) $(RELEASE21_COMMIT); do \
		git cat-file -e $$commit^{commit} || { echo "release 2.2: commit $$commit is not in this clone"; exit 1; }; \
	done
	rm -rf $(RELEASE22_TREE)
	mkdir -p $(RELEASE22_TREE)
	git archive $(RELEASE22_COMMIT) | tar -x -C $(RELEASE22_TREE)
	GIT_DIR=$(GIT_DIR_ABSOLUTE) $(MAKE) --no-print-directory -C $(RELEASE22_TREE) eco-metal \
		> $(RELEASE22)/build.log 2>&1 || { tail -n 30 $(RELEASE22)/build.log; rm -f $@; exit 1; }
	$(call same_def,$(RELEASE21_DEF),runs/17_release_def.sha256,release 2.1) || { rm -f $@; exit 1; }
	$(call same_def,$(RELEASE22_DEF),runs/18_release_def.sha256,release 2.2) || { rm -f $@; exit 1; }

release22: $(RELEASE22_TREE)/build/eco_metal/final.gds

# The check of a rebuilt release must stop on a checksum with its first digit changed.
release22-check-bad: $(RELEASE22_TREE)/build/eco_metal/final.gds
	mkdir -p $(RELEASE22)/bad
	awk '{ first = substr($$1, 1, 1); $$1 = (first == "0" ? "1" : "0") substr($$1, 2); print }' \
		runs/18_release_def.sha256 > $(RELEASE22)/bad/release_def.sha256
	if ( $(call same_def,$(RELEASE22_DEF),$(RELEASE22)/bad/release_def.sha256,release 2.2) ) \
		> $(RELEASE22)/bad/check.log 2>&1; then cat $(RELEASE22)/bad/check.log; \
		echo "the DEF check passed a spoiled checksum"; exit 1; fi
	grep -q 'the rebuilt final DEF differs' $(RELEASE22)/bad/check.log
	echo "the DEF check stopped on a spoiled checksum, as it must:"; cat $(RELEASE22)/bad/check.log

# flow_release NAME COMMIT CHECKSUM LABEL: the release of COMMIT, built by the flow of its own
# files into build/NAME/tree, whose final DEF must equal the one recorded in CHECKSUM
define flow_release
.PHONY: $(1)

build/$(1)/release.sum: FORCE
	@mkdir -p $$(@D)
	{ echo $(2); cat $(3); } | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/tree/build/flow/final.gds: build/$(1)/release.sum
	git cat-file -e $(2)^{commit} || { echo "$(4): commit $(2) is not in this clone"; exit 1; }
	rm -rf build/$(1)/tree
	mkdir -p build/$(1)/tree
	git archive $(2) | tar -x -C build/$(1)/tree
	$$(MAKE) --no-print-directory -C build/$(1)/tree gds > build/$(1)/build.log 2>&1 \
		|| { tail -n 30 build/$(1)/build.log; rm -f $$@; exit 1; }
	$$(call same_def,build/$(1)/tree/build/flow/final.def,$(3),$(4)) \
		|| { rm -f $$@; exit 1; }

$(1): build/$(1)/tree/build/flow/final.gds
endef

# Release 3.0 is built at level hsync_compact from its own commit, since the head's RTL serves
# both memory variants, and release 4.0, which 4.1 replaces, at level hsync64 from its own.
RELEASE30 := build/release30
RELEASE40 := build/release40
$(eval $(call flow_release,release30,5dbbef090bac2a27f04c75a52557040531e78b64,runs/20_release_def.sha256,release 3.0))
$(eval $(call flow_release,release40,772ddf7334276c65b8a2a3ca281e036489790e5a,runs/22_release_def.sha256,release 4.0))

releases: release12 release20 release22 release22-check-bad release30 release40

# The head's RTL without the HSYNC64 define must build the logic of 2.2's RTL with the TREADY
# repair (eco/tready_accept.patch): its hsync, synthesized as at level hsync_compact, is proved
# equal to that RTL by eqcheck.
RTL_EQUIVALENCE := build/rtl-equivalence
TREADY_PATCH := eco/tready_accept.patch
RTL40_LEVEL := flow/level_hsync_compact.tcl
RTL40_SRAM := $(strip $(shell sed -n 's/^set sram_master //p' $(RTL40_LEVEL)))
RTL40_PERIOD := $(strip $(shell sed -n 's/^set func_period //p' $(RTL40_LEVEL)))
RTL40_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_160.json"))["files"]))')

rtl-equivalence:
	git cat-file -e $(RELEASE22_COMMIT)^{commit} || { echo "rtl-equivalence: commit $(RELEASE22_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(RTL_EQUIVALENCE)
	mkdir -p $(RTL_EQUIVALENCE)/synth $(RTL_EQUIVALENCE)/2.2
	git archive $(RELEASE22_COMMIT) rtl | tar -x -C $(RTL_EQUIVALENCE)/2.2
	patch -p1 -d $(RTL_EQUIVALENCE)/2.2 < $(TREADY_PATCH)
	HSYNC_FUNC_PERIOD=$(RTL40_PERIOD) $(SYNTHESIS) $(RTL_EQUIVALENCE)/synth hsync $(RTL40_SRAM) $(SDC) $(RTL40_FILES) \
		> $(RTL_EQUIVALENCE)/synth/synth.log 2>&1 || { tail -n 30 $(RTL_EQUIVALENCE)/synth/synth.log; exit 1; }
	$(RTL_EQUIVALENCE_CHECK) $(shell mkdir -p build && readlink -f build)/rtl-equivalence/proof hsync $(RTL40_SRAM) \
		$(RTL_EQUIVALENCE)/synth/hsync.v $(RTL_EQUIVALENCE)/synth/stages $(addprefix $(RTL_EQUIVALENCE)/2.2/,$(RTL40_FILES))

# refuted NAME RTL_DIR WHAT: the proof of the head's hsync against the RTL in RTL_DIR must end
# NOT-EQUIVALENT
refuted = if $(RTL_EQUIVALENCE_CHECK) $(shell mkdir -p build && readlink -f build)/rtl-equivalence/proof-$(1) hsync \
		$(RTL40_SRAM) $(RTL_EQUIVALENCE)/synth/hsync.v $(RTL_EQUIVALENCE)/synth/stages \
		$(addprefix $(2)/,$(RTL40_FILES)) > $(RTL_EQUIVALENCE)/$(1).log 2>&1; then \
		tail -n 5 $(RTL_EQUIVALENCE)/$(1).log; echo "rtl-equivalence-bad: the proof passed $(3)"; exit 1; fi; \
	grep -q 'Verdict: NOT-EQUIVALENT' $(RTL_EQUIVALENCE)/$(1).log

# The proof must fail against 2.2's RTL with the state rows moved up by one, and against 2.2's
# RTL without the TREADY repair.
rtl-equivalence-bad: rtl-equivalence
	rm -rf $(RTL_EQUIVALENCE)/2.2-bad
	cp -r $(RTL_EQUIVALENCE)/2.2 $(RTL_EQUIVALENCE)/2.2-bad
	sed -i 's/localparam int STATE_ROW   = 160;/localparam int STATE_ROW   = 161;/' $(RTL_EQUIVALENCE)/2.2-bad/rtl/hsync_pkg.sv
	grep -q 'STATE_ROW   = 161;' $(RTL_EQUIVALENCE)/2.2-bad/rtl/hsync_pkg.sv
	$(call refuted,bad,$(RTL_EQUIVALENCE)/2.2-bad,a spoiled RTL)
	echo "rtl-equivalence-bad: the spoiled 2.2 RTL is refuted, as it must be"
	rm -rf $(RTL_EQUIVALENCE)/2.2-unrepaired
	mkdir -p $(RTL_EQUIVALENCE)/2.2-unrepaired
	git archive $(RELEASE22_COMMIT) rtl | tar -x -C $(RTL_EQUIVALENCE)/2.2-unrepaired
	$(call refuted,unrepaired,$(RTL_EQUIVALENCE)/2.2-unrepaired,2.2's RTL without the repair)
	echo "rtl-equivalence-bad: 2.2's RTL without the TREADY repair is refuted, as it must be"

.PHONY: rtl-equivalence rtl-equivalence-bad

# The RTL changes of releases 1.1 and 1.2 are kept as patches, each against the RTL of the
# release before. Applied in turn to a copy of the 1.0 RTL they must give the 1.2 RTL exactly,
# and so must the second alone applied to the 1.1 RTL. Release 2.0 has the RTL of 1.2, and 2.1
# adds clock gates to it. The fix of release 2.2 is a patch against the 2.1 RTL, which must give
# the RTL of 2.2's commit.
ECO_PATCHES := eco/readback_zero.patch eco/detect_off.patch
RELEASE22_PATCH := eco/bist_call_off.patch
PATCH_CHECK := build/patch-check
ECO_RTL ?= $(PATCH_CHECK)/1.2/rtl

eco-patch-check:
	for commit in $(BASE_COMMIT) $(RELEASE11_COMMIT) $(RELEASE12_COMMIT); do \
		git cat-file -e $$commit^{commit} || { echo "eco-patch-check: commit $$commit is not in this clone"; exit 1; }; \
	done
	rm -rf $(PATCH_CHECK)
	mkdir -p $(PATCH_CHECK)/1.0 $(PATCH_CHECK)/1.1 $(PATCH_CHECK)/1.2
	git archive $(BASE_COMMIT) rtl | tar -x -C $(PATCH_CHECK)/1.0
	git archive $(RELEASE11_COMMIT) rtl | tar -x -C $(PATCH_CHECK)/1.1
	git archive $(RELEASE12_COMMIT) rtl | tar -x -C $(PATCH_CHECK)/1.2
	for patch in $(ECO_PATCHES); do patch -p1 -d $(PATCH_CHECK)/1.0 < $$patch || exit 1; done
	patch -p1 -d $(PATCH_CHECK)/1.1 < $(lastword $(ECO_PATCHES))
	diff -r $(PATCH_CHECK)/1.0/rtl $(ECO_RTL) || { echo "eco-patch-check: the 1.0 RTL with $(ECO_PATCHES) is not $(ECO_RTL)"; exit 1; }
	diff -r $(PATCH_CHECK)/1.1/rtl $(ECO_RTL) || { echo "eco-patch-check: the 1.1 RTL with $(lastword $(ECO_PATCHES)) is not $(ECO_RTL)"; exit 1; }
	echo "eco-patch-check: the 1.0 RTL with $(ECO_PATCHES), and the 1.1 RTL with the last, equal $(ECO_RTL)"
	git cat-file -e $(RELEASE21_COMMIT)^{commit} || { echo "eco-patch-check: commit $(RELEASE21_COMMIT) is not in this clone"; exit 1; }
	mkdir -p $(PATCH_CHECK)/2.1
	git archive $(RELEASE21_COMMIT) rtl | tar -x -C $(PATCH_CHECK)/2.1
	patch -p1 -d $(PATCH_CHECK)/2.1 < $(RELEASE22_PATCH)
	mkdir -p $(PATCH_CHECK)/2.2
	git archive $(RELEASE22_COMMIT) rtl | tar -x -C $(PATCH_CHECK)/2.2
	diff -r $(PATCH_CHECK)/2.1/rtl $(PATCH_CHECK)/2.2/rtl \
		|| { echo "eco-patch-check: the 2.1 RTL with $(RELEASE22_PATCH) is not the RTL of 2.2"; exit 1; }
	echo "eco-patch-check: the 2.1 RTL with $(RELEASE22_PATCH) equals the RTL of 2.2"

.PHONY: eco-patch-check

# Clock tree of the final layout at every corner and mode, one session each, since with several
# corners loaded some clock latencies mix. All blocks are gathered into clock_tree.rpt before the
# rule fails on a failed check or session.
CLOCK_CORNERS := slow typ fast
CLOCK_MODES := func shift

.PHONY: clock-tree clock-tree-bad

clock-tree: $(FINAL_FLOW)/final.odb
	failed=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		block=$(FINAL_FLOW)/clock_tree_$${corner}_$$mode; rm -f $$block.rpt; \
		FLOW_BUILD=$(FINAL_FLOW) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode $(LAYOUT) scripts/clock_tree.tcl \
			> $$block.log 2>&1 || { tail -n 3 $$block.log >&2; failed=1; }; \
		if grep -E '$(NO_MATCH_PATTERN)' $$block.log; then echo "a constraint matches nothing"; failed=1; fi; \
		if [ -f $$block.rpt ]; then cat $$block.rpt; else echo "Clock tree at $$corner, $$mode: no report"; failed=1; fi; \
	done; done > $(FINAL_FLOW)/clock_tree.rpt; \
	grep -E '^(Clock tree|registers|SRAMs|advance|register skew|PASS|FAIL|a constraint)' $(FINAL_FLOW)/clock_tree.rpt; \
	exit $$failed

# The check must fail on each spoil, made in memory only: a register clock pin taken off its tree
# net, one moved onto the net of the clk port, the leaf buffer with the largest load resized to
# sg13g2_buf_1, an SRAM clock limit of 0.02 ns in a copy of its Liberty, a max_transition of
# 0.05 ns on the clock, and an SRAM clock pin moved onto a register leaf net.
CLOCK_SPOILS := reach:typ tree:typ slew:typ liberty:typ sdc:typ advance:slow
CLOCK_BAD := $(FINAL_FLOW)/clock-tree-bad

clock-tree-bad: $(FINAL_FLOW)/final.odb
	rm -rf $(CLOCK_BAD)
	for case in $(CLOCK_SPOILS); do \
		spoil=$${case%:*}; corner=$${case#*:}; mkdir -p $(CLOCK_BAD)/$$spoil; \
		if FLOW_BUILD=$(FINAL_FLOW) CLOCK_OUT=$(CLOCK_BAD)/$$spoil CLOCK_CORNER=$$corner CLOCK_MODE=func \
			CLOCK_SPOIL=$$spoil $(LAYOUT) scripts/clock_tree.tcl > $(CLOCK_BAD)/$$spoil/clock_tree.log 2>&1; then \
			echo "the clock tree check passed the spoil $$spoil"; exit 1; fi; \
		grep -q 'checks failed at corner' $(CLOCK_BAD)/$$spoil/clock_tree.log \
			|| { tail -n 5 $(CLOCK_BAD)/$$spoil/clock_tree.log; echo "spoil $$spoil: no check failed"; exit 1; }; \
	done
	grep -q '^FAIL reach .*clock pins have clk propagated, not ' $(CLOCK_BAD)/reach/clock_tree_typ_func.rpt
	grep -q '^FAIL tree .* 1 not driven by a tree buffer: clk (port)' $(CLOCK_BAD)/tree/clock_tree_typ_func.rpt
	grep -q '^FAIL clock-pin slew ' $(CLOCK_BAD)/slew/clock_tree_typ_func.rpt
	grep -q '^FAIL slew limits .*/A_CLK (slew [0-9.]*, limit 0.020)' $(CLOCK_BAD)/liberty/clock_tree_typ_func.rpt
	grep -q '^FAIL slew limits .*limit 0.050).*set_max_transition -clock_path 0.05' $(CLOCK_BAD)/sdc/clock_tree_typ_func.rpt
	grep -q '^FAIL SRAM advance ' $(CLOCK_BAD)/advance/clock_tree_slow_func.rpt
	echo "the clock tree check failed each spoil, as it must:"; grep -h -e '^SPOILED' -e '^FAIL' $(CLOCK_BAD)/*/clock_tree_*.rpt

# Pins and die of the final layout against the level's table. The tables of the compact level and
# of hsync64 hold the signal pins alone, since supply pins come with the grid, and their pins must
# keep release 1.2's names, directions, layers, sizes, edges and order along each edge, but for
# the pins that the level adds. make pins-table PINS_DEF=...
# writes release 1.2's table from the 1.2 layout's final DEF.
PINS_TABLE := flow/pins_release12.tsv
# new pins of a level, the first of each pair in its pins_added
new_pins = $(if $(1),$(firstword $(1)) $(call new_pins,$(wordlist 3,$(words $(1)),$(1))))
PINS_ADDED := $(foreach pin,$(call new_pins,$(call level_value,pins_added)),--added '$(pin)')
ifneq ($(filter $(LEVEL),hsync_compact hsync64),)
PINS_CHECK := --check $(LEVEL_PINS) --signals --order-of $(PINS_TABLE) $(PINS_ADDED)
PINS_SPOIL := --swap
PINS_BAD_CHECK := --order-of $(PINS_TABLE) $(PINS_ADDED)
PINS_BAD_FAILS := 8
else
PINS_CHECK := --check $(LEVEL_PINS)
PINS_SPOIL :=
PINS_BAD_CHECK :=
PINS_BAD_FAILS := 3
endif

.PHONY: pins-check pins-check-bad pins-table

pins-check: $(FINAL_FLOW)/final.odb
	python3 scripts/pin_table.py --def $(FINAL_FLOW)/final.def $(PINS_CHECK) --report $(FINAL_FLOW)/pins.rpt

# The spoiled copy is checked against a table of its own unspoiled DEF, so that only the spoils
# differ. At the compact level two neighbouring pins are swapped too, and the copy is also held
# to release 1.2's order: 3 moved (the moved pin and the swapped two), 2 layer, 2 missing and 1
# order.
pins-check-bad: $(FINAL_FLOW)/final.odb
	mkdir -p $(FINAL_FLOW)/pins-bad
	python3 scripts/pin_table.py --def $(FINAL_FLOW)/final.def --write $(FINAL_FLOW)/pins-bad/table.tsv --source "the unspoiled layout"
	python3 scripts/pin_table.py --def $(FINAL_FLOW)/final.def --spoil $(FINAL_FLOW)/pins-bad/final.def $(PINS_SPOIL)
	if python3 scripts/pin_table.py --def $(FINAL_FLOW)/pins-bad/final.def --check $(FINAL_FLOW)/pins-bad/table.tsv $(PINS_BAD_CHECK) \
		> $(FINAL_FLOW)/pins-bad/check.log 2>&1; then cat $(FINAL_FLOW)/pins-bad/check.log; echo "pin_table passed a bad layout"; exit 1; fi
	grep -q 'FAIL moved' $(FINAL_FLOW)/pins-bad/check.log
	grep -q 'FAIL layer' $(FINAL_FLOW)/pins-bad/check.log
	grep -q 'FAIL missing' $(FINAL_FLOW)/pins-bad/check.log
	if [ -n "$(PINS_SPOIL)" ]; then grep -q 'FAIL order' $(FINAL_FLOW)/pins-bad/check.log; fi
	test $$(grep -c FAIL $(FINAL_FLOW)/pins-bad/check.log) -eq $(PINS_BAD_FAILS)
	echo "pin_table failed the bad layout, as it must:"; grep FAIL $(FINAL_FLOW)/pins-bad/check.log

pins-table:
	python3 scripts/pin_table.py --def $(PINS_DEF) --write $(PINS_TABLE)

# The spare check must fail on a copy of the final database with one spare moved by a site, one
# resized, one free spare put in use, one removed and one added.
spares-bad: $(FINAL_FLOW)/final.odb
	rm -rf $(FINAL_FLOW)/spares-bad
	mkdir -p $(FINAL_FLOW)/spares-bad
	cp $(FINAL_FLOW)/final.odb $(FINAL_FLOW)/spares.tsv $(FINAL_FLOW)/spares_used.tsv $(FINAL_FLOW)/spares-bad/
	if FLOW_BUILD=$(FINAL_FLOW)/spares-bad $(LAYOUT) scripts/spare_spoil.tcl > $(FINAL_FLOW)/spares-bad/spoil.log 2>&1; then \
		echo "the spare check passed a spoiled layout"; exit 1; fi
	grep -q 'moved by a site): the check failed' $(FINAL_FLOW)/spares-bad/spoil.log
	grep -q 'resized from sg13g2_inv_1 to sg13g2_inv_2' $(FINAL_FLOW)/spares-bad/spoil.log
	grep -q 'sdfrbp_0 missing' $(FINAL_FLOW)/spares-bad/spoil.log
	grep -q 'spare_c00_inv_9 new' $(FINAL_FLOW)/spares-bad/spoil.log
	grep -q 'put in use): the use check failed' $(FINAL_FLOW)/spares-bad/spoil.log
	grep -q 'spare check: failed on all 5 spoils' $(FINAL_FLOW)/spares-bad/spoil.log
	echo "the spare check stopped on each spoiled layout, as it must:"; grep -A2 '^spoil' $(FINAL_FLOW)/spares-bad/spoil.log

.PHONY: spares-bad

# Density by layer: the kit's density rules on the final layout, in a sign-off run of their own
# (signoff/TOP_density.toml, for the level's top). That run fails on TM2.c alone, by design, and
# the figures script stops on any other failure.
DENSITY_OUT := build/density
DENSITY_CONFIG := signoff/$(TOP)_density.toml

.PHONY: density density-bad

density: $(FINAL_FLOW)/final.gds $(FINAL_FLOW)/final.odb
	signoff run -j $(THREADS) $(DENSITY_CONFIG) --only drc --out $(DENSITY_OUT) \
		> $(DENSITY_OUT).log 2>&1; status=$$?; tail -n 6 $(DENSITY_OUT).log; [ $$status -le 1 ]
	python3 scripts/density_figures.py --signoff $(DENSITY_OUT) --report $(FINAL_FLOW)/density.rpt

# The figures script must stop on a run in which another rule fails too, and on one in which
# TM2.c passes.
density-bad: $(DENSITY_OUT)/report.json
	rm -rf $(DENSITY_OUT)-bad
	python3 scripts/density_figures.py --signoff $(DENSITY_OUT) --spoil $(DENSITY_OUT)-bad
	for case in extra_rule tm2_pass; do \
		if python3 scripts/density_figures.py --signoff $(DENSITY_OUT) \
			--use-report $(DENSITY_OUT)-bad/$$case/report.json > $(DENSITY_OUT)-bad/$$case.log; then \
			echo "density_figures.py passed the spoiled run $$case"; exit 1; fi; \
		grep FAULT $(DENSITY_OUT)-bad/$$case.log; \
	done
	echo "density_figures.py stopped on both spoiled runs, as it must"

# hand-off views: LEF, Liberty by corner, netlists, SPEF, SDC and GDS in build/views
include tools/views.mk

# the surviving mutants of the sign-off draw: a proof for one, a bench run for the other
include tools/mutants.mk

# directed runs of bist_en against the start of a packet, and the mutants of the call-off term
include tools/bist.mk

# power on the workload's activity at placement, global route and the final layout
include tools/power.mk

# Static drop with the supply fed only where a chip TopMetal2 grid crosses the TopMetal1 straps
IR_DIR ?= build/ir
IR_SIGNOFF ?= build/signoff-full
IR_PITCHES ?= 100 200 400
IR_WIDTH ?= 10
IR_PHASES ?= 4
IR_OPENROAD = openroad -no_splash -no_init -threads 4 -exit scripts/chip_grid_ir.tcl

# the same step in the layout tool, which disagrees with sign-off there (tools/README.rst)
include tools/layout_ir.mk

.PHONY: chip-grid-ir chip-grid-ir-bad

$(IR_DIR)/chip_grid_ir.rpt: $(FINAL_FLOW)/final.def $(IR_SIGNOFF)/power/instances.tsv $(IR_SIGNOFF)/report.json \
		scripts/chip_grid_ir.tcl scripts/chip_grid_ir.py
	mkdir -p $(IR_DIR)
	IR_DEF=$(FINAL_FLOW)/final.def IR_POWER=$(IR_SIGNOFF)/power/instances.tsv IR_OUT=$(IR_DIR) IR_SOURCES= \
		IR_PITCHES="$(IR_PITCHES)" IR_WIDTH=$(IR_WIDTH) IR_PHASES=$(IR_PHASES) \
		$(IR_OPENROAD) > $(IR_DIR)/chip_grid_ir.log 2>&1 || { tail -n 20 $(IR_DIR)/chip_grid_ir.log; exit 1; }
	python3 scripts/chip_grid_ir.py --cases $(IR_DIR)/cases.tsv --log $(IR_DIR)/chip_grid_ir.log \
		--signoff $(IR_SIGNOFF)/report.json --def $(FINAL_FLOW)/final.def --report $@ > /dev/null \
		|| { cat $@; exit 1; }

chip-grid-ir: $(IR_DIR)/chip_grid_ir.rpt
	cat $<

# ir_must_fail NAME SETTINGS MESSAGE: the analysis on a spoiled input stops with MESSAGE
ir_must_fail = if IR_DEF=$(FINAL_FLOW)/final.def IR_POWER=$(IR_SIGNOFF)/power/instances.tsv \
		IR_OUT=$(IR_DIR)/bad/$(1) IR_SOURCES= $(2) $(IR_OPENROAD) > $(IR_DIR)/bad/$(1).log 2>&1; then \
		echo "chip_grid_ir.tcl passed $(1)"; exit 1; fi; \
	grep -q '$(3)' $(IR_DIR)/bad/$(1).log || { tail -n 5 $(IR_DIR)/bad/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -m1 '^Error' $(IR_DIR)/bad/$(1).log)"

# The analysis must stop on a VDD source file with no point on a VDD strap (one on a VSS strap,
# one between straps), on a chip grid that crosses no strap and on a power table short of one
# instance, and the summary on a sign-off report of another layout with twice the drops.
chip-grid-ir-bad: $(IR_DIR)/chip_grid_ir.rpt
	mkdir -p $(IR_DIR)/bad
	printf '25.080,600.000,10.000,1.2\n40.000,600.000,10.000,1.2\n' > $(IR_DIR)/bad/vdd_off_net.csv
	head -n -1 $(IR_SIGNOFF)/power/instances.tsv > $(IR_DIR)/bad/instances.tsv
	$(call ir_must_fail,off_net,IR_SOURCES=VDD=$(IR_DIR)/bad/vdd_off_net.csv,on no TopMetal1 strap of VDD)
	$(call ir_must_fail,no_crossing,IR_PITCHES=5000 IR_PHASES=1,crosses no VDD strap)
	$(call ir_must_fail,no_power,IR_POWER=$(IR_DIR)/bad/instances.tsv IR_PITCHES=400 IR_PHASES=1,have no power)
	python3 scripts/chip_grid_ir.py --signoff $(IR_SIGNOFF)/report.json --spoil $(IR_DIR)/bad/report.json
	if python3 scripts/chip_grid_ir.py --cases $(IR_DIR)/cases.tsv --log $(IR_DIR)/chip_grid_ir.log \
		--signoff $(IR_DIR)/bad/report.json --def $(FINAL_FLOW)/final.def --report $(IR_DIR)/bad/summary.rpt \
		> /dev/null; then echo "chip_grid_ir.py passed a spoiled sign-off report"; exit 1; fi
	grep -q '^FAIL full VDD' $(IR_DIR)/bad/summary.rpt
	grep -q '^FAIL full VSS' $(IR_DIR)/bad/summary.rpt
	grep -q '^FAIL .* is not the layout' $(IR_DIR)/bad/summary.rpt
	echo "summary:"; grep '^FAIL ' $(IR_DIR)/bad/summary.rpt

# hand-off of release 3.0: the full sign-off of the layout, the flow's slack beside sign-off's,
# the pin, spare, fill and clock tree checks with their spoiled inputs, the RTL patch checks, the
# project's own checks on the final layout, the hand-off views with their check, the drop under a
# chip grid, the density by layer, the surviving mutants with their controls, the mutants of the
# readback, detection, clock gate and BIST call-off logic, and the gate and BIST testbenches on the
# RTL and on the final netlist (the 2.1 RTL, which must fail the BIST runs, included; the gate
# runs on a spoiled netlist, which must fail)
signoff:
	$(MAKE) --no-print-directory signoff-full
	$(MAKE) --no-print-directory correlation port-slacks
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad pins-rule-check
	$(MAKE) --no-print-directory pins-check pins-check-bad
	$(MAKE) --no-print-directory spares-bad fill-bad eco-patch-check rtl-equivalence rtl-equivalence-bad
	$(MAKE) --no-print-directory clock-tree clock-tree-bad
	$(MAKE) --no-print-directory checks CHECKS_STAGE=final
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory chip-grid-ir
	$(MAKE) --no-print-directory density density-bad
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-bad mutant-tests mutant-tests-bad readback-mutants \
		detect-mutants gate-mutants
	$(MAKE) --no-print-directory power-final power-bad power-breakdown power-breakdown-bad
	$(MAKE) --no-print-directory gate-tests gate-guard-bad bist-tests bist-tests-other bist-tests-21 bist-mutants \
		bist-mutant-proof bist-faults
	$(MAKE) --no-print-directory bist-netlist gate-netlist gate-netlist-bad NETLIST=$(FINAL_FLOW)/final.v

.PHONY: signoff

# ------------------------------------------------------------------------------------------------
# Power by unit, clock network and clock gate

# The table, netlist and SAIF must come from one power run: sign-off's on the final layout, or the
# flow's own run of a stage in build/power/STAGE (then set BREAKDOWN_REPORT_JSON empty). The
# register clock-pin power is read from the flow's power.rpt when that file exists.
BREAKDOWN_TABLE ?= build/signoff-full/power/instances.tsv
BREAKDOWN_REPORT_JSON ?= build/signoff-full/report.json
BREAKDOWN_NETLIST ?= $(FINAL_FLOW)/final.v
BREAKDOWN_SAIF ?= build/power/final/workload.saif
BREAKDOWN_FLOW_REPORT ?= build/power/final/power.rpt
BREAKDOWN_DIR ?= build/power
BREAKDOWN_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
BREAKDOWN = python3 scripts/power_breakdown.py --netlist $(BREAKDOWN_NETLIST) --saif $(BREAKDOWN_SAIF) \
	$(foreach lib,$(BREAKDOWN_LIBERTY),--liberty $(lib)) --rtl-top rtl/hsync.sv

.PHONY: power-breakdown power-breakdown-bad

power-breakdown: $(BREAKDOWN_TABLE) $(BREAKDOWN_NETLIST) $(BREAKDOWN_SAIF) $(BREAKDOWN_REPORT_JSON)
	mkdir -p $(BREAKDOWN_DIR)
	$(BREAKDOWN) --instances $(BREAKDOWN_TABLE) $(if $(BREAKDOWN_REPORT_JSON),--report-json $(BREAKDOWN_REPORT_JSON)) \
		$(if $(wildcard $(BREAKDOWN_FLOW_REPORT)),--flow-power-report $(BREAKDOWN_FLOW_REPORT)) \
		--report $(BREAKDOWN_DIR)/breakdown.rpt

# The script must stop on a copy of the table in which the first synthesis cell is renamed to
# stray_NNN_, a name under no unit and of no pattern of the flow.
power-breakdown-bad: $(BREAKDOWN_TABLE) $(BREAKDOWN_NETLIST) $(BREAKDOWN_SAIF)
	mkdir -p $(BREAKDOWN_DIR)/bad
	awk -F '\t' -v OFS='\t' '!renamed && $$1 ~ /^_[0-9]+_$$/ { $$1 = "stray" $$1; renamed = 1 } { print }' \
		$(BREAKDOWN_TABLE) > $(BREAKDOWN_DIR)/bad/instances.tsv
	$(BREAKDOWN) --instances $(BREAKDOWN_DIR)/bad/instances.tsv > $(BREAKDOWN_DIR)/bad/breakdown.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then cat $(BREAKDOWN_DIR)/bad/breakdown.log; \
		echo "power_breakdown.py ended with status $$status on the spoiled table, not 1"; exit 1; fi
	grep -q '^power_breakdown: no rule assigns instance stray_[0-9]*_ ' $(BREAKDOWN_DIR)/bad/breakdown.log \
		|| { cat $(BREAKDOWN_DIR)/bad/breakdown.log; echo "power_breakdown.py failed for another reason"; exit 1; }
	echo "power_breakdown.py stopped on the spoiled table, as it must:"; cat $(BREAKDOWN_DIR)/bad/breakdown.log
