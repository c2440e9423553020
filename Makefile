SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
LANES ?= 3
RTL_DIR ?= rtl

PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
FLOW_ENV := BUILD=$(BUILD) RTL_DIR=$(RTL_DIR) LANES=$(LANES)
FUNC_SDC := constraints/nilgiri_itic.func.sdc
PLACED_DB ?= $(BUILD)/place/nilgiri_itic.odb

.PHONY: flow synth floorplan pdn place place-ci check-floorplan check-floorplan-bad check-constraints-bad FORCE

# flow through placement
flow: place

synth: $(BUILD)/synth/nilgiri_itic.v
floorplan: $(BUILD)/floorplan/nilgiri_itic.odb
pdn: $(BUILD)/pdn/nilgiri_itic.odb
place: $(BUILD)/place/nilgiri_itic.odb

# run-time copies of the slow-corner views
LIB_NLDM := $(PLATFORM)/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
MACRO_LIBS := $(addprefix $(LIB_NLDM)/,fakeram_256x128.lib fakeram7_256x34.lib fakeram7_64x256.lib)

$(BUILD)/lib/ready:
	mkdir -p $(BUILD)/lib
	for lib in $(CELL_LIBS) $(MACRO_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(BUILD)/lib/$$name; else cp $$lib $(BUILD)/lib/$$name; fi; \
	done
	touch $@

# content stamps
# Each stage runs again when the hash of its inputs changes, whatever their dates.
SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.v)) flow/synth.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/synth/nilgiri_itic.v
PDN_INPUTS = flow/pdn.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/floorplan/nilgiri_itic.odb
PLACE_INPUTS = flow/place.tcl flow/common.tcl flow/wire_rc.tcl $(FUNC_SDC) $(BUILD)/pdn/nilgiri_itic.odb

$(BUILD)/synth.inputs.sha: FORCE
	@flow/stamp.sh $@ LANES=$(LANES) -- $(SYNTH_INPUTS)

$(BUILD)/floorplan.inputs.sha: $(BUILD)/synth/nilgiri_itic.v FORCE
	@flow/stamp.sh $@ -- $(FLOORPLAN_INPUTS)

$(BUILD)/pdn.inputs.sha: $(BUILD)/floorplan/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(PDN_INPUTS)

$(BUILD)/place.inputs.sha: $(BUILD)/pdn/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(PLACE_INPUTS)

# stages
$(BUILD)/synth/nilgiri_itic.v: $(BUILD)/synth.inputs.sha $(BUILD)/lib/ready
	mkdir -p $(BUILD)/synth
	$(FLOW_ENV) yosys -c flow/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log > /dev/null
	cat $(BUILD)/synth/reports/cells.txt

$(BUILD)/floorplan/nilgiri_itic.odb: $(BUILD)/floorplan.inputs.sha
	mkdir -p $(BUILD)/floorplan
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log
	cat $(BUILD)/floorplan/reports/outline.txt

$(BUILD)/pdn/nilgiri_itic.odb: $(BUILD)/pdn.inputs.sha
	mkdir -p $(BUILD)/pdn
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log

$(BUILD)/place/nilgiri_itic.odb: $(BUILD)/place.inputs.sha
	mkdir -p $(BUILD)/place
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

# CI placement
# No later stage reads place_ci, and its slack is not the release figure, because global placement there is neither
# timing-driven nor routability-driven.
place-ci: $(BUILD)/place_ci/nilgiri_itic.odb

$(BUILD)/place_ci.inputs.sha: $(BUILD)/pdn/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- flow/place_ci.tcl $(PLACE_INPUTS)

$(BUILD)/place_ci/nilgiri_itic.odb: $(BUILD)/place_ci.inputs.sha
	mkdir -p $(BUILD)/place_ci
	$(FLOW_ENV) $(OPENROAD) flow/place_ci.tcl 2>&1 | tee $(BUILD)/place_ci/place.log

# floorplan and scan check
check-floorplan: $(PLACED_DB)
	BUILD=$(BUILD) FLOORPLAN_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed database with a decision macro turned R90, an sd_* pin moved to
# the north edge and the signals given M2 to M5.
BAD := $(BUILD)/check_bad
check-floorplan-bad: $(PLACED_DB)
	mkdir -p $(BAD)
	printf '%s\n' \
	  'read_db $(PLACED_DB)' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[string match u_dec_a0.* [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient R90 } }' \
	  'set die [$$block getDieArea]' \
	  'set x [ord::dbu_to_microns [expr {[$$die xMax] / 4}]]' \
	  'set y [ord::dbu_to_microns [$$die yMax]]' \
	  'place_pin -pin_name {sd_data[0]} -layer M5 -location [list $$x $$y] -pin_size {0.024 0.4} -force_to_die_boundary' \
	  'set_routing_layers -signal M2-M5 -clock M6-M7' \
	  'write_db $(BAD)/nilgiri_itic.odb' > $(BAD)/damage.tcl
	$(OPENROAD) $(BAD)/damage.tcl
	! BUILD=$(BUILD) FLOORPLAN_DB=$(BAD)/nilgiri_itic.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BAD)/check.log
	grep -q '^FAIL macros' $(BAD)/check.log
	grep -q '^FAIL pins' $(BAD)/check.log
	grep -q '^FAIL layers' $(BAD)/check.log
	@echo "check-floorplan-bad: the check failed as expected"

