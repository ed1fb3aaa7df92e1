# THE 1.25 GHZ SPEED GRADE
# B0's function at an 800 ps core clock in B0's outline, pins and port budgets. Its RTL is B0's
# patched tree with the grade's own timing patches (rtl/g1250) on top, written to
# build/g1250/rtl, so that A0's and B0's sources stay as they are. Every level runs the whole
# layout from synthesis, on the 1.125 GHz floorplans, in build/g1250/LEVEL, with the settings
# under flow/LEVEL_1250 and the constraints constraints/LEVEL_1250.func.sdc. Included after the
# B0 rules of the Makefile.
$(if $(B0_RTL_DIR),,$(error flow/grade.mk is included before B0_RTL_DIR is set))

GRADE         = 1250
GRADE_DIR     = build/g$(GRADE)
GRADE_RTL_DIR = $(GRADE_DIR)/rtl
GRADE_PATCHES = $(sort $(wildcard rtl/g$(GRADE)/*.patch))

$(foreach level,$(LEVELS),$(eval LAYOUT_SDC_$(level)_$(GRADE) ?= constraints/$(level)_$(GRADE).func.sdc))

# RTL: B0's tree, then the grade's patches in name order
$(GRADE_DIR)/rtl.done: $(B0_DIR)/rtl.done $(call stamped,$(GRADE_PATCHES))
	rm -rf $(GRADE_RTL_DIR)
	mkdir -p $(GRADE_RTL_DIR)
	cp -r $(B0_RTL_DIR)/. $(GRADE_RTL_DIR)/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_DIR) -p0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

grade-rtl: $(GRADE_DIR)/rtl.done

.PHONY: grade-rtl

# SYNTHESIS
# The same script and level settings as A0 and B0, with the grade's constraints and RTL
grade_rtl = $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(RTL_$(1)))
grade_synth_env = $(call synth_env,$(1)) SYNTH_OUT=$(GRADE_DIR)/$(1) SYNTH_SDC=$(LAYOUT_SDC_$(1)_$(GRADE)) \
	SYNTH_FILES="$(call grade_rtl,$(1))"

define grade_synth_rules
$(GRADE_DIR)/$(1)/synth.v: $(GRADE_DIR)/rtl.done $$(call stamped,$$(wildcard designs/$(1)_$(GRADE).json) \
		$$(LAYOUT_SDC_$(1)_$(GRADE)) $$(SYNTH_SCRIPT))
	@mkdir -p $(GRADE_DIR)/$(1)
	$$(call grade_synth_env,$(1)) $$(SYNTH_RUN) > $(GRADE_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(GRADE_DIR)/$(1)/synth.log; exit 1; }
	@cat $(GRADE_DIR)/$(1)/synth_counts.txt

$(GRADE_DIR)/$(1)/synth.v.sha: $(GRADE_DIR)/$(1)/synth.v
	@sha256sum $$< | cmp -s - $$@ 2>/dev/null || sha256sum $$< > $$@

synth-$(1)_$(GRADE): $(GRADE_DIR)/$(1)/synth.v

# The final netlist against the grade's RTL, guided by its synthesis
equiv-$(1)_$(GRADE): $(GRADE_DIR)/$(1)/final.v $(GRADE_DIR)/$(1)/synth.v
	$$(call grade_synth_env,$(1)) EQUIV_OUT=$(GRADE_DIR)/$(1) $$(EQUIV_RUN) $(1) $(GRADE_DIR)/$(1)/final.v $$(CLOCKS_$(1))

.PHONY: synth-$(1)_$(GRADE) equiv-$(1)_$(GRADE)
endef
$(foreach level,$(LEVELS),$(eval $(call grade_synth_rules,$(level))))

# LAYOUT AND VIEWS
# The rules of A0's layout, in the grade's folder and with its settings; the targets carry the
# grade's suffix (place-siit_lane_1250, final-siit_1250, views-siit_map_1250 and so on). A level
# in HOLD_ECO_LEVELS finishes from its hold ECO (see below) instead of the routed stage.
HOLD_ECO_LEVELS = siit_lane siit_map siit
$(foreach level,$(PARTITIONS) siit,$(eval $(call layout_rules,$(level),$(GRADE_DIR),$(level)_$(GRADE),_$(GRADE),$(if $(filter $(level),$(HOLD_ECO_LEVELS)),eco))))
$(foreach level,$(PARTITIONS) siit,$(eval $(call view_rules,$(level),$(GRADE_DIR),$(level)_$(GRADE),_$(GRADE))))

# HOLD ECO AFTER ROUTING
# Sign-off extracts the routed layout (its parasitics check alone, on the routed DEF); sessions
# of one corner and one mode on that extraction list the ends under the level's hold margin and,
# at the slow corner, those with little setup slack (flow/common/hold_ends.tcl); one stage then
# buffers those ends on the routed database and routes only the nets that it split
# (flow/common/hold_eco.tcl), after a repeater for each load pin over the slew limit in sign-off's
# electrical check of the same layout. Settings: flow/LEVEL_1250/hold_eco.tcl.
# $(1) level
eco_sessions = fast.func fast.shift slow.func slow.shift
define hold_eco_rules
$(GRADE_DIR)/$(1)/eco_parasitics/parasitics/SS.spef: $(GRADE_DIR)/$(1)/route.odb signoff/$(1)_$(GRADE).toml
	signoff run signoff/$(1)_$(GRADE).toml -D stage=route --only parasitics --out $(GRADE_DIR)/$(1)/eco_parasitics \
		> $(GRADE_DIR)/$(1)/eco_parasitics.log 2>&1 || { tail -20 $(GRADE_DIR)/$(1)/eco_parasitics.log; exit 1; }
	@grep -q '^PASS  parasitics' $(GRADE_DIR)/$(1)/eco_parasitics.log || { tail -20 $(GRADE_DIR)/$(1)/eco_parasitics.log; exit 1; }
	@test -s $$@ && test -s $(GRADE_DIR)/$(1)/eco_parasitics/parasitics/FF.spef

$(GRADE_DIR)/$(1)/eco_parasitics/parasitics/FF.spef: $(GRADE_DIR)/$(1)/eco_parasitics/parasitics/SS.spef
	@:

# Pins over the slew and capacitance limits in sign-off's electrical check of the routed layout,
# which may fail there: the stage mends them
$(GRADE_DIR)/$(1)/eco_electrical.tsv: $(GRADE_DIR)/$(1)/route.odb signoff/$(1)_$(GRADE).toml $$(call stamped,scripts/electrical_pins.py)
	-signoff run signoff/$(1)_$(GRADE).toml -D stage=route --only electrical --out $(GRADE_DIR)/$(1)/eco_electrical \
		> $(GRADE_DIR)/$(1)/eco_electrical.log 2>&1
	@grep -q '^\(PASS\|FAIL\)  electrical' $(GRADE_DIR)/$(1)/eco_electrical.log || { tail -20 $(GRADE_DIR)/$(1)/eco_electrical.log; exit 1; }
	python3 scripts/electrical_pins.py $(GRADE_DIR)/$(1)/eco_electrical --out $$@

$(GRADE_DIR)/$(1)/eco_ends.%.tsv: $(GRADE_DIR)/$(1)/route.odb $(GRADE_DIR)/$(1)/eco_parasitics/parasitics/SS.spef \
		$$(call stamped,flow/common/hold_ends.tcl flow/$(1)_$(GRADE)/hold_eco.tcl constraints/$(1).shift.sdc)
	$$(call layout_env,$(1),$(GRADE_DIR),$(1)_$(GRADE)) ECO_FROM=route ECO_ENDS=$$@ \
		CORNERS=$$(word 1,$$(subst ., ,$$*)) ECO_MODE=$$(word 2,$$(subst ., ,$$*)) \
		ECO_SPEF=$(GRADE_DIR)/$(1)/eco_parasitics/parasitics/$$(if $$(filter slow.%,$$*),SS,FF).spef \
		$$(if $$(filter %.shift,$$*),SDC_FILE=constraints/$(1).shift.sdc) $$(layout_pin) \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/hold_ends.tcl \
		> $(GRADE_DIR)/$(1)/eco_ends.$$*.log 2>&1 || { tail -20 $(GRADE_DIR)/$(1)/eco_ends.$$*.log; exit 1; }
	@tail -n 1 $(GRADE_DIR)/$(1)/eco_ends.$$*.log

$(GRADE_DIR)/$(1)/eco.v $(GRADE_DIR)/$(1)/eco.def: $(GRADE_DIR)/$(1)/eco.odb
	@:

$(GRADE_DIR)/$(1)/eco.odb: $(GRADE_DIR)/$(1)/route.odb $$(foreach session,$$(eco_sessions),$(GRADE_DIR)/$(1)/eco_ends.$$(session).tsv) \
		$(GRADE_DIR)/$(1)/eco_electrical.tsv $$(call stamped,flow/common/hold_eco.tcl flow/$(1)_$(GRADE)/hold_eco.tcl)
	$$(call layout_run,$(1),hold_eco,CORNERS="slow fast" ECO_FROM=route ECO_ELECTRICAL=$(GRADE_DIR)/$(1)/eco_electrical.tsv \
		ECO_SPEF_SLOW=$(GRADE_DIR)/$(1)/eco_parasitics/parasitics/SS.spef \
		ECO_SPEF_FAST=$(GRADE_DIR)/$(1)/eco_parasitics/parasitics/FF.spef \
		ECO_ENDS_FILES="$$(foreach session,$$(eco_sessions),$(GRADE_DIR)/$(1)/eco_ends.$$(session).tsv)",$(GRADE_DIR),$(1)_$(GRADE))
	@grep '^hold ECO: [0-9]* buffers' $(GRADE_DIR)/$(1)/hold_eco.log

eco-$(1)_$(GRADE): $(GRADE_DIR)/$(1)/eco.odb

.PHONY: eco-$(1)_$(GRADE)
endef
$(foreach level,$(HOLD_ECO_LEVELS),$(eval $(call hold_eco_rules,$(level))))

# Every level placed: the trial at 800 ps
place-$(GRADE): $(foreach level,$(PARTITIONS) siit,place-$(level)_$(GRADE))

.PHONY: place-$(GRADE)

# PATH CLASSES
# The worst setup path of each class (ports, SRAM reads, the residue loop, bank compare, the
# top's channels and so on) at a stage of the grade's layout: placement by default, with the
# flow's estimates, or the routed layout with its extracted parasitics (CLASS_STAGE=final).
# CLASS_TIMING=signoff times the routed layout as sign-off's sessions do: the slow corner alone,
# on sign-off's extraction from its last whole run of the level in build/signoff.
CLASS_STAGE  ?= place
CLASS_TIMING ?= flow
CLASS_DIR     = $(GRADE_DIR)/classes
class_name    = $(CLASS_STAGE)$(if $(filter signoff,$(CLASS_TIMING)),.signoff)

define grade_class_rules
classes-$(1)_$(GRADE):
	@mkdir -p $(CLASS_DIR)
	@$$(call layout_env,$(1),$(GRADE_DIR),$(1)_$(GRADE)) FROM_STAGE=$$(CLASS_STAGE) \
		CLASS_OUTPUT=$(CLASS_DIR)/$(1).$$(class_name).txt \
		$$(if $$(filter signoff,$$(CLASS_TIMING)),CORNERS=slow) \
		CLASS_SPEF=$$(if $$(filter final,$$(CLASS_STAGE)),$$(if $$(filter signoff,$$(CLASS_TIMING)),build/signoff/$(1)_$(GRADE)/parasitics/SS.spef,$(GRADE_DIR)/$(1)/final.spef)) \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit scripts/path_classes.tcl \
		> $(CLASS_DIR)/$(1).$$(class_name).log 2>&1 || { tail -5 $(CLASS_DIR)/$(1).$$(class_name).log; exit 1; }
	@sed -n '1,/^$$$$/p' $(CLASS_DIR)/$(1).$$(class_name).txt

.PHONY: classes-$(1)_$(GRADE)
endef
$(foreach level,$(PARTITIONS) siit,$(eval $(call grade_class_rules,$(level))))

classes-$(GRADE): $(foreach level,$(PARTITIONS) siit,classes-$(level)_$(GRADE))

.PHONY: classes-$(GRADE)

# CORRELATION WITH SIGN-OFF
# Every end of a routed level in router sessions beside sign-off's reading of the same end, by
# path class (scripts/correlate.tcl, scripts/correlate.py), from the level's last whole sign-off
# run in build/signoff. Sessions set up as sign-off's: one corner and one mode, sign-off's
# extraction, constraints read after it; "plain" with the router's own timer and port budgets,
# "mended" as the level sets them. Sessions of the flow's repair rounds: both corners, the flow's
# extraction and order of reading. The mended sessions must lie within CORR_BOUND of sign-off.
CORR_DIR     = $(GRADE_DIR)/correlation
CORR_BOUND  ?= 3
corr_modes   = func shift
corr_corners = slow typical fast
corr_sdc     = $(if $(filter shift,$(2)),constraints/$(1).shift.sdc,constraints/$(1)_$(GRADE).func.sdc)
corr_tag     = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corr_stage   = final

corr_sessions = $(foreach mode,$(corr_modes),$(foreach corner,$(corr_corners),$(mode).$(corner)-plain $(mode).$(corner)-mended) \
	$(mode).flow-plain $(mode).flow-mended)

# A session's name is MODE.CORNER-MENDS, or MODE.flow-MENDS for the flow's sessions
define grade_correlation_rules
$(CORR_DIR)/$(1).%.tsv: build/signoff/$(1)_$(GRADE)/report.json $$(call stamped,scripts/correlate.tcl scripts/classes.tcl \
		flow/common/procs.tcl flow/common/load.tcl tools/hooks/timer.tcl flow/$(1)_$(GRADE)/setup.tcl)
	@test -s $(GRADE_DIR)/$(1)/$$(corr_stage).odb || { echo "correlate: no routed $(1)_$(GRADE)"; exit 1; }
	@cmp -s build/signoff/$(1)_$(GRADE)/layout/final.def $(GRADE_DIR)/$(1)/$$(corr_stage).def || \
		{ echo "correlate: sign-off's last run of $(1)_$(GRADE) is of another layout than $(GRADE_DIR)/$(1)/$$(corr_stage).def"; exit 1; }
	@mkdir -p $(CORR_DIR)
	$$(eval corr_mode := $$(word 1,$$(subst ., ,$$*)))
	$$(eval corr_name := $$(word 2,$$(subst ., ,$$*)))
	$$(eval corr_flow := $$(filter flow-%,$$(corr_name)))
	$$(eval corr_set := $$(if $$(corr_flow),slow fast,$$(firstword $$(subst -, ,$$(corr_name)))))
	@$$(call layout_env,$(1),$(GRADE_DIR),$(1)_$(GRADE)) SDC_FILE=$$(call corr_sdc,$(1),$$(corr_mode)) \
		CORNERS="$$(corr_set)" FROM_STAGE=$$(corr_stage) CORR_ORDER=$$(if $$(corr_flow),flow,signoff) \
		CORR_SPEF=$$(if $$(corr_flow),$(GRADE_DIR)/$(1)/final.spef,build/signoff/$(1)_$(GRADE)/parasitics/$$(call corr_tag,$$(corr_set)).spef) \
		CORR_MENDS=$$(if $$(filter %-mended,$$(corr_name)),1,0) \
		CORR_SIGNOFF="$$(foreach corner,$$(corr_set),$$(call corr_tag,$$(corner))=build/signoff/$(1)_$(GRADE)/timing/$$(corr_mode)/$$(call corr_tag,$$(corner))/sta.tsv)" \
		CORR_OUT=$$@ $$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit scripts/correlate.tcl \
		> $(CORR_DIR)/$(1).$$*.log 2>&1 || { tail -5 $(CORR_DIR)/$(1).$$*.log; exit 1; }
	@tail -n 1 $(CORR_DIR)/$(1).$$*.log

correlate-$(1)_$(GRADE): $$(foreach session,$$(corr_sessions),$(CORR_DIR)/$(1).$$(session).tsv) $$(call stamped,scripts/correlate.py)
	python3 scripts/correlate.py --level $(1)_$(GRADE) --signoff build/signoff/$(1)_$(GRADE)/timing \
		--table $(CORR_DIR)/$(1).flow.tsv $$(filter %-plain.tsv %.flow-mended.tsv,$$^) > $(CORR_DIR)/$(1).flow.txt
	python3 scripts/correlate.py --level $(1)_$(GRADE) --signoff build/signoff/$(1)_$(GRADE)/timing \
		--bound $$(CORR_BOUND) --table $(CORR_DIR)/$(1).mended.tsv \
		$$(filter-out %.flow-mended.tsv,$$(filter %-mended.tsv,$$^)) \
		> $(CORR_DIR)/$(1).mended.txt || { tail -20 $(CORR_DIR)/$(1).mended.txt; exit 1; }
	@tail -n 1 $(CORR_DIR)/$(1).mended.txt

.PHONY: correlate-$(1)_$(GRADE)
endef
$(foreach level,$(PARTITIONS) siit,$(eval $(call grade_correlation_rules,$(level))))

correlate-$(GRADE): $(foreach level,$(PARTITIONS) siit,correlate-$(level)_$(GRADE))

.PHONY: correlate-$(GRADE)

# SIGN-OFF CONFIGURATIONS AND DESIGN DESCRIPTIONS
# Generated from A0's configurations and B0's design descriptions by scripts/grade_config.py,
# which says what changes
signoff/%_$(GRADE).toml: signoff/%.toml $(call stamped,scripts/grade_config.py)
	python3 scripts/grade_config.py toml $< --out $@

designs/%_$(GRADE).json: designs/%_b0.json $(call stamped,scripts/grade_config.py)
	python3 scripts/grade_config.py json $< --out $@

grade-configs: $(foreach level,$(LEVELS),signoff/$(level)_$(GRADE).toml designs/$(level)_$(GRADE).json)

.PHONY: grade-configs

# Feed points of the grade's top at the bump model; generated, and committed with its generator
signoff/siit_$(GRADE).power.toml: $(GRADE_DIR)/siit/final.def $(call stamped,scripts/bump_sources.py)
	python3 scripts/bump_sources.py $< --out $@

# FUNCTION CHECKS
# The bench runs on the grade's RTL as for B0 (the B0 revision setting); the RTL tree is written first
define grade_function_rule
ci-function-$(1)_$(GRADE): grade-rtl
	signoff run signoff/$(1)_$(GRADE).toml --only $$(CI_CHECKS) --out build/ci/$(1)_$(GRADE).function
.PHONY: ci-function-$(1)_$(GRADE)
endef
$(foreach level,$(LEVELS),$(eval $(call grade_function_rule,$(level))))

ci-function-$(GRADE): $(foreach level,$(LEVELS),ci-function-$(level)_$(GRADE))

.PHONY: ci-function-$(GRADE)

# LAYOUTS AND SIGN-OFF
layouts-$(GRADE): $(foreach level,$(PARTITIONS),$(GRADE_DIR)/$(level)/final.gds views-$(level)_$(GRADE)) \
	$(GRADE_DIR)/siit/final.gds signoff/siit_$(GRADE).power.toml grade-rtl

signoff-$(GRADE)-siit_lane: layouts-$(GRADE) signoff/siit_lane_$(GRADE).toml designs/siit_lane_$(GRADE).json
	signoff run signoff/siit_lane_$(GRADE).toml $(SIGNOFF_FLAGS)

signoff-$(GRADE)-siit_map: layouts-$(GRADE) signoff/siit_map_$(GRADE).toml designs/siit_map_$(GRADE).json
	signoff run signoff/siit_map_$(GRADE).toml $(SIGNOFF_FLAGS)

signoff-$(GRADE)-siit: layouts-$(GRADE) signoff/siit_$(GRADE).toml designs/siit_$(GRADE).json \
		signoff-$(GRADE)-siit_lane signoff-$(GRADE)-siit_map
	signoff run signoff/siit_$(GRADE).toml $(SIGNOFF_FLAGS)

.PHONY: layouts-$(GRADE) $(foreach level,$(LEVELS),signoff-$(GRADE)-$(level))

# FLAT TIMING
# A0's run on the grade's netlists and parasitics, with the grade's functional constraints at the
# top; FLAT_STAGE=place times the placed levels on estimates (the trial)
flat-timing-$(GRADE):
	$(MAKE) flat-timing FLAT_ROOT=build/flat_$(GRADE) FLAT_BUILD=$(GRADE_DIR) FLAT_SUFFIX=_$(GRADE) \
		FLAT_SDC_func=constraints/siit_$(GRADE).func.sdc

.PHONY: flat-timing-$(GRADE)

# OWN CHECKS
# The targets that sign-off does not measure, on the grade's routed databases, with A0's checks:
# utilization, SLVT share, hold-repair share, spares and their reach, flops on clock leaves and
# the top's channels; the totals against the grade's plan; scan shift and the four-state run on
# the grade's routed netlists; the spare reports; and equivalence of each routed netlist with the
# grade's RTL.
GRADE_CHECK_DIR = $(GRADE_DIR)/checks

# Planned placed cells of the grade, by scripts/cell_plan.tcl (BUILD_ROOT=build/g1250): each
# level's logic at its synthesized count at 800 ps, the other kinds as measured on a routed
# layout, and hold repair at 5% of the level's placed cells. The map and the top are planned on
# the grade's first routed layouts (run r25), the lane on its layout with the small-datagram
# rate (run r47), whose logic is 2,453 cells more than B0's.
GRADE_PLAN = siit_lane 55253 4 siit_map 26498 1 siit 20554 1

define grade_check_rules
check-targets-$(1)_$(GRADE):
	@mkdir -p $(GRADE_CHECK_DIR)
	@$$(call target_check,$(1),$(GRADE_DIR)/$(1)/final.odb) > $(GRADE_CHECK_DIR)/$(1).targets.log 2>&1; \
		status=$$$$?; cat $(GRADE_CHECK_DIR)/$(1).targets.log; exit $$$$status

spare-report-$(1)_$(GRADE):
	@mkdir -p $(GRADE_CHECK_DIR)
	@$$(call spare_report,$(1),$(GRADE_DIR)/$(1)/final.odb,$(GRADE_CHECK_DIR)/$(1).spares.txt) > $(GRADE_CHECK_DIR)/$(1).spares.log 2>&1; \
		status=$$$$?; cat $(GRADE_CHECK_DIR)/$(1).spares.txt 2>/dev/null || tail -20 $(GRADE_CHECK_DIR)/$(1).spares.log; exit $$$$status

.PHONY: check-targets-$(1)_$(GRADE) spare-report-$(1)_$(GRADE)
endef
$(foreach level,$(LEVELS),$(eval $(call grade_check_rules,$(level))))

check-totals-$(GRADE):
	@mkdir -p $(GRADE_CHECK_DIR)
	@CHECK_PLAN="$(GRADE_PLAN)" $(call totals_check,$(foreach level,$(LEVELS),$(GRADE_DIR)/$(level)/final.odb)) \
		> $(GRADE_CHECK_DIR)/totals.log 2>&1; status=$$?; cat $(GRADE_CHECK_DIR)/totals.log; exit $$status

# Each simulation writes in a folder of its own, so that it can run beside A0's and B0's
GRADE_NETLISTS = $(foreach level,$(LEVELS),SIM_NETLIST_$(level)=$(GRADE_DIR)/$(level)/final.v)

scan-shift-$(GRADE):
	$(MAKE) scan-shift $(GRADE_NETLISTS) SIM_DIR=$(GRADE_DIR)/sim_scan

xcheck-netlist-$(GRADE):
	$(MAKE) xcheck-netlist $(GRADE_NETLISTS) SIM_DIR=$(GRADE_DIR)/sim_xcheck

equiv-$(GRADE): $(foreach level,$(LEVELS),equiv-$(level)_$(GRADE))

own-checks-$(GRADE): $(foreach level,$(LEVELS),check-targets-$(level)_$(GRADE) spare-report-$(level)_$(GRADE)) \
	check-totals-$(GRADE) flat-timing-$(GRADE) scan-shift-$(GRADE) xcheck-netlist-$(GRADE) rate-$(GRADE) rate-fault

.PHONY: check-totals-$(GRADE) scan-shift-$(GRADE) xcheck-netlist-$(GRADE) equiv-$(GRADE) own-checks-$(GRADE)

# PICTURES FOR THE DOCUMENTS
# Each grade level's routed picture, scaled down; generated by this rule and committed.
DOC_PICTURES_$(GRADE) = $(foreach level,$(PARTITIONS) siit,doc/$(level)_$(GRADE)_routed.png)

doc/%_$(GRADE)_routed.png: $(GRADE_DIR)/%/final.png
	convert $< -resize 900x $@

doc-pictures-$(GRADE): $(DOC_PICTURES_$(GRADE))
.PHONY: doc-pictures-$(GRADE)
