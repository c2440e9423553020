CHECKS := build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -no_splash -exit -threads $(CHECK_THREADS)

FLOORPLAN_STAGE_DB ?= $(BUILD)/floorplan/nilgiri_itic.odb
PLACED_DB ?= $(BUILD)/place/nilgiri_itic.odb
FINAL_DB ?= $(BUILD)/final/nilgiri_itic.odb
SCAN_FINAL ?= $(BUILD)/final/nilgiri_itic.v
SKEW_DB ?= $(FINAL_DB)
GROUP_DB ?= $(FINAL_DB)
VT_DB ?= $(FINAL_DB)
SPEF ?=
VIEWS_DIR ?= $(BUILD)/views

.PHONY: checks checks-bad scan-shift scan-shift-final scan-shift-bad xcheck xcheck-bad clock-skew clock-skew-bad \
  vt-share vt-share-bad utilization utilization-bad group-slack group-slack-bad outline outline-bad \
  view-budgets view-budgets-bad abstract-lef abstract-lef-bad spef-nets spef-nets-bad handoff-sdc handoff-sdc-bad \
  estimate-correlation estimate-correlation-bad

checks: scan-shift scan-shift-final xcheck clock-skew vt-share utilization group-slack outline view-budgets \
  abstract-lef spef-nets handoff-sdc estimate-correlation

checks-bad: scan-shift-bad xcheck-bad clock-skew-bad vt-share-bad utilization-bad group-slack-bad outline-bad \
  view-budgets-bad abstract-lef-bad spef-nets-bad handoff-sdc-bad estimate-correlation-bad

# openroad check: name, environment, script, optional sed range of the log to show
# The log is kept and only its verdict lines, and the given range, are shown. A run without a PASS line for the check
# fails.
define openroad_check
	@mkdir -p $(CHECKS)
	@command -v openroad >/dev/null || { echo "FAIL $(1): openroad is not installed"; exit 1; }
	@$(2) $(CHECK_OPENROAD) $(3) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  $(if $(4),sed -n '$(4)p' $(CHECKS)/$(1).log;) \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/$(1).log || echo "FAIL $(1): no verdict, see $(CHECKS)/$(1).log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS $(1):' $(CHECKS)/$(1).log
endef

# expected failure: log, patterns of the FAIL lines that must appear
define expect_failure
	@for line in $(2); do \
	  grep -qE "^FAIL $$line" $(1) || { echo "the check did not fail with FAIL $$line, see $(1)"; exit 1; }; \
	done
	@echo "$@: the check failed as expected"
endef

# scan shift
scan-shift:
	OUT=$(CHECKS)/scan_shift THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(PLACED_DB)

scan-shift-final:
	OUT=$(CHECKS)/scan_shift_final THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(SCAN_FINAL)

# The first flops of chains 3 and 4 swap their scan inputs, so each chain carries the other's pattern at the same
# length.
scan-shift-bad:
	mkdir -p $(CHECKS)/bad
	printf '%s\n' \
	  'read_db $(PLACED_DB)' \
	  'set block [ord::get_db_block]' \
	  'set nets [list [[$$block findBTerm {scan_in[3]}] getNet] [[$$block findBTerm {scan_in[4]}] getNet]]' \
	  'set loads {}' \
	  'foreach net $$nets { foreach iterm [$$net getITerms] { if {[[$$iterm getMTerm] getName] eq "SI"} { lappend loads $$iterm } } }' \
	  'if {[llength $$loads] != 2} { error "expected one scan input on scan_in[3] and on scan_in[4]" }' \
	  'foreach iterm $$loads net [lreverse $$nets] { $$iterm disconnect; $$iterm connect $$net }' \
	  'write_db $(CHECKS)/bad/scan_shift.odb' > $(CHECKS)/bad/scan_shift.tcl
	$(CHECK_OPENROAD) $(CHECKS)/bad/scan_shift.tcl > $(CHECKS)/bad/scan_shift_damage.log 2>&1
	! OUT=$(CHECKS)/bad/scan_shift THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(CHECKS)/bad/scan_shift.odb \
	  | tee $(CHECKS)/bad/scan_shift.log
	$(call expect_failure,$(CHECKS)/bad/scan_shift.log,"scan_shift: chain 3 shows no" "scan_shift: chain 4 shows no")

