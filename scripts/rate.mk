# LANE RATE
# Cycles per output beat of lane 0 on back-to-back datagrams, on the grade's RTL and, as the
# faulty input, on B0's. Outputs go to build/rate, a folder per run.
$(if $(GRADE_RTL_DIR),,$(error scripts/rate.mk is included before flow/grade.mk))

RATE_DIR      = build/rate
RATE_BENCH    = tb/siit_tb_pins.sv tb/siit_tb_pkg.sv tests/rate/siit_rate_pkg.sv tests/rate/siit_rate_tb.sv
RATE_PLUSARGS = +revision=B0 +period_ns=0.8

# The top's RTL and SRAM models of the tree in $(1)
rate_files = model/siit_model_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	$(patsubst rtl/%,$(1)/%,$(RTL_siit) $(SRAM_MODELS)) $(RATE_BENCH)

rate_run = $(SIM_RUN) --top siit_rate_tb --files $(1)/files.f --log $(1)/rate.log --timescale 1ns/1ps \
	$(RATE_PLUSARGS)

rate-1250: grade-rtl
	@mkdir -p $(RATE_DIR)/g1250
	@printf '%s\n' $(call rate_files,$(GRADE_RTL_DIR)) > $(RATE_DIR)/g1250/files.f
	$(call rate_run,$(RATE_DIR)/g1250)
	@grep -q '^RATE PASS$$' $(RATE_DIR)/g1250/rate.log || { echo "rate-1250: no PASS line"; exit 1; }

# B0 takes three cycles for every datagram, so its run must end in RATE FAIL with the patterns
# that miss the bound.
rate-fault: b0-rtl
	@mkdir -p $(RATE_DIR)/b0
	@printf '%s\n' $(call rate_files,$(B0_RTL_DIR)) > $(RATE_DIR)/b0/files.f
	@if $(call rate_run,$(RATE_DIR)/b0) > /dev/null && grep -q '^RATE PASS$$' $(RATE_DIR)/b0/rate.log; then \
	  echo "rate-fault: the check passed B0's RTL"; exit 1; \
	fi
	@grep -q '^RATE FAIL$$' $(RATE_DIR)/b0/rate.log || { echo "rate-fault: the run on B0's RTL ended without RATE FAIL"; tail -5 $(RATE_DIR)/b0/rate.log; exit 1; }
	@grep '^RATE FAIL .' $(RATE_DIR)/b0/rate.log || { echo "rate-fault: no pattern over the bound"; exit 1; }
	@echo "rate-fault: B0's RTL fails as expected"

.PHONY: rate-1250 rate-fault
