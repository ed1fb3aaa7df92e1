# FLAT TIMING
# Every level's netlist is linked into one design, each partition copy with its own level's
# SPEF, and timed in both modes at the slow and the fast corner, one corner to a session. The
# run reads the layout as it stands and starts no layout step, so a missing netlist or SPEF
# fails.
FLAT_STAGE   ?= final
FLAT_THREADS ?= 4
FLAT_JOBS    ?= 2
FLAT_LEVELS   = siit_lane siit_map siit
FLAT_TOP      = $(lastword $(FLAT_LEVELS))
FLAT_MODES    = func shift
FLAT_CORNERS  = slow fast
FLAT_ROOT     = build/flat
# The levels' build folder and the suffix of their settings and constraints (a speed grade's)
FLAT_BUILD   ?= build
FLAT_SUFFIX  ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Parasitics are the layout's extracted SPEF after routing, and before it an estimate from the
# stage's placed database; none times every wire as zero. The netlists before the clock tree
# have no tree, so their clocks stay ideal.
FLAT_PARASITICS ?= $(if $(filter final,$(FLAT_STAGE)),extracted,estimated)
flat_clocks = $(if $(filter synth floorplan global_place place,$(1)),ideal,propagated)
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(FLAT_BUILD)/$(1)/$(2).v)
flat_spef = $(or $(FLAT_SPEF_$(1)),$(if $(filter extracted,$(3)),$(FLAT_BUILD)/$(1)/$(2).spef,$(if $(filter estimated,$(3)),$(FLAT_ROOT)/$(2)/$(1).spef,none)))

$(if $(filter extracted estimated none,$(FLAT_PARASITICS)),,$(error FLAT_PARASITICS is extracted, estimated or none, not $(FLAT_PARASITICS)))

# $(call flat_env,STAGE,PARASITICS)
flat_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LEVELS="$(FLAT_LEVELS)" FLAT_STAGE=$(1) \
	FLAT_CLOCKS=$(call flat_clocks,$(1)) \
	$(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(call flat_netlist,$(level),$(1)) \
		FLAT_SPEF_$(level)=$(call flat_spef,$(level),$(1),$(2)))

# $(call flat_session,MODE,CORNER,FOLDER), after flat_env; flat_command starts the session
# The top's constraints of each mode. The recipes name the mode in the shell, so the shell picks them.
FLAT_SDC_func  ?= constraints/$(FLAT_TOP).func.sdc
FLAT_SDC_shift ?= constraints/$(FLAT_TOP).shift.sdc
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	FLAT_SDC=$$(case $(1) in (func) echo $(FLAT_SDC_func);; (shift) echo $(FLAT_SDC_shift);; (*) echo no-mode-$(1);; esac)
flat_command = $(PNR) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl

# $(call flat_estimate,LEVEL,STAGE)
flat_estimate = LEVEL=$(1)$(FLAT_SUFFIX) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(FLAT_BUILD) BUILD_DIR=$(FLAT_BUILD)/$(1) \
	FROM_STAGE=$(2) SDC_FILE=constraints/$(1)$(FLAT_SUFFIX).func.sdc FLAT_ESTIMATE=$(FLAT_ROOT)/$(2)/$(1).spef $(flat_command)

# ESTIMATED PARASITICS
# Written afresh on every run, so that they always match the placed databases.
flat-parasitics-%:
	@mkdir -p $(FLAT_ROOT)/$*
	@printf '%s\n' $(FLAT_LEVELS) | xargs -P $(FLAT_JOBS) -n 1 sh -c \
		'$(call flat_estimate,$$0,$*) > $(FLAT_ROOT)/$*/$$0.spef.log 2>&1 || { tail -20 $(FLAT_ROOT)/$*/$$0.spef.log; exit 1; }'

# SESSIONS AND SUMMARY
# Each session writes its report, summary and status; the summary joins them, and the run fails
# unless every session passed.
FLAT_DIR = $(FLAT_ROOT)/$(FLAT_STAGE)
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))