# The constraint checks of every stage must fail on constraints that leave the outputs unconstrained, and on a
# query that matches nothing.
BAD_SDC := $(BUILD)/check_constraints
check-constraints-bad: $(BUILD)/synth/nilgiri_itic.v
	mkdir -p $(BAD_SDC)
	ln -sfn $(abspath $(BUILD)/synth) $(BAD_SDC)/synth
	ln -sfn $(abspath $(BUILD)/lib) $(BAD_SDC)/lib
	grep -v set_output_delay $(FUNC_SDC) > $(BAD_SDC)/unconstrained.sdc
	! BUILD=$(BAD_SDC) FUNC_SDC=$(BAD_SDC)/unconstrained.sdc $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BAD_SDC)/unconstrained.log
	grep -q 'FAIL: unconstrained' $(BAD_SDC)/unconstrained.log
	sed 's/taps_bcast/taps_broadcast/' $(FUNC_SDC) > $(BAD_SDC)/unmatched.sdc
	! BUILD=$(BAD_SDC) FUNC_SDC=$(BAD_SDC)/unmatched.sdc $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BAD_SDC)/unmatched.log
	grep -q 'matches nothing\|no register matches' $(BAD_SDC)/unmatched.log
	@echo "check-constraints-bad: both stage checks failed as expected"

FORCE:

# lane_select and pass_done proofs
# k-induction at both lane counts, a few seconds each. The lane_select bad case is a copy of the track that also
# issues a preamble read in cycle 84, where lane 0 requests its second word, and the proof must fail on its
# lane_select property. The pass_done bad case ends a pass on a load data bit, and the pair must then differ.
FORMAL := $(BUILD)/formal
FORMAL_BAD := $(FORMAL)/bad
FORMAL_BAD_PAIR := $(FORMAL)/bad_pair

.PHONY: formal formal-bad

formal:
	mkdir -p $(FORMAL)
	cd formal && timeout 600 sby -f lane_select.sby -d $(abspath $(FORMAL))/lane_select lanes3
	cd formal && timeout 600 sby -f lane_select.sby -d $(abspath $(FORMAL))/lane_select_lanes2 lanes2
	cd formal && timeout 600 sby -f pass_done_pair.sby -d $(abspath $(FORMAL))/pass_done_pair lanes3
	cd formal && timeout 600 sby -f pass_done_pair.sby -d $(abspath $(FORMAL))/pass_done_pair_lanes2 lanes2

formal-bad:
	rm -rf $(FORMAL_BAD)
	mkdir -p $(FORMAL_BAD)/rtl $(FORMAL_BAD)/tb/models $(FORMAL_BAD)/formal
	cp rtl/itic_clock_gate.v rtl/itic_lane.v rtl/itic_lms.v $(FORMAL_BAD)/rtl/
	sed 's/active & (cycle < LANES - 1)/active \& ((cycle < LANES - 1) | (cycle == 84))/' rtl/itic_track.v \
	  > $(FORMAL_BAD)/rtl/itic_track.v
	! cmp -s rtl/itic_track.v $(FORMAL_BAD)/rtl/itic_track.v
	cp tb/models/ICGx1_ASAP7_75t_R.v $(FORMAL_BAD)/tb/models/
	cp formal/lane_select.sby formal/lane_select_check.sv $(FORMAL_BAD)/formal/
	! (cd $(FORMAL_BAD)/formal && timeout 600 sby -f lane_select.sby -d ../run lanes3) > $(FORMAL_BAD)/run.log 2>&1
	line=$$(grep -n 'assert (mutant_select == lane_select)' formal/lane_select_check.sv | cut -d: -f1); \
	grep "failed assertion .*lane_select_check.sv:$$line\." $(FORMAL_BAD)/run.log
	rm -rf $(FORMAL_BAD_PAIR)
	mkdir -p $(FORMAL_BAD_PAIR)/rtl $(FORMAL_BAD_PAIR)/tb/models $(FORMAL_BAD_PAIR)/formal
	cp rtl/itic_clock_gate.v rtl/itic_lane.v rtl/itic_lms.v $(FORMAL_BAD_PAIR)/rtl/
	sed 's/(cycle >= DONE_CYCLE) & ~writes_pending/((cycle >= DONE_CYCLE) | ld_data[0]) \& ~writes_pending/' \
	  rtl/itic_track.v > $(FORMAL_BAD_PAIR)/rtl/itic_track.v
	! cmp -s rtl/itic_track.v $(FORMAL_BAD_PAIR)/rtl/itic_track.v
	cp tb/models/ICGx1_ASAP7_75t_R.v $(FORMAL_BAD_PAIR)/tb/models/
	cp formal/pass_done_pair.sby formal/pass_done_pair.sv $(FORMAL_BAD_PAIR)/formal/
	! (cd $(FORMAL_BAD_PAIR)/formal && timeout 600 sby -f pass_done_pair.sby -d ../run lanes3) \
	  > $(FORMAL_BAD_PAIR)/run.log 2>&1
	line=$$(grep -n 'assert (pass_done_a == pass_done_b)' formal/pass_done_pair.sv | cut -d: -f1); \
	grep "failed assertion .*pass_done_pair.sv:$$line\." $(FORMAL_BAD_PAIR)/run.log
	@echo "formal-bad: both proofs failed as expected"

