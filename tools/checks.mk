# SIMULATION CHECKS
# The include keeps the default goal of the Makefile that includes it, restored at the end.
checks_saved_goal := $(.DEFAULT_GOAL)

RESULTS_DIR ?= build/rrp
REPORTS_DIR ?= $(RESULTS_DIR)/reports
THREADS ?= 4
PYTHON ?= python3
CHECKS_DIR ?= build/checks/$(DESIGN)
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 240
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODELS_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CELL_MODELS_DIR)/empty.v
MACRO_MODELS := $(addprefix models/,fakeram7_256x32.sv fakeram7_64x256.sv fakeram_256x64.sv fakeregfile_64x64.sv)
CHECK_RTL := rtl/rrp_pkg.sv $(filter-out rtl/rrp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SIM_RUN = $(SIM_CMD) sim --seed $(CHECK_SEED) --threads $(THREADS) --build-threads $(THREADS) +seed=$(CHECK_SEED)
CHECK = $(PYTHON) scripts/run_check.py

.PHONY: checks scan_sim reset_xcheck occ_sim
checks: scan_sim reset_xcheck occ_sim

# The LVT and SLVT cells of a netlist are simulated with the kit's RVT models.
CELL_FLAVORS = $(CHECK) run --out $(1) --label "Cell models" --log $(CHECKS_DIR)/cell_flavors.log -- \
  $(PYTHON) scripts/cell_flavors.py --kit $(CELL_MODELS_DIR) --out $(CHECKS_DIR)/cell_flavors.v

# SCAN SHIFT
# With SCAN_DB set to a layout database, for a stage whose netlist the flow does not write, the
# netlist is written from it into $(CHECKS_DIR) first. The database is never a make prerequisite,
# so that this check cannot start the flow.
NETLIST ?= $(RESULTS_DIR)/6_final.v
CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
SCAN_DB ?=
SCAN_NETLIST := $(if $(SCAN_DB),$(CHECKS_DIR)/scan/$(notdir $(basename $(SCAN_DB))).v,$(NETLIST))
SCAN_REPORT := $(REPORTS_DIR)/scan_sim.txt

# Partitions of the top
# Each top chain on a partition's port ends with that partition's chain, which the join checks
# against the chain list of the partition netlist simulated here. SCAN_PARTITION_INSTANCES gives
# each instance path with the top scan port of its chain 0, as rtl/rrp.sv joins them. One chain
# file serves every instance, otherwise the files pair with the instances in order.
SCAN_PARTITION_RESULTS = $(foreach partition,$(PARTITIONS),$(or $(PARTITION_RESULTS),build/$(partition)))
SCAN_PARTITION_NETLISTS ?= $(SCAN_PARTITION_RESULTS:%=%/6_final.v)
SCAN_PARTITION_CHAINS ?= $(SCAN_PARTITION_RESULTS:%=%/scan_chains.txt)
SCAN_PARTITION_INSTANCES ?= $(if $(filter rrp_reorder,$(PARTITIONS)),g_channel[0].u_reorder:12 g_channel[1].u_reorder:14)

# Testbench of each level
SCAN_BENCH ?= $(if $(filter rrp_reorder,$(DESIGN)),rrp_reorder_scan_tb,rrp_scan_tb)
SCAN_PORTS ?= $(if $(filter rrp_reorder,$(DESIGN)),2,16)
SCAN_JOINED := $(if $(SCAN_PARTITION_CHAINS),$(CHECKS_DIR)/scan/chains_joined.txt)

scan_sim:
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)/scan
	@rm -f $(SCAN_REPORT) $(SCAN_JOINED)
	@echo "Scan shift of $(SCAN_NETLIST) with the chains of $(CHAINS)" > $(SCAN_REPORT)
	@$(if $(SCAN_PARTITION_CHAINS),echo "Partitions $(SCAN_PARTITION_INSTANCES) with $(SCAN_PARTITION_NETLISTS)" >> $(SCAN_REPORT); \
	  echo "and the chains of $(SCAN_PARTITION_CHAINS)" >> $(SCAN_REPORT))
	@echo >> $(SCAN_REPORT)
	@$(CHECK) require --out $(SCAN_REPORT) $(if $(SCAN_DB),$(SCAN_DB),$(NETLIST)) $(CHAINS) $(SCAN_PARTITION_NETLISTS) \
	  $(SCAN_PARTITION_CHAINS) $(CELL_MODELS) $(MACRO_MODELS) tests/scan/rrp_scan_shift.sv tests/scan/$(SCAN_BENCH).sv \
	  || exit 1
	@failed=0; \
	$(if $(SCAN_DB),$(CHECK) run --out $(SCAN_REPORT) --label "Netlist of $(SCAN_DB)" --log $(CHECKS_DIR)/scan/netlist.log \
	  --timeout $(CHECK_TIMEOUT) -- env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(SCAN_DB) \
	  NETLIST_FILE=$(SCAN_NETLIST) $(PNR_CMD) -threads $(THREADS) -no_splash -exit tests/scan/write_netlist.tcl \
	  || failed=1;) \
	$(call CELL_FLAVORS,$(SCAN_REPORT)) || failed=1; \
	$(if $(SCAN_JOINED),$(CHECK) run --out $(SCAN_REPORT) --label "Joined chain description" \
	  --log $(CHECKS_DIR)/scan/join.log -- $(PYTHON) scripts/scan_chains_join.py --chains $(CHAINS) \
	  --count $(SCAN_PORTS) --partition-chains $(SCAN_PARTITION_CHAINS) \
	  --instances $(foreach instance,$(SCAN_PARTITION_INSTANCES),'$(instance)') --out $(SCAN_JOINED) || failed=1;) \
	if [ $$failed -eq 0 ]; then \
	  $(CHECK) run --out $(SCAN_REPORT) --label "Chain description" --log $(CHECKS_DIR)/scan/chains.log -- \
	    $(PYTHON) scripts/scan_chain_args.py --chains $(or $(SCAN_JOINED),$(CHAINS)) --count $(SCAN_PORTS) \
	    --out $(CHECKS_DIR)/scan/chains.f --cells $(CHECKS_DIR)/scan/cells.sv --top $(SCAN_BENCH).dut || failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
	  $(CHECK) run --out $(SCAN_REPORT) --label "Shift simulation" --log $(CHECKS_DIR)/scan/sim.log \
	    --timeout $(CHECK_TIMEOUT) --bench-report $(CHECKS_DIR)/scan/bench.txt -- \
	    $(SIM_RUN) -nospecify $(CELL_MODELS) $(CHECKS_DIR)/cell_flavors.v $(MACRO_MODELS) $(SCAN_NETLIST) \
	    $(SCAN_PARTITION_NETLISTS) $(CHECKS_DIR)/scan/cells.sv tests/scan/rrp_scan_shift.sv tests/scan/$(SCAN_BENCH).sv \
	    -f $(CHECKS_DIR)/scan/chains.f --top $(SCAN_BENCH) +report=$(CHECKS_DIR)/scan/bench.txt || failed=1; \
	fi; \
	$(CHECK) verdict --out $(SCAN_REPORT) --failed $$failed