flat-timing: $(if $(filter estimated,$(FLAT_PARASITICS)),flat-parasitics-$(FLAT_STAGE))
	@mkdir -p $(FLAT_DIR)
	@rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS)) $(FLAT_ROOT)/summary.tsv $(FLAT_ROOT)/report.txt
	@start=$$(date +%s); printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(FLAT_JOBS) -n 1 sh -c \
		'$(call flat_env,$(FLAT_STAGE),$(FLAT_PARASITICS)) $(call flat_session,$${0%.*},$${0#*.},$(FLAT_DIR)/$$0) \
		$(flat_command) > $(FLAT_DIR)/$$0.log 2>&1; echo $$? > $(FLAT_DIR)/$$0.status'; \
		echo "flat timing at stage $(FLAT_STAGE): $$(( $$(date +%s) - start )) s for $(words $(FLAT_SESSIONS)) sessions"
	@printf 'stage\tmode\tcorner\tsection\titem\tfigure\tvalue\n' > $(FLAT_ROOT)/summary.tsv
	@status=0; for session in $(FLAT_SESSIONS); do \
		if [ ! -s $(FLAT_DIR)/$$session/summary.tsv ] || [ ! -s $(FLAT_DIR)/$$session/report.txt ]; then \
			echo "$$session: no report"; grep '^FAIL' $(FLAT_DIR)/$$session.log || tail -5 $(FLAT_DIR)/$$session.log; \
			status=1; continue; \
		fi; \
		cat $(FLAT_DIR)/$$session/summary.tsv >> $(FLAT_ROOT)/summary.tsv; \
		cat $(FLAT_DIR)/$$session/report.txt >> $(FLAT_ROOT)/report.txt; echo >> $(FLAT_ROOT)/report.txt; \
		[ "$$(cat $(FLAT_DIR)/$$session.status)" = 0 ] || status=1; \
	done; \
	printf '%-12s %10s %10s %10s %10s %8s %9s\n' session setup_wns setup_tns hold_wns hold_tns seconds failures; \
	awk -F '\t' '$$4 == "overall" || $$4 == "run" { value[$$2 "." $$3, $$6] = $$7; seen[$$2 "." $$3] = 1 } \
		END { for (key in seen) printf "%-12s %10s %10s %10s %10s %8s %9s\n", key, value[key, "setup_wns_ps"], \
		value[key, "setup_tns_ps"], value[key, "hold_wns_ps"], value[key, "hold_tns_ps"], value[key, "seconds"], \
		value[key, "failures"] }' $(FLAT_ROOT)/summary.tsv | sort; \
	grep -hs '^FAIL' $(addsuffix /report.txt,$(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))) | sort | uniq -c | sort -rn | head -20; \
	echo "Reports in $(FLAT_DIR)/MODE.CORNER, joined in $(FLAT_ROOT)/report.txt and $(FLAT_ROOT)/summary.tsv."; \
	echo "The flat run passes only when setup and hold slack are at least 0 in every mode at every corner."; \
	if [ $$status = 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; \
	exit $$status

# FAULTY INPUTS
# Each case must make the script exit non-zero with the FAIL line named here: the lane's SPEF
# read at the map, the map's SPEF with every tenth net left out, a missing SPEF, the map's
# netlist left out, and a setup uncertainty that no path between partitions meets. They run on
# the placed netlists with estimated parasitics.
FLAT_FAULT_STAGE ?= place
FLAT_FAULT_DIR    = $(FLAT_ROOT)/fault

# $(call flat_fault,CASE,SETTINGS,FAIL LINE), a session in func at the slow corner
flat_fault = @if $(call flat_env,$(FLAT_FAULT_STAGE),estimated) $(call flat_session,func,slow,$(FLAT_FAULT_DIR)/$(1)) \
		$(2) $(flat_command) > $(FLAT_FAULT_DIR)/$(1).log 2>&1; then \
		echo "$(1): the flat run passed a faulty input"; exit 1; \
	fi; \
	grep -E '$(3)' $(FLAT_FAULT_DIR)/$(1).log || { tail -20 $(FLAT_FAULT_DIR)/$(1).log; echo "$(1): no line matches $(3)"; exit 1; }

flat-timing-fault: flat-parasitics-$(FLAT_FAULT_STAGE)
	@rm -rf $(FLAT_FAULT_DIR) && mkdir -p $(FLAT_FAULT_DIR)
	@awk '/^\*D_NET/ { count++; skip = count % 10 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
		$(FLAT_ROOT)/$(FLAT_FAULT_STAGE)/siit_map.spef > $(FLAT_FAULT_DIR)/siit_map_partial.spef
	$(call flat_fault,lane_spef_at_map,FLAT_SPEF_siit_map=$(FLAT_ROOT)/$(FLAT_FAULT_STAGE)/siit_lane.spef,^FAIL parasitics: .*siit_lane.spef can.t be read at u_map)
	$(call flat_fault,partial_spef,FLAT_SPEF_siit_map=$(FLAT_FAULT_DIR)/siit_map_partial.spef,^FAIL annotation: [0-9]+ loaded drivers have no parasitics)
	$(call flat_fault,missing_spef,FLAT_SPEF_siit_map=$(FLAT_FAULT_DIR)/missing.spef,^FAIL parasitics: .*missing.spef of siit_map not found)
	$(call flat_fault,map_left_out,FLAT_LEVELS="siit_lane siit",^FAIL link: cells without timing: siit_map)
	$(call flat_fault,tight_clock,FLAT_SDC=tests/cases/flat_fault_tight.sdc,^FAIL path: [0-9]+ setup endpoints from u_lane3 to u_map fail)
	@echo "flat-timing-fault: every faulty input rejected"

.PHONY: flat-timing flat-timing-fault