# gradient_on proof
# A lane against a sed-made copy whose gradient_on is stuck at 1, in every lane position at both lane counts. The
# tasks that compare every other register take about 2 minutes each, so the proof runs outside CI, in about 11
# minutes. The bad case also moves the copy's block restart by one cycle, and the induction step must fail on the
# equal sums.
FORMAL_GRADIENT := $(FORMAL)/gradient_on
FORMAL_BAD_GRADIENT := $(FORMAL)/bad_gradient
GRADIENT_TASKS := lanes3_lane0 lanes3_lane1 lanes3_lane2 lanes2_lane0 lanes2_lane1
GRADIENT_MUTANT := sed -e 's/^module itic_lane /module itic_lane_gradient_on /' \
  -e "s/gradient_on <= own_on;/gradient_on <= 1'b1;/"

.PHONY: formal-gradient formal-gradient-bad

# gradient_on copy: folder, extra sed arguments, number of changed lines
define gradient_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/tb/models $(1)/formal
	cp rtl/itic_clock_gate.v rtl/itic_lane.v rtl/itic_lms.v $(1)/rtl/
	$(GRADIENT_MUTANT) $(2) rtl/itic_lane.v > $(1)/rtl/itic_lane_gradient_on.v
	test $$(diff rtl/itic_lane.v $(1)/rtl/itic_lane_gradient_on.v | grep -c '^>') -eq $(3)
	cp tb/models/ICGx1_ASAP7_75t_R.v $(1)/tb/models/
	cp formal/gradient_on_pair.sby formal/gradient_on_pair.sv $(1)/formal/
endef

formal-gradient:
	$(call gradient_copy,$(FORMAL_GRADIENT),,2)
	cd $(FORMAL_GRADIENT)/formal && for task in $(GRADIENT_TASKS); do \
	  timeout 600 sby -f gradient_on_pair.sby -d ../$${task}_gradient $${task}_gradient || exit 1; \
	  timeout 600 sby -f gradient_on_pair.sby -d ../$${task}_others $${task}_others || exit 1; \
	done

formal-gradient-bad:
	$(call gradient_copy,$(FORMAL_BAD_GRADIENT),-e "s/block_start = (cycle\[2:0\] == 3'd5)/block_start = (cycle[2:0] == 3'd6)/",3)
	! (cd $(FORMAL_BAD_GRADIENT)/formal && timeout 600 sby -f gradient_on_pair.sby -d ../run lanes3_lane2_gradient) \
	  > $(FORMAL_BAD_GRADIENT)/run.log 2>&1
	line=$$(grep -n 'if (reset_seen & adapting & ((running' formal/gradient_on_pair.sv | cut -d: -f1); \
	grep "failed assertion .*gradient_on_pair.sv:$$((line + 1))\." $(FORMAL_BAD_GRADIENT)/run.log
	@echo "formal-gradient-bad: the proof failed as expected"

# simulation, the project's own checks and the stages after placement
include tb/sim.mk
include scripts/checks.mk
-include flow/backend.mk

# sign-off
SIGNOFF := signoff run signoff/nilgiri_itic.toml -j $(THREADS)

.PHONY: ci signoff signoff-function signoff-early

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DB)
	$(SIGNOFF) --early $(PLACED_DB) --out $(BUILD)/signoff/early

# full sign-off
# Builds every stage to GDS and the hand-off views, runs the whole sign-off with its figures recorded in
# runs/signoff.csv, and beside it the project's own checks on the final database and each check's failing case (two
# threads, log in $(BUILD)/checks.log). Every part runs, and the target fails if any part failed. The verdict is the
# last line of $(BUILD)/signoff.log.
signoff:
	$(MAKE) backend views
	@status=0; \
	$(MAKE) -k checks checks-bad > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) --record --out $(BUILD)/signoff/full 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/checks.log; \
	tail -n 1 $(BUILD)/signoff.log; \
	exit $$status

# the test command of the README, run by CI
# Two jobs of six threads each keep CI within twelve of the machine's fifteen cores. The function checks run beside
# the flow through the CI placement, then the early sign-off runs beside the floorplan and scan check and the failing
# cases.
CI_JOBS := 2
CI_THREADS := 6

ci:
	$(MAKE) -j $(CI_JOBS) -O THREADS=$(CI_THREADS) signoff-function place-ci
	$(MAKE) -j $(CI_JOBS) -O THREADS=$(CI_THREADS) PLACED_DB=$(BUILD)/place_ci/nilgiri_itic.odb \
	  signoff-early check-floorplan check-floorplan-bad check-constraints-bad formal formal-bad
