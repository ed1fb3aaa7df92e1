# FOUR-STATE AND SCAN SIMULATION
# Outputs go to build/sim. Each target passes only on a clean exit and the bench's own PASS line.
SIM_DIR = build/sim

SIM_LEVELS = siit_lane siit_map siit
SRAM_MODELS = rtl/sram/fakeram7_64x256.sv rtl/sram/fakeram_256x128.sv rtl/sram/fakeregfile_128x64.sv

# NETLISTS
# The routed netlists by default, or the placed ones with SIM_STAGE=place. The top runs flat,
# with each partition's own netlist in place of its block. The netlists are not prerequisites,
# so that a simulation never starts the layout: each run checks that they exist.
SIM_STAGE ?= final
SIM_NETLIST_siit_lane ?= build/siit_lane/$(SIM_STAGE).v
SIM_NETLIST_siit_map  ?= build/siit_map/$(SIM_STAGE).v
SIM_NETLIST_siit      ?= build/siit/$(SIM_STAGE).v

SIM_NETLISTS_siit_lane = $(SIM_NETLIST_siit_lane)
SIM_NETLISTS_siit_map  = $(SIM_NETLIST_siit_map)
SIM_NETLISTS_siit      = $(SIM_NETLIST_siit) $(SIM_NETLIST_siit_lane) $(SIM_NETLIST_siit_map)

define netlists_exist
	@for netlist in $(SIM_NETLISTS_$(1)); do \
	  test -s $$netlist || { echo "$@: netlist $$netlist is missing"; exit 1; }; \
	done
endef

# CELL MODELS
# The kit's models hold the RVT cells only. The LVT and SLVT cells behave alike, so a copy of
# the models is made under each Vt suffix. The kit guards its primitives against a second
# definition.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_VTS = R L SL

