include tools/tools.mk

# CONTENT STAMPS
# Rules depend on a stamp of each committed source, which is rewritten only when the source's
# content changes, so a new checkout over a kept build folder redoes only what changed.
STAMPS = build/stamps
stamped = $(foreach file,$(1),$(if $(filter build/%,$(file)),$(file),$(STAMPS)/$(file).sha))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

FORCE:
.PHONY: FORCE
-include flow/flow.mk

.DELETE_ON_ERROR:
.PHONY: cells

LEVELS = siit_lane siit_map siit

# Own checks of the targets that sign-off does not measure, and flat timing
include scripts/checks.mk
include scripts/flat.mk
include tb/sim.mk

# LEVEL SETTINGS
MACROS_siit_lane = fakeregfile_128x64 fakeram7_64x256
MACROS_siit_map  = fakeram_256x128
MACROS_siit      =

VT_siit_lane = LVT SLVT
VT_siit_map  = LVT SLVT
VT_siit      = LVT SLVT RVT

# The APB domain takes RVT, and every other domain LVT with SLVT where a path needs it.
RVT_CLOCKS_siit = apb_pclk
RVT_PORTS_siit  = apb_pready apb_prdata apb_pslverr {scan_out[7]}

CLOCKS_siit_lane = core_clk
CLOCKS_siit_map  = core_clk
CLOCKS_siit      = core_clk apb_pclk

# The partitions are hardened blocks at the top. Until their timing views exist they are
# black boxes without arcs; BLOCK_LIBS_siit names the views once the layout writes them.
BLACKBOXES_siit = siit_lane siit_map
BLOCK_LIBS_siit ?=

# RTL FILES
# Each level's list comes from its design description. The SRAM models serve simulation
# only, so synthesis takes the macros from their Liberty.
DEFAULT_RTL_siit_lane = $(wildcard rtl/lib/*.sv rtl/lane/*.sv)
DEFAULT_RTL_siit_map  = $(wildcard rtl/lib/*.sv rtl/map/*.sv)
DEFAULT_RTL_siit      = $(wildcard rtl/lib/*.sv rtl/lane/*.sv rtl/map/*.sv rtl/top/*.sv)

design_rtl = $(if $(wildcard designs/$(1).json),$(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(error designs/$(1).json lists no files)),$(DEFAULT_RTL_$(1)))
$(foreach level,$(LEVELS),$(eval RTL_$(level) = $(filter-out rtl/sram/%,$(call design_rtl,$(level)))))

# The last netlist of the flow for each level; the layout's make include can name a later one.
$(foreach level,$(LEVELS),$(eval LAST_NETLIST_$(level) ?= build/$(level)/synth.v))

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_FILES="$(RTL_$(1))" SYNTH_VT="$(VT_$(1))" SYNTH_MACROS="$(MACROS_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_EXTRA_LIBS="$(BLOCK_LIBS_$(1))" \
	SYNTH_RVT_CLOCKS="$(RVT_CLOCKS_$(1))" SYNTH_RVT_PORTS="$(RVT_PORTS_$(1))" \
	SYNTH_THREADS=$(SYNTH_THREADS)

# SYNTHESIS
define synth_rules
build/$(1)/synth.v: $$(call stamped,$$(RTL_$(1)) $$(wildcard designs/$(1).json) constraints/$(1).func.sdc $$(SYNTH_SCRIPT))
	@mkdir -p build/$(1)
	$$(call synth_env,$(1)) $$(SYNTH_RUN) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	@cat build/$(1)/synth_counts.txt

# The layout depends on this stamp of the netlist, so that a netlist equal to the last one does
# not redo the layout
build/$(1)/synth.v.sha: build/$(1)/synth.v
	@sha256sum $$< | cmp -s - $$@ 2>/dev/null || sha256sum $$< > $$@

# The register record that synthesis writes beside its netlist (B0's stage reads it)
build/$(1)/synth_registers.tsv: build/$(1)/synth.v
	@:

synth-$(1): build/$(1)/synth.v

equiv-$(1): $$(LAST_NETLIST_$(1)) build/$(1)/synth.v
	$$(call synth_env,$(1)) $$(EQUIV_RUN) $(1) $$(LAST_NETLIST_$(1)) $$(CLOCKS_$(1))

.PHONY: synth-$(1) equiv-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# CELL COUNTS
# Timing by ideal clocks and unbuffered fan-out, then the synthesis estimate of the layout.
cells: $(foreach level,$(LEVELS),build/$(level)/synth.v)
	@printf '%-10s %8s %12s %10s %9s %9s %12s\n' level cells logic_cells registers slvt_pct wns_ps estimate_ps
	@for level in $(LEVELS); do \
	  awk -v level=$$level '{ value[$$1] = $$2 } END { printf "%-10s %8s %12s %10s %9s %9s %12s\n", level, value["cells"], value["logic_cells"], value["registers"], value["slvt_share_pct"], value["wns_ps"], value["estimate_slack_ps"] }' build/$$level/synth_counts.txt; \
	done

# CONTINUOUS INTEGRATION
# Function checks at every level, the lane through placement with its floorplan check and
# equivalence, and the early constraint checks at every level.
CI_CHECKS ?= lock,design,bench,coverage,mutants

define ci_function_rule
ci-function-$(1):
	signoff run signoff/$(1).toml --only $$(CI_CHECKS) --out build/ci/$(1).function
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function_rule,$(level))))

ci-early-siit_lane: build/siit_lane/place.def
	signoff run signoff/siit_lane.toml --early build/siit_lane/place.def --out build/ci/siit_lane.early

ci-early-siit_map: build/siit_map/synth.v
	signoff run signoff/siit_map.toml --early build/siit_map/synth.v --out build/ci/siit_map.early

ci-early-siit: build/siit/synth.v
	signoff run signoff/siit.toml --early build/siit/synth.v --out build/ci/siit.early

# Equivalence in CI takes the placed netlist, because routing the lane would double the run
ci-layout: place-siit_lane check-floorplan-siit_lane check-floorplan-fault
	$(MAKE) equiv-siit_lane LAST_NETLIST_siit_lane=build/siit_lane/place.v

ci: $(foreach level,$(LEVELS),ci-function-$(level)) ci-layout $(foreach level,$(LEVELS),ci-early-$(level)) \
	rate-1250 rate-fault

.PHONY: ci ci-layout $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level))

# SIGN-OFF
# Every level from synthesis to GDS, the partitions' views, the sign-off command on each level
# (partitions first, because the top reads their reports), then the own checks. make -k signoff
# goes on past a failing level, so that every report is written.
SIGNOFF_FLAGS ?=

signoff-siit_lane: build/siit_lane/final.gds views-siit_lane
	signoff run signoff/siit_lane.toml $(SIGNOFF_FLAGS)

signoff-siit_map: build/siit_map/final.gds views-siit_map
	signoff run signoff/siit_map.toml $(SIGNOFF_FLAGS)

signoff-siit: build/siit/final.gds signoff/siit.power.toml signoff-siit_lane signoff-siit_map
	signoff run signoff/siit.toml $(SIGNOFF_FLAGS)

# Feed points of the top at the bump model; generated, and committed with its generator
signoff/siit.power.toml: build/siit/final.def $(call stamped,scripts/bump_sources.py)
	python3 scripts/bump_sources.py $< --out $@

own-checks: $(addprefix check-targets-,$(LEVELS)) check-totals flat-timing scan-shift xcheck xcheck-netlist

# With make -j the layouts and views build side by side, and then one sign-off runs at a time
# (.WAIT), since a whole run of the command takes most of the machine's memory.
layouts: build/siit_lane/final.gds views-siit_lane build/siit_map/final.gds views-siit_map \
	build/siit/final.gds signoff/siit.power.toml

# make signoff rebuilds and signs off both revisions and the 1.25 GHz speed grade: A0, then B0,
# whose metal-only stage starts from A0's routed partitions, then the grade, whose layouts build
# beside A0's.
signoff: layouts layouts-b0 layouts-1250 .WAIT signoff-siit_lane .WAIT signoff-siit_map .WAIT signoff-siit \
	.WAIT signoff-b0-siit_lane .WAIT signoff-b0-siit_map .WAIT signoff-b0-siit \
	.WAIT signoff-1250-siit_lane .WAIT signoff-1250-siit_map .WAIT signoff-1250-siit
	$(MAKE) -k own-checks own-checks-b0 own-checks-1250

.PHONY: signoff layouts own-checks $(addprefix signoff-,$(LEVELS))

# REVISION B0
# B0's RTL is A0's frozen RTL with the patches in rtl/b0 applied, written to build/b0/rtl. A0's
# sources stay as they are.
B0_PATCHES = $(sort $(wildcard rtl/b0/*.patch))
B0_RTL_DIR = build/b0/rtl

build/b0/rtl.done: $(call stamped,$(B0_PATCHES) $(wildcard rtl/*/*.sv))
	rm -rf $(B0_RTL_DIR)
	mkdir -p $(B0_RTL_DIR)
	cp -r rtl/lib rtl/lane rtl/map rtl/top rtl/sram $(B0_RTL_DIR)/
	for patch in $(B0_PATCHES); do patch -s -d build/b0 -p0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

