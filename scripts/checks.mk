# TARGET CHECKS
# Each check reads the database of TARGET_STAGE as it stands and starts no layout run, so a
# missing database fails. The rules need LEVELS, so this file is included after the level list.
$(if $(LEVELS),,$(error scripts/checks.mk is included before LEVELS is set))

TARGET_STAGE  ?= final
FAULT_STAGE   ?= place
CHECK_THREADS ?= 4
CHECK_DIR      = build/checks
FAULT_DIR      = $(CHECK_DIR)/fault

target_check = CHECK_LEVEL=$(1) CHECK_INPUT=$(2) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_targets.tcl
totals_check = CHECK_INPUTS="$(1)" $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_totals.tcl
fault_case   = FAULT_INPUT=$(2) FAULT_DIR=$(FAULT_DIR) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit tests/cases/$(1).tcl

TARGET_CHECKS = $(addprefix check-targets-,$(LEVELS))

$(TARGET_CHECKS): check-targets-%:
	@mkdir -p $(CHECK_DIR)
	@$(call target_check,$*,build/$*/$(TARGET_STAGE).odb) > $(CHECK_DIR)/$*.$(TARGET_STAGE).log 2>&1; \
		status=$$?; cat $(CHECK_DIR)/$*.$(TARGET_STAGE).log; exit $$status

check-totals:
	@mkdir -p $(CHECK_DIR)
	@$(call totals_check,$(foreach level,$(LEVELS),build/$(level)/$(TARGET_STAGE).odb)) > $(CHECK_DIR)/totals.$(TARGET_STAGE).log 2>&1; \
		status=$$?; cat $(CHECK_DIR)/totals.$(TARGET_STAGE).log; exit $$status

# CELL PLAN
# Cells of each synthesized netlist by unit and of each routed database by kind, from which the
# planned placed cells of the totals check come
cell-plan:
	@mkdir -p $(CHECK_DIR)
	@PLAN_LEVELS="$(LEVELS)" PLAN_REPORT=$(CHECK_DIR)/cell_plan.txt $(PNR) -threads $(CHECK_THREADS) -no_splash -exit \
		scripts/cell_plan.tcl > $(CHECK_DIR)/cell_plan.log 2>&1 || { tail -20 $(CHECK_DIR)/cell_plan.log; exit 1; }
	@cat $(CHECK_DIR)/cell_plan.txt

# FAULTY LAYOUTS
# Each planted fault must make its check exit non-zero with the FAIL line named here.
fault_reject = @if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed a faulty input"; exit 1; \
	fi; \
	grep -E '$(3)' $(FAULT_DIR)/$(1).log || { cat $(FAULT_DIR)/$(1).log; echo "$(1): no line matches $(3)"; exit 1; }

