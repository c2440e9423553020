SIM_DIR := build/sim
SIM_RTL := $(wildcard rtl/*.v)
SIM_MODELS := tb/models/itic_access_pkg.sv tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v \
              tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v
SIM_BENCH := tb/itic_bench.svh
SIM_RUNS := +test=workload +test=stalls,+seed=1 +test=stalls,+seed=2 +test=stalls,+seed=3 +test=reset +test=config \
            +test=edges +test=cuts +test=idle
SIM_FLAGS := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps

.PHONY: cases sim sim-lanes2 sim-check

cases:
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py

sim-check:
	@test -f rtl/nilgiri_itic.v || { echo "rtl/nilgiri_itic.v is missing"; exit 1; }
	@for model in $(SIM_MODELS); do test -f $$model || { echo "$$model is missing"; exit 1; }; done
	@test -f tests/cases/lanes3/workload_plan.hex || { echo "no test cases, run make cases"; exit 1; }

$(SIM_DIR)/lanes3/itic_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/itic_tb.sv | sim-check
	mkdir -p $(SIM_DIR)/lanes3
	verilator $(SIM_FLAGS) --top-module itic_tb -Mdir $(SIM_DIR)/lanes3 -o itic_tb $(SIM_RTL) $(SIM_MODELS) tb/itic_tb.sv

$(SIM_DIR)/lanes2/itic_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/itic_tb_lanes2.sv | sim-check
	mkdir -p $(SIM_DIR)/lanes2
	verilator $(SIM_FLAGS) --top-module itic_tb_lanes2 -Mdir $(SIM_DIR)/lanes2 -o itic_tb $(SIM_RTL) $(SIM_MODELS) \
	  tb/itic_tb_lanes2.sv

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL or %Error
define sim_runs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(1)/$$(echo $$run | tr -d '+' | tr ',' '_').log; \
	  start=$$(date +%s.%N); \
	  $(1)/itic_tb $$args +verilator+quiet +period_ns=1 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$args" $$verdict $$seconds "$$(grep FIGURE $$log | cut -d" " -f2- | paste -sd" ")"; \
	done; \
	exit $$failed
endef

sim: $(SIM_DIR)/lanes3/itic_tb
	$(call sim_runs,$(SIM_DIR)/lanes3)

sim-lanes2: $(SIM_DIR)/lanes2/itic_tb
	$(call sim_runs,$(SIM_DIR)/lanes2)