b0-rtl: build/b0/rtl.done

.PHONY: b0-rtl

# B0's layout stage and the stepping's own checks
include flow/b0.mk
include scripts/b0_checks.mk
include tb/b0.mk

# B0 SIGN-OFF
# Each B0 configuration is generated from its A0 configuration (same limits, modes and budgets,
# B0's files and a [frozen] comparison with A0's final layout); scripts/b0_toml.py says how.
signoff/%_b0.toml: signoff/%.toml $(call stamped,scripts/b0_toml.py)
	python3 scripts/b0_toml.py $< --out $@

layouts-b0: eco build/b0/siit_lane/synth.v build/b0/siit_map/synth.v build/b0/siit/synth.v

signoff-b0-siit_lane: layouts-b0 signoff/siit_lane_b0.toml
	signoff run signoff/siit_lane_b0.toml $(SIGNOFF_FLAGS)

signoff-b0-siit_map: layouts-b0 signoff/siit_map_b0.toml
	signoff run signoff/siit_map_b0.toml $(SIGNOFF_FLAGS)

signoff-b0-siit: layouts-b0 signoff/siit_b0.toml signoff/siit.power.toml signoff-b0-siit_lane signoff-b0-siit_map
	signoff run signoff/siit_b0.toml $(SIGNOFF_FLAGS)

# The stepping's own checks: GDS comparison below M1 and inside cells, the spare reports, and the
# four-state run and scan shift on B0's routed netlists
own-checks-b0: $(GDS_COMPARES) $(SPARE_REPORTS) $(SPARE_REPORTS_B0) flat-timing-b0 top-unchanged-b0 \
	xcheck-netlist-b0 scan-shift-b0

.PHONY: layouts-b0 own-checks-b0 $(addprefix signoff-b0-,$(LEVELS))

# The 1.25 GHz speed grade
include flow/grade.mk
include scripts/rate.mk

# Hand-off views of both revisions
include flow/handoff.mk
