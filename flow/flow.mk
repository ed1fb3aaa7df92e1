# LAYOUT
# Stages per level: floorplan, global_place, place, cts, grt, route, final. Each writes
# build/LEVEL/STAGE.odb and .def and starts from the one before, so a run restarts from the
# stage whose inputs changed. The GDS and, for a partition, its views follow the final stage.
LAYOUT_THREADS ?= 4
LAYOUT_CPUS    ?=
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOOKS     ?= tools/hooks
OPENROAD       ?= openroad

PARTITIONS = siit_lane siit_map

FLOW_COMMON = flow/common/procs.tcl flow/common/checks.tcl flow/common/load.tcl flow/common/open.tcl
FLOORPLAN_SCRIPTS = flow/common/floorplan.tcl flow/common/partitions.tcl flow/common/pdn.tcl flow/common/scan_swap.tcl
GLOBAL_PLACE_SCRIPTS = flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl
PLACE_SCRIPTS = flow/common/place.tcl flow/common/report.tcl
CTS_SCRIPTS = flow/common/cts.tcl flow/common/clock_tree.tcl flow/common/scan_reorder.tcl
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# Repair after the tree and the final reports see the slow and the fast corner
ROUTE_CORNERS = slow fast
VIEW_CORNERS = slow typical fast

$(foreach level,$(PARTITIONS) siit,$(eval LAYOUT_SDC_$(level) ?= constraints/$(level).func.sdc))

# $(1) is the level (its design's name), $(2) the build folder (build by default, or a speed
# grade's folder) and $(3) the name of the level's settings under flow/ and its constraints
# (the level's own by default, or the grade's)
layout_env = LEVEL=$(or $(3),$(1)) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(or $(2),build) \
	BUILD_DIR=$(or $(2),build)/$(1) NETLIST=$(or $(2),build)/$(1)/synth.v SDC_FILE=$(LAYOUT_SDC_$(or $(3),$(1))) \
	FLOW_HOOKS=$(FLOW_HOOKS) EXTRACTOR=$(OPENROAD)
layout_pin = $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS))
# $(1) level, $(2) stage, $(3) further settings, $(4) build folder, $(5) settings name
layout_run = $(call layout_env,$(1),$(4),$(5)) $(3) $(layout_pin) $(PNR) -threads $(LAYOUT_THREADS) -no_splash \
	-exit flow/common/$(2).tcl > $(or $(4),build)/$(1)/$(2).log 2>&1 || { tail -30 $(or $(4),build)/$(1)/$(2).log; exit 1; }

# Equivalence runs on the routed netlist
$(foreach level,$(PARTITIONS) siit,$(eval LAST_NETLIST_$(level) = build/$(level)/final.v))

# The top takes each partition as a block: its LEF abstract, a timing view for each corner and
# its GDS
# ($(1): the build folder, build by default)
block_views = $(foreach block,$(PARTITIONS),$(or $(1),build)/$(block)/$(block).lef \
	$(foreach corner,$(VIEW_CORNERS),$(or $(1),build)/$(block)/$(block).$(corner).lib))
block_gds = $(foreach block,$(PARTITIONS),$(or $(1),build)/$(block)/final.gds)
BLOCK_VIEWS = $(call block_views)
BLOCK_GDS = $(call block_gds)

cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(master).lef) \
	$(if $(filter siit,$(1)),$(foreach block,$(PARTITIONS),$(or $(2),build)/$(block)/$(block).lef))
cell_gds = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(if $(filter siit,$(1)),$(call block_gds,$(2)))

# $(1) level, $(2) build folder, $(3) settings name, $(4) the targets' suffix: A0 calls it with
# build, the level and nothing; a speed grade with its folder, its settings and its own suffix.
# $(5), if given, is the stage after routing that the final stage starts from (a hold ECO).
define layout_rules
$(2)/$(1)/floorplan.odb: $(2)/$(1)/synth.v.sha $$(call stamped,$$(LAYOUT_SDC_$(3)) flow/$(3)/setup.tcl \
		flow/$(3)/floorplan.tcl $$(FLOW_COMMON) $$(FLOORPLAN_SCRIPTS)) $$(if $$(filter siit,$(1)),$$(call block_views,$(2)))
	$$(call layout_run,$(1),floorplan,,$(2),$(3))

$(2)/$(1)/global_place.odb: $(2)/$(1)/floorplan.odb $$(call stamped,$$(GLOBAL_PLACE_SCRIPTS) $$(wildcard flow/$(3)/global_place.tcl))
	$$(call layout_run,$(1),global_place,,$(2),$(3))

