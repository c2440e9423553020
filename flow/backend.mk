.PHONY: backend cts route eco recover final views

# flow after placement
backend: final

cts: $(BUILD)/cts/nilgiri_itic.odb
route: $(BUILD)/route/nilgiri_itic.odb
eco: $(BUILD)/eco/nilgiri_itic.odb
recover: $(BUILD)/recover/nilgiri_itic.odb
final: $(BUILD)/final/nilgiri_itic.odb
views: $(BUILD)/views/nilgiri_itic_ss.lib $(BUILD)/views/nilgiri_itic_ff.lib $(BUILD)/views/nilgiri_itic.shift.ss.sdc \
  $(BUILD)/views/nilgiri_itic.shift.ff.sdc

# content stamps
CTS_INPUTS = flow/cts.tcl flow/common.tcl flow/wire_rc.tcl flow/clock.tcl flow/restitch.tcl $(FUNC_SDC) $(BUILD)/place/nilgiri_itic.odb
GROUTE_INPUTS = flow/groute.tcl flow/common.tcl flow/wire_rc.tcl flow/clock.tcl flow/routing.tcl $(FUNC_SDC) $(BUILD)/cts/nilgiri_itic.odb
DROUTE_INPUTS = flow/droute.tcl flow/common.tcl flow/routing.tcl $(FUNC_SDC) $(BUILD)/groute/nilgiri_itic.odb
ECO_INPUTS = flow/eco.tcl flow/eco_route.tcl flow/common.tcl flow/wire_rc.tcl flow/routing.tcl $(FUNC_SDC) $(BUILD)/route/nilgiri_itic.odb
RECOVER_INPUTS = flow/recover.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/eco/nilgiri_itic.odb
FINAL_INPUTS = flow/finish.tcl flow/common.tcl $(BUILD)/recover/nilgiri_itic.odb
VIEWS_INPUTS = flow/views.tcl flow/annotate_view.tcl flow/common.tcl $(FUNC_SDC) constraints/nilgiri_itic.shift.sdc $(BUILD)/final/nilgiri_itic.odb

$(BUILD)/cts.inputs.sha: $(BUILD)/place/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(CTS_INPUTS)

$(BUILD)/groute.inputs.sha: $(BUILD)/cts/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(GROUTE_INPUTS)

$(BUILD)/droute.inputs.sha: $(BUILD)/groute/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(DROUTE_INPUTS)

$(BUILD)/eco.inputs.sha: $(BUILD)/route/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ ECO_REPAIR=$(ECO_REPAIR) -- $(ECO_INPUTS)

$(BUILD)/recover.inputs.sha: $(BUILD)/eco/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(RECOVER_INPUTS)

$(BUILD)/final.inputs.sha: $(BUILD)/recover/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(FINAL_INPUTS)

$(BUILD)/views.inputs.sha: $(BUILD)/final/nilgiri_itic.odb FORCE
	@flow/stamp.sh $@ -- $(VIEWS_INPUTS)

# stages
$(BUILD)/cts/nilgiri_itic.odb: $(BUILD)/cts.inputs.sha
	mkdir -p $(BUILD)/cts
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

$(BUILD)/groute/nilgiri_itic.odb: $(BUILD)/groute.inputs.sha
	mkdir -p $(BUILD)/groute
	$(FLOW_ENV) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/groute/groute.log

# Detailed routing is most of the run, so it has a thread count of its own, pinned like the rest.
DROUTE_THREADS ?= 14

$(BUILD)/route/nilgiri_itic.odb: $(BUILD)/droute.inputs.sha
	mkdir -p $(BUILD)/route
	$(FLOW_ENV) openroad -no_splash -exit -threads $(DROUTE_THREADS) flow/droute.tcl 2>&1 | tee $(BUILD)/route/droute.log

# The timing ECO runs with the detailed router's thread count. By default it repairs hold by threshold swaps and then
# delay cells (see flow/eco.tcl). Where it adds delay cells, it leaves placed.odb unrouted with its guides;
# flow/eco_route.tcl routes and extracts it, and flow/eco.tcl times that route again with threshold swaps alone.
ECO_REPAIR ?= hold
ECO_RUN := openroad -no_splash -exit -threads $(DROUTE_THREADS)
$(BUILD)/eco/nilgiri_itic.odb: $(BUILD)/eco.inputs.sha
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(FLOW_ENV) ECO_REPAIR=$(ECO_REPAIR) $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log
	if [ -f $(BUILD)/eco/placed.odb ]; then \
	  $(FLOW_ENV) $(ECO_RUN) flow/eco_route.tcl 2>&1 | tee $(BUILD)/eco/eco_route.log && \
	  $(FLOW_ENV) ECO_REPAIR=vt ECO_INPUT=$(BUILD)/eco/routed $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco_rerouted.log; \
	fi
	test -f $@

# Leakage recovery swaps cells to a slower threshold where the margins allow, so no wire changes.
$(BUILD)/recover/nilgiri_itic.odb: $(BUILD)/recover.inputs.sha
	mkdir -p $(BUILD)/recover
	$(FLOW_ENV) $(OPENROAD) flow/recover.tcl 2>&1 | tee $(BUILD)/recover/recover.log

$(BUILD)/final/nilgiri_itic.odb: $(BUILD)/final.inputs.sha
	mkdir -p $(BUILD)/final
	$(FLOW_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/final/finish.log

# Each corner's session also writes its functional hand-off SDC, and the SS session the abstract LEF.
$(BUILD)/views/nilgiri_itic_%.lib: $(BUILD)/views.inputs.sha
	mkdir -p $(BUILD)/views
	$(FLOW_ENV) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views/views.$*.log

$(BUILD)/views/nilgiri_itic.shift.%.sdc: $(BUILD)/views/nilgiri_itic_%.lib
	$(FLOW_ENV) VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views/views.shift.$*.log