check-targets-fault:
	@mkdir -p $(FAULT_DIR) && rm -f $(FAULT_DIR)/missing.odb
	$(call fault_case,targets_fault_lane,build/siit_lane/$(FAULT_STAGE).odb) > $(FAULT_DIR)/lane_cases.log 2>&1 || { tail -20 $(FAULT_DIR)/lane_cases.log; exit 1; }
	$(call fault_case,targets_fault_top,build/siit/$(FAULT_STAGE).odb) > $(FAULT_DIR)/top_cases.log 2>&1 || { tail -20 $(FAULT_DIR)/top_cases.log; exit 1; }
	$(call fault_case,targets_fault_top_clock,build/siit/cts.odb) > $(FAULT_DIR)/top_clock_cases.log 2>&1 || { tail -20 $(FAULT_DIR)/top_clock_cases.log; exit 1; }
	$(call fault_reject,siit_lane_utilization,$(call target_check,siit_lane,$(FAULT_DIR)/siit_lane_utilization.odb),^FAIL utilization)
	$(call fault_reject,siit_lane_slvt,$(call target_check,siit_lane,$(FAULT_DIR)/siit_lane_slvt.odb),^FAIL SLVT share)
	$(call fault_reject,siit_lane_hold,$(call target_check,siit_lane,$(FAULT_DIR)/siit_lane_hold.odb),^FAIL hold-repair cells [0-9]+ of [0-9]+ placed cells, 10)
	$(call fault_reject,siit_lane_spares,$(call target_check,siit_lane,$(FAULT_DIR)/siit_lane_spares.odb),^FAIL unused spares)
	$(call fault_reject,siit_lane_cluster,$(call target_check,siit_lane,$(FAULT_DIR)/siit_lane_cluster.odb),^FAIL [1-9][0-9]* of [0-9]+ cells over 25 um)
	$(call fault_reject,siit_lane_clock,$(call target_check,siit_lane,$(FAULT_DIR)/siit_lane_clock.odb),^FAIL .* 1 unclocked. 1 on a net of their own. 0 clocked straight)
	$(call fault_reject,siit_clock,$(call target_check,siit,$(FAULT_DIR)/siit_clock.odb),^FAIL .* beyond 40.0 um of every working leaf, 0 unclocked, 1 on a net of their own)
	$(call fault_reject,siit_channel,$(call target_check,siit,$(FAULT_DIR)/siit_channel.odb),^FAIL channel from (u_lane1 to u_map|u_map to u_lane1) 14.04 um)
	$(call fault_reject,siit_lanes,$(call totals_check,build/siit_lane/$(FAULT_STAGE).odb build/siit_map/$(FAULT_STAGE).odb $(FAULT_DIR)/siit_lanes.odb),^FAIL 53 macros)
	$(call fault_reject,missing_level,$(call target_check,siit_map,$(FAULT_DIR)/missing.odb),^FAIL database .* can.t be read)
	$(call fault_reject,other_level,$(call target_check,siit_map,build/siit_lane/$(FAULT_STAGE).odb),^FAIL database .* holds siit_lane)
	$(call fault_reject,missing_totals,$(call totals_check,build/siit_lane/$(FAULT_STAGE).odb $(FAULT_DIR)/missing.odb build/siit/$(FAULT_STAGE).odb),^FAIL database .* can.t be read)
	@echo "check-targets-fault: every faulty input rejected"

# The lane with a delay cell added for each of its placed cells must fail its plan and the total
check-totals-fault:
	@mkdir -p $(FAULT_DIR)
	FAULT_INPUT=build/siit_lane/$(FAULT_STAGE).odb FAULT_DIR=$(FAULT_DIR) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit \
		scripts/cell_plan.fault.tcl > $(FAULT_DIR)/cells_case.log 2>&1 || { tail -20 $(FAULT_DIR)/cells_case.log; exit 1; }
	$(call fault_reject,siit_lane_cells,$(call totals_check,$(FAULT_DIR)/siit_lane_cells.odb build/siit_map/$(FAULT_STAGE).odb build/siit/$(FAULT_STAGE).odb),^FAIL siit_lane: [0-9]+ placed cells, .* on its plan)
	@grep -E '^FAIL [0-9]+ placed cells over the levels of siit' $(FAULT_DIR)/siit_lane_cells.log
	@echo "check-totals-fault: every faulty input rejected"

.PHONY: $(TARGET_CHECKS) check-totals cell-plan check-targets-fault check-totals-fault

# MACRO SUPPLY PINS
# The lane's grid warns of M4-M5 vias it drops at two payload macros, where an M5 strap only
# grazes the pins' ends; every supply pin shape of every macro must still hold a via.
macro_pin_vias = GRID_DB=$(1) $(2) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/macro_pin_vias.tcl

macro-pin-vias-%:
	@mkdir -p $(CHECK_DIR)
	@$(call macro_pin_vias,build/$*/$(TARGET_STAGE).odb) > $(CHECK_DIR)/$*.pin_vias.log 2>&1; \
		status=$$?; cat $(CHECK_DIR)/$*.pin_vias.log; exit $$status

macro-pin-vias-fault:
	@mkdir -p $(FAULT_DIR)
	$(call fault_reject,pin_vias,$(call macro_pin_vias,build/siit_lane/$(TARGET_STAGE).odb,GRID_BREAK='u_payload_ram.g_macro\[7\].u_ram'),supply pin shapes without a via: [1-9])
	@echo "macro-pin-vias-fault: the dropped vias were found"

.PHONY: macro-pin-vias-fault