$(SIM_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for vt in $(CELL_VTS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@

# KNOWN OUTPUTS AFTER RESET
XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_BENCH = model/siit_model_pkg.sv tb/siit_tb_pins.sv tb/siit_tb_pkg.sv tb/siit_xcheck_tb.sv
XCHECK_FAULTS = no_core_reset x_tvalid

xcheck_run = $(SIM_RUN) --top siit_xcheck_tb --files $(1) --timescale 1ns/1ps

$(XCHECK_DIR)/rtl.f: designs/siit.json $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv $(XCHECK_BENCH)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/siit.json > $@
	printf '%s\n' $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv $(XCHECK_BENCH) >> $@

xcheck: $(XCHECK_DIR)/rtl.f
	$(call xcheck_run,$<) --log $(XCHECK_DIR)/rtl.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log || { echo "xcheck: no PASS line"; exit 1; }

# The same bench on the flat top netlist, where x is not hidden by the RTL's if and case.
xcheck-netlist: $(SIM_DIR)/cells.v $(SRAM_MODELS) $(XCHECK_BENCH)
	$(call netlists_exist,siit)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(SIM_DIR)/cells.v $(SRAM_MODELS) $(SIM_NETLISTS_siit) $(XCHECK_BENCH) > $(XCHECK_DIR)/netlist.f
	$(call xcheck_run,$(XCHECK_DIR)/netlist.f) --netlist --log $(XCHECK_DIR)/netlist.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log || { echo "xcheck-netlist: no PASS line"; exit 1; }

# Each fault run must end in the bench's own report of an unknown output.
xcheck-fault: $(XCHECK_DIR)/rtl.f
	@for fault in $(XCHECK_FAULTS); do \
	  log=$(XCHECK_DIR)/fault_$$fault.log; \
	  if $(call xcheck_run,$<) --log $$log +fault=$$fault > /dev/null; then \
	    echo "xcheck-fault: the run with +fault=$$fault passed"; exit 1; \
	  fi; \
	  grep -q 'unknown: ' $$log || { echo "xcheck-fault: +fault=$$fault failed without reporting an unknown output"; tail -5 $$log; exit 1; }; \
	  echo "xcheck-fault: +fault=$$fault fails as expected:"; grep -m 2 'unknown: ' $$log; \
	done

# SCAN SHIFT
# Each run traces the chains of its netlists again (a few seconds) and shifts through them.
SCAN_WIDTH_siit_lane = 16
SCAN_WIDTH_siit_map  = 8
SCAN_WIDTH_siit      = 80

SCAN_DEFINE_siit_lane = SCAN_LANE
SCAN_DEFINE_siit_map  = SCAN_MAP
SCAN_DEFINE_siit      = SCAN_TOP

scan_trace = python3 scripts/scan_chains.py --top $(1) --chains $(SCAN_WIDTH_$(1)) --models $(CELL_MODELS) $(SRAM_MODELS)
scan_run = $(SIM_RUN) --top scan_shift_tb --files $(1) --netlist --define $(SCAN_DEFINE_$(2)) --timescale 1ns/1ps

define scan_table
	$(call netlists_exist,$(1))
	@mkdir -p $(SIM_DIR)/scan/$(1)
	@rm -f $(SIM_DIR)/scan/$(1)/chains.txt
	$(call scan_trace,$(1)) --table $(SIM_DIR)/scan/$(1)/chains.txt $(SIM_NETLISTS_$(1)) \
		> $(SIM_DIR)/scan/$(1)/chains.rpt || { cat $(SIM_DIR)/scan/$(1)/chains.rpt; exit 1; }
	@cat $(SIM_DIR)/scan/$(1)/chains.rpt
endef

define scan_rules
scan-shift-$(1): $(SIM_DIR)/cells.v $$(SRAM_MODELS) tb/scan_shift_tb.sv scripts/scan_chains.py
	$$(call scan_table,$(1))
	printf '%s\n' $(SIM_DIR)/cells.v $$(SRAM_MODELS) $$(SIM_NETLISTS_$(1)) tb/scan_shift_tb.sv > $(SIM_DIR)/scan/$(1)/files.f
	$$(call scan_run,$(SIM_DIR)/scan/$(1)/files.f,$(1)) --log $(SIM_DIR)/scan/$(1)/shift.log \
		+chains=$(SIM_DIR)/scan/$(1)/chains.txt
	@grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan/$(1)/shift.log || { echo "scan-shift-$(1): no PASS line"; exit 1; }

.PHONY: scan-shift-$(1)
endef
$(foreach level,$(SIM_LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(foreach level,$(SIM_LEVELS),scan-shift-$(level))

# FAULTY NETLISTS
# Copies of the lane netlist with one fault each: a chain cut, a flop's scan enable, a flop's
# clock or a clock gate's test enable tied low. The trace must reject each copy, and the shift
# run against the good netlist's chain table must fail at scan_out. A top netlist with one
# core_clk flop moved to apb_pclk is for the trace alone, because the bench drives both clocks
# from one source.
SCAN_FAULT_DIR = $(SIM_DIR)/scan/fault
SCAN_FAULTS = link enable clock gate

scan-shift-fault: $(SIM_DIR)/cells.v $(SRAM_MODELS) tb/scan_shift_tb.sv scripts/scan_chains.py tests/cases/scan_fault.py
	$(call scan_table,siit_lane)
	$(call netlists_exist,siit)
	@mkdir -p $(SCAN_FAULT_DIR)
	@for kind in $(SCAN_FAULTS); do \
	  python3 tests/cases/scan_fault.py $$kind $(SIM_NETLIST_siit_lane) $(SCAN_FAULT_DIR)/$$kind.v || exit 1; \
	  if $(call scan_trace,siit_lane) --table $(SCAN_FAULT_DIR)/$$kind.txt $(SCAN_FAULT_DIR)/$$kind.v \
	      > $(SCAN_FAULT_DIR)/$$kind.rpt; then \
	    echo "scan-shift-fault: the trace accepted the $$kind fault"; exit 1; \
	  fi; \
	  grep -m 1 '^ERROR: ' $(SCAN_FAULT_DIR)/$$kind.rpt || { echo "scan-shift-fault: the trace failed without an error line"; exit 1; }; \
	  printf '%s\n' $(SIM_DIR)/cells.v $(SRAM_MODELS) $(SCAN_FAULT_DIR)/$$kind.v tb/scan_shift_tb.sv > $(SCAN_FAULT_DIR)/$$kind.f; \
	  if $(call scan_run,$(SCAN_FAULT_DIR)/$$kind.f,siit_lane) --log $(SCAN_FAULT_DIR)/$$kind.log \
	      +chains=$(SIM_DIR)/scan/siit_lane/chains.txt > /dev/null; then \
	    echo "scan-shift-fault: the shift run passed with the $$kind fault"; exit 1; \
	  fi; \
	  grep -m 1 'chain [0-9]* fails' $(SCAN_FAULT_DIR)/$$kind.log || { echo "scan-shift-fault: the shift run failed without a chain report"; tail -5 $(SCAN_FAULT_DIR)/$$kind.log; exit 1; }; \
	done
	python3 tests/cases/scan_fault.py domain $(SIM_NETLIST_siit) $(SCAN_FAULT_DIR)/domain.v
	@if $(call scan_trace,siit) --table $(SCAN_FAULT_DIR)/domain.txt $(SCAN_FAULT_DIR)/domain.v \
	    $(SIM_NETLIST_siit_lane) $(SIM_NETLIST_siit_map) > $(SCAN_FAULT_DIR)/domain.rpt; then \
	  echo "scan-shift-fault: the trace accepted the domain fault"; exit 1; \
	fi
	@grep -m 1 'on one chain' $(SCAN_FAULT_DIR)/domain.rpt || { echo "scan-shift-fault: the trace failed, but not on the clocks"; exit 1; }
	@echo "scan-shift-fault: every fault was rejected"

.PHONY: xcheck xcheck-netlist xcheck-fault scan-shift scan-shift-fault
