# EQUIVALENCE
NETLIST ?= $(RESULTS_DIR)/6_final.v
REPORTS_DIR ?= $(RESULTS_DIR)/reports
STAMPS_DIR ?= $(RESULTS_DIR)/stamps
EQUIV_DIR ?= $(RESULTS_DIR)/eqcheck
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_CLOCKS ?= core_clk dfi_clk apb_clk scan_clk
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_RECONNECT ?=
# Hardened partitions stay boxes, compared at their pins.
EQUIV_BLACKBOXES ?=
EQUIV_BUDGET_S ?= 1800
EQUIV_RTL ?= rtl/rrp_pkg.sv $(filter-out rtl/rrp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The slow-corner views that synthesis reads, macros last.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
    $(firstword $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))

$(STAMPS_DIR)/eqcheck.sha256: $(NETLIST) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(NETLIST) $(EQUIV_RTL) $(EQUIV_HINTS)/hints.lec tools/eqcheck.mk tools/eqcheck/*; \
	  printf '%s\n' 'EQUIV_LIBS=$(strip $(EQUIV_LIBS))' 'EQUIV_CLOCKS=$(EQUIV_CLOCKS)' \
	  'EQUIV_CONSTANTS=$(EQUIV_CONSTANTS)' 'EQUIV_REMOVED_PORTS=$(EQUIV_REMOVED_PORTS)' 'EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)' \
	  'EQUIV_BLACKBOXES=$(EQUIV_BLACKBOXES)' 'EQUIV_RECONNECT=$(EQUIV_RECONNECT)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. The report is written on every outcome and ends in PASS or FAIL.
$(REPORTS_DIR)/equivalence.txt: $(STAMPS_DIR)/eqcheck.sha256
	@mkdir -p $(REPORTS_DIR) && rm -f $@
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_CMD) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES)) --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/remove_ports.py $(NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(DESIGN) \
	  $(addprefix --port ,$(EQUIV_REMOVED_PORTS)) $(addprefix --reconnect ,$(EQUIV_RECONNECT))
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|' \
	  -e 's|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|' \
	  -e 's|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(EQUIV_CONSTANTS)))|' \
	  -e "s|@HINTS@|$$(readlink -f $(EQUIV_HINTS))|" -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/job.yaml
	folder=$$(readlink -f $(EQUIV_DIR)); status=0; \
	  (cd $$folder && timeout $$(($(EQUIV_BUDGET_S) + 300)) $(EQUIV_CMD) --config job.yaml > run.log 2>&1) || status=$$?; \
	  echo $$status > $$folder/exit_code
	$(PYTHON) tools/eqcheck/report.py --json $(EQUIV_DIR)/eqcheck.json --exit-code "$$(cat $(EQUIV_DIR)/exit_code)" \
	  --netlist $(NETLIST) --rtl "$(sort $(dir $(EQUIV_RTL)))" --clocks "$(EQUIV_CLOCKS)" --constants "$(EQUIV_CONSTANTS)" \
	  --removed-ports "$(EQUIV_REMOVED_PORTS)" > $@ || true
	@cat $@

.PHONY: equivalence FORCE
equivalence: $(REPORTS_DIR)/equivalence.txt
	@test "$$(tail -n 1 $<)" = PASS