# RESET X CHECK
# The netlist run is left out with XCHECK_NETLIST= on the command line, which the report states.
# The top's synthesized netlist holds its partitions as black boxes, so their own synthesized
# netlists are read with it.
XCHECK_RTL ?= $(CHECK_RTL)
XCHECK_NETLIST ?= $(RESULTS_DIR)/1_synth.v
XCHECK_PARTITION_NETLISTS ?= $(foreach partition,$(PARTITIONS),build/$(partition)/1_synth.v)
XCHECK_NETLISTS := $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST) $(XCHECK_PARTITION_NETLISTS))
XCHECK_REPORT := $(REPORTS_DIR)/reset_xcheck.txt

reset_xcheck:
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)/xcheck
	@rm -f $(XCHECK_REPORT)
	@echo "Reset from an all-X start, RTL$(if $(XCHECK_NETLISTS), and $(XCHECK_NETLISTS))" > $(XCHECK_REPORT)
	@echo >> $(XCHECK_REPORT)
	@$(CHECK) require --out $(XCHECK_REPORT) $(XCHECK_RTL) $(XCHECK_NETLISTS) $(CELL_MODELS) $(MACRO_MODELS) || exit 1
	@failed=0; \
	$(if $(XCHECK_NETLIST),$(call CELL_FLAVORS,$(XCHECK_REPORT)) || failed=1;) \
	$(CHECK) run --out $(XCHECK_REPORT) --label "RTL" --log $(CHECKS_DIR)/xcheck/rtl.log \
	  --timeout $(CHECK_TIMEOUT) --bench-report $(CHECKS_DIR)/xcheck/rtl.txt -- \
	  $(SIM_RUN) $(XCHECK_RTL) $(MACRO_MODELS) $(addprefix -v ,$(CELL_MODELS)) tests/xcheck/rrp_xcheck_tb.sv \
	  --top rrp_xcheck_tb +label=RTL +report=$(CHECKS_DIR)/xcheck/rtl.txt || failed=$$((failed + 1)); \
	$(if $(XCHECK_NETLIST),$(CHECK) run --out $(XCHECK_REPORT) --label "Netlist" --log $(CHECKS_DIR)/xcheck/netlist.log \
	  --timeout $(CHECK_TIMEOUT) --bench-report $(CHECKS_DIR)/xcheck/netlist.txt -- \
	  $(SIM_RUN) -nospecify $(addprefix -v ,$(CELL_MODELS) $(CHECKS_DIR)/cell_flavors.v) $(MACRO_MODELS) \
	  $(XCHECK_NETLISTS) tests/xcheck/rrp_xcheck_tb.sv --top rrp_xcheck_tb +label=netlist \
	  +report=$(CHECKS_DIR)/xcheck/netlist.txt || failed=$$((failed + 1));,\
	echo "The netlist run was left out (XCHECK_NETLIST is empty)." >> $(XCHECK_REPORT); echo >> $(XCHECK_REPORT);) \
	$(CHECK) verdict --out $(XCHECK_REPORT) --failed $$failed --pending signoff/pending --key $(DESIGN)-reset-xcheck