# Files that a stage writes beside its database. The empty recipe makes make read their dates
# again once the database is made; without one, a rebuilt final stage left the GDS stale.
$(2)/$(1)/place.v: $(2)/$(1)/place.odb
	@:

$(2)/$(1)/place.odb: $(2)/$(1)/global_place.odb $$(call stamped,$$(PLACE_SCRIPTS))
	$$(call layout_run,$(1),place,,$(2),$(3))
	@head -9 $(2)/$(1)/place.rpt

$(2)/$(1)/%.png: $(2)/$(1)/%.odb $$(call stamped,flow/common/picture.tcl)
	$$(call layout_env,$(1),$(2),$(3)) STAGE=$$* QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_splash -exit flow/common/picture.tcl \
		> $(2)/$(1)/$$*_picture.log 2>&1 || { tail -20 $(2)/$(1)/$$*_picture.log; exit 1; }

$(2)/$(1)/cts.odb: $(2)/$(1)/place.odb $$(call stamped,$$(CTS_SCRIPTS) flow/$(3)/clock.tcl)
	$$(call layout_run,$(1),cts,CORNERS="$$(ROUTE_CORNERS)",$(2),$(3))

$(2)/$(1)/grt.odb: $(2)/$(1)/cts.odb $$(call stamped,flow/common/grt.tcl)
	$$(call layout_run,$(1),grt,CORNERS="$$(ROUTE_CORNERS)",$(2),$(3))

$(2)/$(1)/route.odb: $(2)/$(1)/grt.odb $$(call stamped,flow/common/route.tcl)
	$$(call layout_run,$(1),route,CORNERS="$$(ROUTE_CORNERS)",$(2),$(3))

$(2)/$(1)/final.v $(2)/$(1)/final.def $(2)/$(1)/final.spef: $(2)/$(1)/final.odb
	@:

$(2)/$(1)/final.odb: $(2)/$(1)/$(or $(5),route).odb $$(call stamped,flow/common/final.tcl flow/common/report.tcl)
	$$(call layout_run,$(1),final,CORNERS="$$(ROUTE_CORNERS)" FINAL_FROM=$(or $(5),route),$(2),$(3))
	@head -9 $(2)/$(1)/final.rpt

# The macros have no layout of their own in the platform, so their cells stay empty
$(2)/$(1)/final.gds: $(2)/$(1)/final.def $$(call stamped,flow/common/gds.py) $$(if $$(filter siit,$(1)),$$(call block_gds,$(2)))
	$$(PYTHON_KLAYOUT) flow/common/gds.py --def $$< --top $(1) --tech $$(KLAYOUT_TECH) \
		--lef $$(call cell_lefs,$(1),$(2)) --gds $$(call cell_gds,$(1),$(2)) --allow-empty 'fake.*' \
		$$(if $$(filter siit,$(1)),--blocks $$(PARTITIONS)) \
		--out $$@ > $(2)/$(1)/gds.log 2>&1 || { tail -20 $(2)/$(1)/gds.log; exit 1; }

floorplan-$(1)$(4): $(2)/$(1)/floorplan.odb $(2)/$(1)/floorplan.png
global-place-$(1)$(4): $(2)/$(1)/global_place.odb
place-$(1)$(4): $(2)/$(1)/place.odb $(2)/$(1)/place.png
cts-$(1)$(4): $(2)/$(1)/cts.odb
grt-$(1)$(4): $(2)/$(1)/grt.odb
route-$(1)$(4): $(2)/$(1)/route.odb
final-$(1)$(4): $(2)/$(1)/final.odb $(2)/$(1)/final.gds $(2)/$(1)/final.png

congestion-$(1)$(4): $(2)/$(1)/place.odb flow/common/congestion.tcl
	$$(call layout_run,$(1),congestion,,$(2),$(3))
	@grep -A12 'Final congestion report' $(2)/$(1)/congestion.log

check-floorplan-$(1)$(4): $(2)/$(1)/place.odb
	$$(call layout_env,$(1),$(2),$(3)) CHECK_INPUT=$(2)/$(1)/place.odb $$(PNR) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: floorplan-$(1)$(4) global-place-$(1)$(4) place-$(1)$(4) cts-$(1)$(4) grt-$(1)$(4) route-$(1)$(4) final-$(1)$(4) congestion-$(1)$(4) check-floorplan-$(1)$(4)
endef
$(foreach level,$(PARTITIONS) siit,$(eval $(call layout_rules,$(level),build,$(level))))