# unknown outputs
xcheck:
	OUT=$(CHECKS)/xcheck scripts/xcheck.sh

# The reset of the input buffer count is removed from a copy of the RTL.
xcheck-bad:
	rm -rf $(CHECKS)/bad/xcheck
	mkdir -p $(CHECKS)/bad/xcheck/rtl
	cp rtl/*.v $(CHECKS)/bad/xcheck/rtl
	grep -q '^      in_count <= 4.d0;$$' rtl/itic_pack.v
	sed -i '/^      in_count <= 4.d0;$$/d' $(CHECKS)/bad/xcheck/rtl/itic_pack.v
	! RTL_DIR=$(CHECKS)/bad/xcheck/rtl OUT=$(CHECKS)/bad/xcheck scripts/xcheck.sh | tee $(CHECKS)/bad/xcheck.log
	$(call expect_failure,$(CHECKS)/bad/xcheck.log,"xcheck: rb_ready is unknown")

# clock skew
clock-skew:
	$(call openroad_check,clock_skew,DATABASE=$(SKEW_DB) SPEF=$(SPEF) OUT=$(CHECKS)/clock_skew,scripts/clock_skew.tcl)

# The placed database has no tree.
clock-skew-bad:
	mkdir -p $(CHECKS)/bad
	! DATABASE=$(PLACED_DB) OUT=$(CHECKS)/bad/clock_skew $(CHECK_OPENROAD) scripts/clock_skew.tcl \
	  > $(CHECKS)/bad/clock_skew.log 2>&1
	grep -E '^(PASS|FAIL)' $(CHECKS)/bad/clock_skew.log
	$(call expect_failure,$(CHECKS)/bad/clock_skew.log,"clock_skew: no clock tree" "clock_skew ss: [0-9.]+ ps")

# threshold mix
vt-share:
	$(call openroad_check,vt_share,DATABASE=$(VT_DB),scripts/vt_share.tcl)

# 20,000 RVT cells of a copy of the placed database become SLVT.
vt-share-bad:
	mkdir -p $(CHECKS)/bad
	printf '%s\n' \
	  'read_db $(PLACED_DB)' \
	  'set swapped 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {$$swapped < 20000 && [regexp {^(.*)_ASAP7_75t_R$$} [[$$inst getMaster] getName] -> base]} {' \
	  '    set master [[ord::get_db] findMaster $${base}_ASAP7_75t_SL]' \
	  '    if {$$master ne "NULL" && [$$inst swapMaster $$master]} { incr swapped }' \
	  '  }' \
	  '}' \
	  'puts "swapped $$swapped cells"' \
	  'write_db $(CHECKS)/bad/vt_share.odb' > $(CHECKS)/bad/vt_share.tcl
	$(CHECK_OPENROAD) $(CHECKS)/bad/vt_share.tcl > $(CHECKS)/bad/vt_share_damage.log 2>&1
	! DATABASE=$(CHECKS)/bad/vt_share.odb $(CHECK_OPENROAD) scripts/vt_share.tcl | tee $(CHECKS)/bad/vt_share.log
	$(call expect_failure,$(CHECKS)/bad/vt_share.log,"vt_share: SLVT [0-9.]+% of")

# utilization and outline
# scripts/check_floorplan.tcl already measures both, utilization on the floorplan database and the outline and pins on
# the placed one, so these targets run it and judge only its lines for the item.
floorplan_items = mkdir -p $(dir $(CHECKS)/$(1)); \
  command -v openroad >/dev/null || { echo "FAIL check_floorplan: openroad is not installed"; exit 1; }; \
  BUILD=$(BUILD) FLOORPLAN_STAGE_DB=$(2) FLOORPLAN_DB=$(3) $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
    > $(CHECKS)/$(1).log 2>&1; \
  failed=0; \
  for item in $(4); do \
    grep -E "^(PASS|FAIL) ($$item|database):" $(CHECKS)/$(1).log || echo "FAIL $$item: no result, see $(CHECKS)/$(1).log"; \
    grep -q "^PASS $$item:" $(CHECKS)/$(1).log || failed=1; \
  done; \
  exit $$failed

utilization:
	@$(call floorplan_items,utilization,$(FLOORPLAN_STAGE_DB),$(PLACED_DB),utilization)

outline:
	@$(call floorplan_items,outline,$(FLOORPLAN_STAGE_DB),$(PLACED_DB),outline pins)

# 3,000 scan flops join the netlist of a copy of the floorplan database, about 2.7 points of utilization.
utilization-bad:
	mkdir -p $(CHECKS)/bad
	printf '%s\n' \
	  'read_db $(FLOORPLAN_STAGE_DB)' \
	  'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]' \
	  'for {set i 0} {$$i < 3000} {incr i} { [odb::dbInst_create $$block $$master extra_$$i] setSourceType NETLIST }' \
	  'write_db $(CHECKS)/bad/utilization.odb' > $(CHECKS)/bad/utilization.tcl
	$(CHECK_OPENROAD) $(CHECKS)/bad/utilization.tcl > $(CHECKS)/bad/utilization_damage.log 2>&1
	! ( $(call floorplan_items,bad/utilization,$(CHECKS)/bad/utilization.odb,$(PLACED_DB),utilization) ) \
	  | tee $(CHECKS)/bad/utilization_verdict.log
	$(call expect_failure,$(CHECKS)/bad/utilization_verdict.log,"utilization: [0-9.]+% is outside 54")

# A copy of the placed database loses a fifth of its core height and has rb_valid on the east edge.
outline-bad:
	mkdir -p $(CHECKS)/bad
	printf '%s\n' \
	  'read_db $(PLACED_DB)' \
	  'set block [ord::get_db_block]' \
	  'set core [$$block getCoreArea]' \
	  'set height [expr {[$$core yMax] - [$$core yMin]}]' \
	  '$$block setCoreArea [odb::new_Rect [$$core xMin] [$$core yMin] [$$core xMax] [expr {[$$core yMax] - $$height / 5}]]' \
	  'set die [$$block getDieArea]' \
	  'set x [ord::dbu_to_microns [$$die xMax]]' \
	  'set y [ord::dbu_to_microns [expr {[$$die yMax] / 3}]]' \
	  'place_pin -pin_name rb_valid -layer M4 -location [list $$x $$y] -pin_size {0.024 0.4} -force_to_die_boundary' \
	  'write_db $(CHECKS)/bad/outline.odb' > $(CHECKS)/bad/outline.tcl
	$(CHECK_OPENROAD) $(CHECKS)/bad/outline.tcl > $(CHECKS)/bad/outline_damage.log 2>&1
	! ( $(call floorplan_items,bad/outline,$(FLOORPLAN_STAGE_DB),$(CHECKS)/bad/outline.odb,outline pins) ) \
	  | tee $(CHECKS)/bad/outline_verdict.log
	$(call expect_failure,$(CHECKS)/bad/outline_verdict.log,"outline: core .* not 3:2" "pins: rb_valid is on the east edge")

# path groups
group-slack:
	$(call openroad_check,group_slack,DATABASE=$(GROUP_DB) SPEF=$(SPEF) OUT=$(CHECKS)/group_slack,scripts/group_slack.tcl)

# The constraints of the bad run halve the period and leave out the group taps.
group-slack-bad:
	mkdir -p $(CHECKS)/bad/group_slack
	grep -q 'period 1000 ' $(FUNC_SDC)
	grep -q 'group_path -name taps' $(FUNC_SDC)
	sed -e 's/-period 1000 /-period 500 /' -e '/group_path -name taps/d' $(FUNC_SDC) > $(CHECKS)/bad/group_slack/func.sdc
	! DATABASE=$(GROUP_DB) SPEF=$(SPEF) FUNC_SDC=$(CHECKS)/bad/group_slack/func.sdc OUT=$(CHECKS)/bad/group_slack \
	  $(CHECK_OPENROAD) scripts/group_slack.tcl > $(CHECKS)/bad/group_slack.log 2>&1
	grep -E '^(PASS|FAIL)' $(CHECKS)/bad/group_slack.log
	$(call expect_failure,$(CHECKS)/bad/group_slack.log,"group_slack enable: worst setup slack -" \
	  "group_slack taps: the constraints define no such path group")

# hand-off views against the final layout
# The abstract, the SPEF of each corner and the hand-off SDCs are compared with the finish stage's DEF, netlist and
# database, so these checks need make views first.
FINAL_DEF ?= $(BUILD)/final/nilgiri_itic.def
FINAL_NETLIST ?= $(BUILD)/final/nilgiri_itic.v
ABSTRACT_LEF ?= $(VIEWS_DIR)/nilgiri_itic.lef
PYTHON ?= python3
HANDOFF_ENV = BUILD=$(BUILD) DATABASE=$(FINAL_DB) FINAL_NETLIST=$(FINAL_NETLIST) THREADS=$(CHECK_THREADS)

# python check: name, environment, script
define python_check
	@mkdir -p $(CHECKS)
	@command -v $(PYTHON) >/dev/null || { echo "FAIL $(1): $(PYTHON) is not installed"; exit 1; }
	@$(2) $(PYTHON) $(3) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/$(1).log || echo "FAIL $(1): no verdict, see $(CHECKS)/$(1).log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS $(1):' $(CHECKS)/$(1).log
endef

abstract-lef:
	$(call python_check,abstract_lef,ABSTRACT_LEF=$(ABSTRACT_LEF) FINAL_DEF=$(FINAL_DEF),scripts/abstract_lef.py)

# rb_valid moves one pin pitch east in a copy of the abstract.
abstract-lef-bad:
	mkdir -p $(CHECKS)/bad
	awk '$$1 == "PIN" && $$2 == "rb_valid" { inside = 1 } \
	  inside && $$1 == "RECT" { $$2 += 0.576; $$4 += 0.576; moved++ } \
	  $$1 == "END" && $$2 == "rb_valid" { inside = 0 } \
	  { print } \
	  END { exit moved != 1 }' $(ABSTRACT_LEF) > $(CHECKS)/bad/abstract_lef.lef
	! ABSTRACT_LEF=$(CHECKS)/bad/abstract_lef.lef FINAL_DEF=$(FINAL_DEF) $(PYTHON) scripts/abstract_lef.py \
	  | tee $(CHECKS)/bad/abstract_lef.log
	$(call expect_failure,$(CHECKS)/bad/abstract_lef.log,"abstract_lef pins: rb_valid has")

spef-nets:
	$(call python_check,spef_nets,FINAL_NETLIST=$(FINAL_NETLIST) VIEWS=$(VIEWS_DIR),scripts/spef_nets.py)

# A copy of the SS SPEF loses the net rst_n.
spef-nets-bad:
	rm -rf $(CHECKS)/bad/spef_nets
	mkdir -p $(CHECKS)/bad/spef_nets
	ln -s $(abspath $(VIEWS_DIR))/nilgiri_itic.ff.spef $(CHECKS)/bad/spef_nets/nilgiri_itic.ff.spef
	awk '$$1 == "*NAME_MAP" { names = 1 } \
	  names && $$2 == "rst_n" { id = $$1 } \
	  $$1 == "*D_NET" { names = 0; skip = $$2 == "rst_n" || $$2 == id; dropped += skip } \
	  !skip { print } \
	  $$1 == "*END" { skip = 0 } \
	  END { exit dropped != 1 }' $(VIEWS_DIR)/nilgiri_itic.ss.spef > $(CHECKS)/bad/spef_nets/nilgiri_itic.ss.spef
	! FINAL_NETLIST=$(FINAL_NETLIST) VIEWS=$(CHECKS)/bad/spef_nets $(PYTHON) scripts/spef_nets.py \
	  | tee $(CHECKS)/bad/spef_nets.log
	$(call expect_failure,$(CHECKS)/bad/spef_nets.log,"spef_nets ss annotated: 1 of [0-9]+ nets .*rst_n")

handoff-sdc:
	$(call openroad_check,handoff_sdc,$(HANDOFF_ENV) VIEWS=$(VIEWS_DIR) OUT=$(CHECKS)/handoff_sdc,scripts/handoff_sdc.tcl,/^handoff_sdc /)

# A copy of the functional hand-off SDC of SS misspells the port rb_valid. Only that mode is timed.
handoff-sdc-bad:
	rm -rf $(CHECKS)/bad/handoff_sdc
	mkdir -p $(CHECKS)/bad/handoff_sdc/views
	for file in nilgiri_itic.func.ff.sdc nilgiri_itic.shift.ss.sdc nilgiri_itic.shift.ff.sdc nilgiri_itic.ss.spef \
	  nilgiri_itic.ff.spef; do \
	  ln -s $(abspath $(VIEWS_DIR))/$$file $(CHECKS)/bad/handoff_sdc/views/$$file; \
	done
	grep -q 'get_ports {rb_valid}' $(VIEWS_DIR)/nilgiri_itic.func.ss.sdc
	sed 's/get_ports {rb_valid}/get_ports {rb_vaild}/' $(VIEWS_DIR)/nilgiri_itic.func.ss.sdc \
	  > $(CHECKS)/bad/handoff_sdc/views/nilgiri_itic.func.ss.sdc
	! $(HANDOFF_ENV) HANDOFF_MODES=func VIEWS=$(CHECKS)/bad/handoff_sdc/views OUT=$(CHECKS)/bad/handoff_sdc/out \
	  $(CHECK_OPENROAD) scripts/handoff_sdc.tcl > $(CHECKS)/bad/handoff_sdc.log 2>&1
	grep -E '^(PASS|FAIL)' $(CHECKS)/bad/handoff_sdc.log
	$(call expect_failure,$(CHECKS)/bad/handoff_sdc.log,"handoff_sdc func read: SS: .*rb_vaild")

# scan-enable settling
# A report, not a check: the latest arrival of scan_en at its enable pins and the worst slew on its buffer tree at SS
# in the shift mode, on the final layout with the views stage's SS extraction. Sign-off's slack check times these
# paths. The report stops with an error where it cannot measure, and it needs make views first.
.PHONY: scan-en-report
scan-en-report:
	@mkdir -p $(CHECKS)
	DATABASE=$(FINAL_DB) SPEF=$(BUILD)/views/nilgiri_itic.ss.spef BUILD=$(BUILD) \
	  $(CHECK_OPENROAD) scripts/scan_en_report.tcl > $(CHECKS)/scan_en_report.log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $(CHECKS)/scan_en_report.log; exit 1; }
	grep '^scan_en:' $(CHECKS)/scan_en_report.log

# A report, not a check: each scan chain's flop count and the x range of its flops on the final layout, for the
# integration notes. make scan-shift-final checks the chains' function.
.PHONY: scan-chains
scan-chains:
	@mkdir -p $(CHECKS)
	DATABASE=$(FINAL_DB) $(CHECK_OPENROAD) scripts/scan_chains.tcl > $(CHECKS)/scan_chains.log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $(CHECKS)/scan_chains.log; exit 1; }
	grep '^scan chains\|^chain ' $(CHECKS)/scan_chains.log

# port budgets of the timing views
# Each corner takes two sessions, openroad for the reference arrival and the flat slack on the final layout and sta
# for the view, so the check needs make views first.
VIEW_BUDGETS_ENV = BUILD=$(BUILD) DATABASE=$(FINAL_DB) THREADS=$(CHECK_THREADS)
COMMA := ,

VIEW_BUDGETS_TABLE = /^group /$(COMMA)/^mean /

view-budgets:
	$(call openroad_check,view_budgets,$(VIEW_BUDGETS_ENV) VIEWS=$(VIEWS_DIR) OUT=$(CHECKS)/view_budgets,scripts/view_budgets.tcl,$(VIEW_BUDGETS_TABLE))

# A copy of the SS view has the clock-to-output arcs of rb_ready 1 ns slower, which misses the budget. A copy of the FF
# view has them 50 ps faster, which reads more slack than the flat timing, and has lost the maximum transition of
# rb_valid.
view-budgets-bad:
	rm -rf $(CHECKS)/bad/view_budgets
	mkdir -p $(CHECKS)/bad/view_budgets/views
	for file in nilgiri_itic.ss.spef nilgiri_itic.ff.spef; do \
	  ln -s $(abspath $(VIEWS_DIR))/$$file $(CHECKS)/bad/view_budgets/views/$$file; \
	done
	awk '/^ *pin\(/ { inside = /pin\("rb_ready"\)/ } \
	  inside && /cell_(rise|fall)\(/ { arc = 1 } \
	  arc && /values\(/ { \
	    rest = $$0; line = ""; \
	    while (match(rest, /[0-9]+\.[0-9]+/)) { \
	      line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + 1000); \
	      rest = substr(rest, RSTART + RLENGTH); \
	    } \
	    $$0 = line rest; arc = 0; edited++ \
	  } \
	  { print } \
	  END { exit edited != 2 }' $(VIEWS_DIR)/nilgiri_itic_ss.lib > $(CHECKS)/bad/view_budgets/views/nilgiri_itic_ss.lib
	awk '/^ *pin\(/ { inside = /pin\("rb_ready"\)/; limited = /pin\("rb_valid"\)/ } \
	  limited && /max_transition/ { removed++; next } \
	  inside && /cell_(rise|fall)\(/ { arc = 1 } \
	  arc && /values\(/ { \
	    rest = $$0; line = ""; \
	    while (match(rest, /[0-9]+\.[0-9]+/)) { \
	      line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 50); \
	      rest = substr(rest, RSTART + RLENGTH); \
	    } \
	    $$0 = line rest; arc = 0; edited++ \
	  } \
	  { print } \
	  END { exit edited != 2 || removed != 1 }' $(VIEWS_DIR)/nilgiri_itic_ff.lib > $(CHECKS)/bad/view_budgets/views/nilgiri_itic_ff.lib
	! $(VIEW_BUDGETS_ENV) VIEWS=$(CHECKS)/bad/view_budgets/views OUT=$(CHECKS)/bad/view_budgets/out \
	  $(CHECK_OPENROAD) scripts/view_budgets.tcl > $(CHECKS)/bad/view_budgets.log 2>&1
	sed -n '$(VIEW_BUDGETS_TABLE)p' $(CHECKS)/bad/view_budgets.log
	grep -E '^(PASS|FAIL)' $(CHECKS)/bad/view_budgets.log
	$(call expect_failure,$(CHECKS)/bad/view_budgets.log,"view_budgets ss rb_ready: setup slack -[0-9.]+ ps" \
	  "view_budgets ff rb_ready: setup slack [0-9.]+ ps in the view" "view_budgets ff: nilgiri_itic_ff.lib lacks 1 of")

# estimate correlation
# The global-route stage's clock arrivals against the extraction of the final layout, and the worst slack of global
# route against the detailed route stage's extraction. Needs make views first.
estimate-correlation:
	@mkdir -p $(CHECKS)
	@BUILD=$(BUILD) OUT=$(CHECKS)/estimate_correlation THREADS=$(CHECK_THREADS) scripts/estimate_correlation.sh \
	  > $(CHECKS)/estimate_correlation.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/estimate_correlation.log || echo "FAIL estimate_correlation: no verdict"; \
	  [ $$status -eq 0 ] && grep -q '^PASS estimate_correlation:' $(CHECKS)/estimate_correlation.log

# The platform's wire RC in place of the fitted values reads the clock about 12% late at both corners.
estimate-correlation-bad:
	mkdir -p $(CHECKS)/bad
	! BUILD=$(BUILD) OUT=$(CHECKS)/bad/estimate_correlation RC= THREADS=$(CHECK_THREADS) \
	  scripts/estimate_correlation.sh > $(CHECKS)/bad/estimate_correlation.log 2>&1
	grep -E '^(PASS|FAIL)' $(CHECKS)/bad/estimate_correlation.log
	$(call expect_failure,$(CHECKS)/bad/estimate_correlation.log,"clock_correlation ss:" "clock_correlation ff:")