# CLOCK CONTROLLERS
OCC_RTL ?= rtl/rrp_sync.sv rtl/rrp_clock_gate.sv rtl/rrp_clock_mux.sv rtl/rrp_occ.sv rtl/rrp_test_clock_mux.sv
OCC_REPORT := $(REPORTS_DIR)/occ_sim.txt

occ_sim:
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)/occ
	@rm -f $(OCC_REPORT)
	@echo "Clock controllers of core_clk and dfi_clk and the APB test clock switch" > $(OCC_REPORT)
	@echo >> $(OCC_REPORT)
	@$(CHECK) require --out $(OCC_REPORT) $(OCC_RTL) tests/occ/rrp_occ_tb.sv $(CELL_MODELS) || exit 1
	@failed=0; \
	$(CHECK) run --out $(OCC_REPORT) --label "Controller simulation" --log $(CHECKS_DIR)/occ/sim.log \
	  --timeout $(CHECK_TIMEOUT) --bench-report $(CHECKS_DIR)/occ/bench.txt -- \
	  $(SIM_RUN) $(OCC_RTL) $(addprefix -v ,$(CELL_MODELS)) tests/occ/rrp_occ_tb.sv --top rrp_occ_tb \
	  +report=$(CHECKS_DIR)/occ/bench.txt || failed=1; \
	$(CHECK) verdict --out $(OCC_REPORT) --failed $$failed

.DEFAULT_GOAL := $(checks_saved_goal)