# PARTITION VIEWS
# One session a corner, from the constraints without their driving cells: the top drives each
# port from its own cells, and a driver in the view would count in every arc.
# $(1) level, $(2) build folder, $(3) settings name, $(4) the targets' suffix, as for the layout
define view_rules
$(2)/$(1)/views.sdc: $$(call stamped,$$(LAYOUT_SDC_$(3)))
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$(LAYOUT_SDC_$(3)) > $$@

$(2)/$(1)/$(1).lef: $(2)/$(1)/$(1).slow.lib
	@:

$(2)/$(1)/$(1).%.lib: $(2)/$(1)/final.odb $(2)/$(1)/final.spef $(2)/$(1)/views.sdc $$(call stamped,flow/common/abstract.tcl)
	$$(call layout_env,$(1),$(2),$(3)) SDC_FILE=$(2)/$(1)/views.sdc VIEW_CORNER=$$* CORNERS=$$* $$(layout_pin) \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/abstract.tcl \
		> $(2)/$(1)/abstract_$$*.log 2>&1 || { tail -30 $(2)/$(1)/abstract_$$*.log; exit 1; }

views-$(1)$(4): $$(foreach corner,$$(VIEW_CORNERS),$(2)/$(1)/$(1).$$(corner).lib) $(2)/$(1)/$(1).lef
.PHONY: views-$(1)$(4)

# The shift mode's views, for the chip's scan timing: scan_en is timed there and not in the
# functional views, where it is held at 0. The top's own layout reads only the functional ones.
$(2)/$(1)/views_shift.sdc: $$(call stamped,constraints/$(1).shift.sdc)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' constraints/$(1).shift.sdc > $$@

$(2)/$(1)/$(1).%.shift.lib: $(2)/$(1)/final.odb $(2)/$(1)/final.spef $(2)/$(1)/views_shift.sdc $$(call stamped,flow/common/abstract.tcl) \
		$$(if $$(filter siit,$(1)),$$(foreach block,$$(PARTITIONS),$(2)/$$(block)/$$(block).%.shift.lib))
	$$(call layout_env,$(1),$(2),$(3)) SDC_FILE=$(2)/$(1)/views_shift.sdc VIEW_CORNER=$$* VIEW_MODE=shift CORNERS=$$* $$(layout_pin) \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/abstract.tcl \
		> $(2)/$(1)/abstract_$$*_shift.log 2>&1 || { tail -30 $(2)/$(1)/abstract_$$*_shift.log; exit 1; }

shift-views-$(1)$(4): $$(foreach corner,$$(VIEW_CORNERS),$(2)/$(1)/$(1).$$(corner).shift.lib)
.PHONY: shift-views-$(1)$(4)
endef
$(foreach block,$(PARTITIONS),$(eval $(call view_rules,$(block),build,$(block))))

# The top's own views, for the chip that places the block
$(eval $(call view_rules,siit,build,siit))

# FLOORPLAN CHECK ON A FAULTY LAYOUT
# A lane layout with one macro turned R90, one ingress pin moved to the north edge and the cut
# register moved away from the spares; the target passes only when the check rejects all three.
check-floorplan-fault: build/siit_lane/place.odb $(call stamped,tests/cases/floorplan_fault.tcl)
	$(call layout_env,siit_lane) $(PNR) -no_splash -exit tests/cases/floorplan_fault.tcl > build/siit_lane/fault.log 2>&1
	@if $(call layout_env,siit_lane) CHECK_INPUT=build/siit_lane/fault.def $(PNR) -no_splash -exit scripts/check_floorplan.tcl \
		> build/siit_lane/fault_check.log 2>&1; then \
		echo "check_floorplan passed a faulty layout"; exit 1; \
	fi
	@grep -E '^FAIL .* R90' build/siit_lane/fault_check.log
	@grep -E '^FAIL .*in_tdata\[0\] north' build/siit_lane/fault_check.log
	@grep -E '^FAIL u_egress.u_prepare.cut.* from a spare cluster' build/siit_lane/fault_check.log

.PHONY: check-floorplan-fault

# PICTURES FOR THE DOCUMENTS
# Each level's routed picture, scaled down; generated by this rule and committed.
DOC_PICTURES = $(foreach level,$(PARTITIONS) siit,doc/$(level)_routed.png)

doc/%_routed.png: build/%/final.png
	convert $< -resize 900x $@

doc-pictures: $(DOC_PICTURES)
.PHONY: doc-pictures
