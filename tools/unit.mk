# UNIT BENCHES
# poppy runs every bench of tests/unit, and the clock controller bench of tests/occ, once per seed.
unit_saved_goal := $(.DEFAULT_GOAL)

REPORTS_DIR ?= build/rrp/reports
THREADS ?= 4
SIM_CMD ?= poppy
UNIT_DIR ?= build/unit
UNIT_SEEDS ?= 1 2 3
UNIT_TIMEOUT ?= 300
UNIT_REPORT ?= $(REPORTS_DIR)/unit.txt
# Benches listed here (a line each: bench name, then the reason) still run; a failing run is reported as
# a listed miss and a passing one fails the step until its line is removed.
UNIT_MISSES ?= tests/unit/misses.txt
# A run's log is cut at this many KiB, since an assertion that fires in every cycle fills the disk.
UNIT_LOG_KIB ?= 200000
UNIT_BENCHES ?= $(sort $(wildcard tests/unit/*_tb.sv)) $(wildcard tests/occ/rrp_occ_tb.sv)
UNIT_RTL := rtl/rrp_pkg.sv $(filter-out rtl/rrp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_MODELS := $(sort $(wildcard models/*.sv))
UNIT_CELLS_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_CELLS := $(addprefix $(UNIT_CELLS_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(UNIT_CELLS_DIR)/empty.v

.PHONY: unit

# A run passes when the simulator exits 0, prints no BENCH FAIL, and ends its output or its own report
# with BENCH PASS or PASS. The clock controller bench writes its verdict only to the report.
unit:
	@mkdir -p $(UNIT_DIR) $(dir $(UNIT_REPORT))
	@rm -f $(UNIT_REPORT)
	@printf '%s\n' $(UNIT_RTL) $(UNIT_MODELS) $(addprefix -v ,$(UNIT_CELLS)) > $(UNIT_DIR)/design.f
	@missing=0; \
	for file in $(UNIT_RTL) $(UNIT_MODELS) $(UNIT_CELLS) $(UNIT_BENCHES); do \
	  if [ ! -f $$file ]; then echo "missing: $$file" | tee -a $(UNIT_REPORT); missing=1; fi; \
	done; \
	if [ -z "$(strip $(UNIT_BENCHES))" ]; then echo "no unit benches found" | tee -a $(UNIT_REPORT); missing=1; fi; \
	if [ $$missing -ne 0 ]; then echo FAIL >> $(UNIT_REPORT); exit 1; fi
	@printf 'Unit benches, seeds $(UNIT_SEEDS), time-out $(UNIT_TIMEOUT) s per run\n\n' >> $(UNIT_REPORT)
	@printf '%-20s %5s %7s %8s  %s\n' bench seed result seconds "last line" >> $(UNIT_REPORT)
	@failed=0; runs=0; listed=0; \
	for bench in $(UNIT_BENCHES); do \
	  top=$$(basename $$bench .sv); \
	  miss=$$(grep -c "^$$top " $(UNIT_MISSES) 2>/dev/null); miss=$${miss:-0}; \
	  for seed in $(UNIT_SEEDS); do \
	    runs=$$((runs + 1)); \
	    log=$(UNIT_DIR)/$$top.seed$$seed.log; \
	    report=$(UNIT_DIR)/$$top.seed$$seed.txt; \
	    rm -f $$report; \
	    start=$$(date +%s.%N); \
	    ( ulimit -f $$(( $(UNIT_LOG_KIB) * 2 )); timeout $(UNIT_TIMEOUT) $(SIM_CMD) sim --seed $$seed --threads $(THREADS) \
	      --build-threads $(THREADS) -f $(UNIT_DIR)/design.f $$bench --top $$top +seed=$$seed +report=$$report ) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	    verdict=$$(echo "$$last" | grep -cx 'BENCH PASS'); \
	    if [ -s $$report ]; then \
	      last=$$(grep -v '^[[:space:]]*$$' $$report | tail -1); \
	      verdict=$$((verdict + $$(echo "$$last" | grep -cx 'PASS'))); \
	    fi; \
	    if [ $$status -eq 0 ] && [ $$verdict -ne 0 ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	    else result=FAIL; fi; \
	    if [ "$$miss" -gt 0 ]; then \
	      if [ $$result = FAIL ]; then result=listed; listed=$$((listed + 1)); \
	      else result=FAIL; last="passes, but is listed in $(UNIT_MISSES): remove its line"; fi; \
	    fi; \
	    [ $$result = FAIL ] && failed=$$((failed + 1)); \
	    [ $$status -eq 124 ] && last="time-out after $(UNIT_TIMEOUT) s"; \
	    printf '%-20s %5s %7s %8.1f  %s\n' $$top $$seed $$result $$seconds "$$last" >> $(UNIT_REPORT); \
	    echo "$$top seed $$seed: $$result"; \
	  done; \
	done; \
	printf '\n%d of %d runs failed, %d failed as listed misses\n' $$failed $$runs $$listed >> $(UNIT_REPORT); \
	test -f $(UNIT_MISSES) && sed 's/^/listed miss: /' $(UNIT_MISSES) >> $(UNIT_REPORT); \
	if [ $$failed -eq 0 ]; then echo PASS >> $(UNIT_REPORT); else echo FAIL >> $(UNIT_REPORT); fi; \
	cat $(UNIT_REPORT); \
	[ $$failed -eq 0 ]

# LANE USE PROBE
# The block bench with a probe bound into the dispatcher and the write-back, over the runs listed in
# tests/cases/lane_use_runs.txt. It prints lane use per channel and never fails on its figures.
PROBE_DIR ?= build/probe
PROBE_REPORT ?= $(REPORTS_DIR)/lane_use.txt

.PHONY: lane_probe
lane_probe:
	@mkdir -p $(PROBE_DIR) $(dir $(PROBE_REPORT))
	@printf '%s\n' $(UNIT_RTL) $(UNIT_MODELS) $(addprefix -v ,$(UNIT_CELLS)) tb/rrp_tb_pkg.sv tb/rrp_tb.sv \
	  tests/probes/lane_use.sv > $(PROBE_DIR)/design.f
	@rm -f $(PROBE_REPORT); failed=0; \
	while IFS='|' read -r name plusargs; do \
	  [ -n "$$name" ] || continue; \
	  timeout $(UNIT_TIMEOUT) $(SIM_CMD) sim --threads $(THREADS) --build-threads $(THREADS) \
	    -f $(PROBE_DIR)/design.f --top rrp_tb $$plusargs < /dev/null > $(PROBE_DIR)/$$name.log 2>&1 || failed=1; \
	  lines=$$(grep -c '^PROBE' $(PROBE_DIR)/$$name.log); \
	  [ "$$lines" -eq 2 ] || failed=1; \
	  printf '%s\n' "$$name" >> $(PROBE_REPORT); grep '^PROBE' $(PROBE_DIR)/$$name.log >> $(PROBE_REPORT); \
	done < tests/cases/lane_use_runs.txt; \
	cat $(PROBE_REPORT); [ $$failed -eq 0 ]

# BENCH WITH INTERNAL CHECKS
# The block bench with RRP_TB_INTERNAL defined, over the runs whose tests then also watch and hold
# signals inside the design. The sign-off bench may not reach inside the design, so these stand apart.
INTERNAL_DIR ?= build/bench_internal
INTERNAL_RUNS ?= dfi_reset resets apb
INTERNAL_PERIOD ?= 0.740741

.PHONY: bench_internal
bench_internal:
	@mkdir -p $(INTERNAL_DIR)
	@printf '%s\n' $(UNIT_RTL) $(UNIT_MODELS) $(addprefix -v ,$(UNIT_CELLS)) tb/rrp_tb_pkg.sv tb/rrp_tb.sv > $(INTERNAL_DIR)/design.f
	@failed=0; \
	for run in $(INTERNAL_RUNS); do \
	  log=$(INTERNAL_DIR)/$$run.log; \
	  ( ulimit -f $$(( $(UNIT_LOG_KIB) * 2 )); timeout $(UNIT_TIMEOUT) $(SIM_CMD) sim --threads $(THREADS) --build-threads $(THREADS) \
	    -D RRP_TB_INTERNAL -f $(INTERNAL_DIR)/design.f --top rrp_tb +test=$$run +period_ns=$(INTERNAL_PERIOD) ) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "test=$$run: pass"; \
	  else echo "test=$$run: FAIL (exit $$status, $${verdict:-no verdict}), see $$log"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(unit_saved_goal)
