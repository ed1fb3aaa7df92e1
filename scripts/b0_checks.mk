# STEPPING B0 CHECKS
# A0 files are the layouts under build/LEVEL, B0 files the ones under build/b0/LEVEL. No target
# here starts a layout run, so a missing file fails the check that reads it.
$(if $(LEVELS),,$(error scripts/b0_checks.mk is included before LEVELS is set))

B0_BUILD        = build/b0
B0_CHECK_DIR    = build/b0checks
B0_FAULT_DIR    = $(B0_CHECK_DIR)/fault
B0_CHECK_THREADS ?= 4
B0_FAULT_LEVEL  ?= siit_lane

$(B0_CHECK_DIR) $(B0_FAULT_DIR):
	@mkdir -p $@

# GDS COMPARISON
# At the top the partitions are blocks, whose wiring may change like the top's own
gds_compare = $(PYTHON_KLAYOUT) scripts/gds_compare.py $(1) $(2) $(if $(filter siit,$(3)),--blocks $(PARTITIONS))

GDS_COMPARES = $(addprefix gds-compare-,$(LEVELS))

$(GDS_COMPARES): gds-compare-%: | $(B0_CHECK_DIR)
	@$(call gds_compare,build/$*/final.gds,$(B0_BUILD)/$*/final.gds,$*) > $(B0_CHECK_DIR)/$*.gds_compare.txt 2>&1; \
		status=$$?; cat $(B0_CHECK_DIR)/$*.gds_compare.txt; exit $$status

# SPARE REPORTS
spare_report = SPARE_LEVEL=$(1) SPARE_INPUT=$(2) SPARE_OUTPUT=$(3) \
	$(PNR) -threads $(B0_CHECK_THREADS) -no_splash -exit scripts/spare_report.tcl

SPARE_REPORTS    = $(addprefix spare-report-,$(LEVELS))
SPARE_REPORTS_B0 = $(addprefix spare-report-b0-,$(LEVELS))

$(SPARE_REPORTS): spare-report-%: | $(B0_CHECK_DIR)
	@$(call spare_report,$*,build/$*/final.odb,$(B0_CHECK_DIR)/$*.spares.txt) > $(B0_CHECK_DIR)/$*.spares.log 2>&1; \
		status=$$?; cat $(B0_CHECK_DIR)/$*.spares.txt 2>/dev/null || tail -20 $(B0_CHECK_DIR)/$*.spares.log; exit $$status

$(SPARE_REPORTS_B0): spare-report-b0-%: | $(B0_CHECK_DIR)
	@$(call spare_report,$*,$(B0_BUILD)/$*/final.odb,$(B0_CHECK_DIR)/$*.b0.spares.txt) > $(B0_CHECK_DIR)/$*.b0.spares.log 2>&1; \
		status=$$?; cat $(B0_CHECK_DIR)/$*.b0.spares.txt 2>/dev/null || tail -20 $(B0_CHECK_DIR)/$*.b0.spares.log; exit $$status

# B0 MARGINS ON A0
# The routed database with its extracted parasitics at both corners, as the final stage times it
margins_run = $(call layout_env,$(1)) CORNERS="$(ROUTE_CORNERS)" MARGIN_OUTPUT=$(2) \
	$(PNR) -threads $(B0_CHECK_THREADS) -no_splash -exit scripts/b0_margins.tcl

B0_MARGINS = b0-margins-siit_lane b0-margins-siit_map

$(B0_MARGINS): b0-margins-%: | $(B0_CHECK_DIR)
	@$(call margins_run,$*,$(B0_CHECK_DIR)/$*.margins.txt) > $(B0_CHECK_DIR)/$*.margins.log 2>&1; \
		status=$$?; cat $(B0_CHECK_DIR)/$*.margins.txt 2>/dev/null || tail -20 $(B0_CHECK_DIR)/$*.margins.log; exit $$status

# FAULTY INPUTS
# Each planted fault must make its check fail, or flag, with the line named here
b0_reject = @if $(2) > $(B0_FAULT_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed a faulty input"; exit 1; \
	fi; \
	grep -E '$(3)' $(B0_FAULT_DIR)/$(1).log || { cat $(B0_FAULT_DIR)/$(1).log; echo "$(1): no line matches $(3)"; exit 1; }
b0_accept = @$(2) > $(B0_FAULT_DIR)/$(1).log 2>&1 || { cat $(B0_FAULT_DIR)/$(1).log; echo "$(1): the check failed a good input"; exit 1; }; \
	grep -E '$(3)' $(B0_FAULT_DIR)/$(1).log || { cat $(B0_FAULT_DIR)/$(1).log; echo "$(1): no line matches $(3)"; exit 1; }

# Copies of an A0 GDS with one change each: a gate shape in the top cell, one NAND2x1 moved by a
# site, an active shape added to the INVx2 cell, and an M2 shape in the top cell, the one change
# that must pass
define b0_gds_plant
import sys

import klayout.db as db

source, case, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
centre = top.bbox().center()
if case == "gate":
    top.shapes(layout.layer(7, 0)).insert(db.Box(centre.x, centre.y, centre.x + 80, centre.y + 864))
elif case == "moved":
    instance = next(inst for inst in top.each_inst() if inst.cell.name.startswith("NAND2x1_"))
    print(f"moving {instance.cell.name} {instance.properties()} at {instance.trans}")
    instance.transform(db.Trans(216, 0))
elif case == "cell":
    layout.cell("INVx2_ASAP7_75t_L").shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 80, 80))
elif case == "metal":
    top.shapes(layout.layer(20, 0)).insert(db.Box(centre.x, centre.y, centre.x + 72, centre.y + 2000))
else:
    sys.exit(f"no planted case {case}")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"planted {case} into {target}")
endef

$(B0_FAULT_DIR)/plant_gds.py: scripts/b0_checks.mk | $(B0_FAULT_DIR)
	$(file >$@,$(b0_gds_plant))

GDS_FAULT_SOURCE = build/$(B0_FAULT_LEVEL)/final.gds
GDS_FAULT_CASES  = gate moved cell metal

gds-compare-fault: $(B0_FAULT_DIR)/plant_gds.py
	@for case in $(GDS_FAULT_CASES); do \
		$(PYTHON_KLAYOUT) $(B0_FAULT_DIR)/plant_gds.py $(GDS_FAULT_SOURCE) $$case $(B0_FAULT_DIR)/$$case.gds \
			> $(B0_FAULT_DIR)/plant_$$case.log 2>&1 || { cat $(B0_FAULT_DIR)/plant_$$case.log; exit 1; }; \
	done
	@echo notgds > $(B0_FAULT_DIR)/garbage.gds && rm -f $(B0_FAULT_DIR)/missing.gds
	$(call b0_accept,gds_same,$(call gds_compare,$(GDS_FAULT_SOURCE),$(GDS_FAULT_SOURCE),$(B0_FAULT_LEVEL)),^gds_compare: PASS)
	$(call b0_accept,gds_metal,$(call gds_compare,$(GDS_FAULT_SOURCE),$(B0_FAULT_DIR)/metal.gds,$(B0_FAULT_LEVEL)),^INFO metal differences allowed .*: 1 shapes)
	$(call b0_reject,gds_gate,$(call gds_compare,$(GDS_FAULT_SOURCE),$(B0_FAULT_DIR)/gate.gds,$(B0_FAULT_LEVEL)),^FAIL cell $(B0_FAULT_LEVEL) layer 7/0 gate: 0 shapes only in the reference. 1 only in the candidate)
	$(call b0_reject,gds_moved,$(call gds_compare,$(GDS_FAULT_SOURCE),$(B0_FAULT_DIR)/moved.gds,$(B0_FAULT_LEVEL)),^FAIL cell $(B0_FAULT_LEVEL): 2 placements differ .-NAND2x1)
	$(call b0_reject,gds_cell,$(call gds_compare,$(GDS_FAULT_SOURCE),$(B0_FAULT_DIR)/cell.gds,$(B0_FAULT_LEVEL)),^FAIL cell INVx2_ASAP7_75t_L layer 11/0 active)
	$(call b0_reject,gds_missing,$(call gds_compare,$(GDS_FAULT_SOURCE),$(B0_FAULT_DIR)/missing.gds,$(B0_FAULT_LEVEL)),^FAIL candidate .* is missing or can.t be read)
	$(call b0_reject,gds_garbage,$(call gds_compare,$(B0_FAULT_DIR)/garbage.gds,$(GDS_FAULT_SOURCE),$(B0_FAULT_LEVEL)),^FAIL reference .* can.t be read)
	@rm -f $(foreach case,$(GDS_FAULT_CASES),$(B0_FAULT_DIR)/$(case).gds)
	@echo "gds-compare-fault: the same and the metal-only copy pass, every planted difference below M1 fails"

# A copy of an A0 database in which the spares of every cluster but the first are used: each
# drives an input of the next in a chain, taken off its tie. The spare gates carry dont_touch,
# which has to be cleared before they can be connected.
define b0_spare_plant
read_db $$::env(PLANT_INPUT)
set block [ord::get_db_block]
set previous {}
set count 0
foreach inst [$$block getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+$$} [$$inst getName] -> cluster] || $$cluster == 0} continue
  $$inst setDoNotTouch 0
  foreach iterm [$$inst getITerms] {
    if {[$$iterm getSigType] ne "SIGNAL"} continue
    if {[$$iterm isOutputSignal]} {
      set output $$iterm
    } elseif {[$$iterm isInputSignal] && ![info exists input]} {
      set input $$iterm
    }
  }
  if {$$previous ne ""} {
    $$input disconnect
    $$input connect $$previous
  }
  set previous [odb::dbNet_create $$block plant_[$$inst getName]]
  if {[$$output getNet] ne "NULL"} { $$output disconnect }
  $$output connect $$previous
  unset input output
  incr count
}
puts "planted: $$count spares chained"
write_db $$::env(PLANT_OUTPUT)
endef

$(B0_FAULT_DIR)/plant_spares.tcl: scripts/b0_checks.mk | $(B0_FAULT_DIR)
	$(file >$@,$(b0_spare_plant))

$(B0_FAULT_DIR)/%/final.odb: $(B0_FAULT_DIR)/plant_spares.tcl FORCE
	@mkdir -p $(@D)
	PLANT_INPUT=build/$*/final.odb PLANT_OUTPUT=$@ $(PNR) -threads $(B0_CHECK_THREADS) -no_splash -exit $(B0_FAULT_DIR)/plant_spares.tcl \
		> $(B0_FAULT_DIR)/plant_$*.log 2>&1 || { tail -20 $(B0_FAULT_DIR)/plant_$*.log; exit 1; }

spare-report-fault: $(B0_FAULT_DIR)/$(B0_FAULT_LEVEL)/final.odb
	@rm -f $(B0_FAULT_DIR)/missing.odb
	$(call b0_reject,spares_used,$(call spare_report,$(B0_FAULT_LEVEL),$<,$(B0_FAULT_DIR)/spares_used.txt),^FAIL $(B0_FAULT_LEVEL): free spares .*%)
	@grep -E '^  spare_[0-9]+_[0-9]+ +[A-Za-z0-9]+ +plant_spare_' $(B0_FAULT_DIR)/spares_used.log | head -3
	$(call b0_reject,spares_none,$(call spare_report,$(B0_FAULT_LEVEL),build/$(B0_FAULT_LEVEL)/floorplan.odb,$(B0_FAULT_DIR)/spares_none.txt),^FAIL $(B0_FAULT_LEVEL): no spare cells found)
	$(call b0_reject,spares_missing,$(call spare_report,$(B0_FAULT_LEVEL),$(B0_FAULT_DIR)/missing.odb,$(B0_FAULT_DIR)/spares_missing.txt),^FAIL database .* can.t be read)
	$(call b0_reject,spares_level,$(call spare_report,siit_map,build/siit_lane/final.odb,$(B0_FAULT_DIR)/spares_level.txt),^FAIL database .* holds siit_lane. not siit_map)
	@echo "spare-report-fault: every faulty database rejected"

# The lane with its spares used and a 350 ps clock must raise setup and spare flags; without its
# parasitics it must fail
$(B0_FAULT_DIR)/%.tight.sdc: constraints/%.func.sdc | $(B0_FAULT_DIR)
	sed -E 's/-period [0-9.]+/-period 350/' $< > $@

margins_fault = $(call layout_env,$(1)) BUILD_DIR=$(B0_FAULT_DIR)/$(1) SDC_FILE=$(B0_FAULT_DIR)/$(1).tight.sdc \
	MARGIN_PARASITICS=build/$(1)/final.spef CORNERS="$(ROUTE_CORNERS)" MARGIN_OUTPUT=$(B0_FAULT_DIR)/$(2).txt \
	$(PNR) -threads $(B0_CHECK_THREADS) -no_splash -exit scripts/b0_margins.tcl

b0-margins-fault: $(B0_FAULT_DIR)/siit_lane/final.odb $(B0_FAULT_DIR)/siit_lane.tight.sdc $(B0_FAULT_DIR)/siit_map.tight.sdc
	$(call b0_accept,margins_lane,$(call margins_fault,siit_lane,margins_lane),^FLAG cut D setup [0-9.-]+ ps. under 100 ps)
	@grep -E '^FLAG flag D setup' $(B0_FAULT_DIR)/margins_lane.log
	@grep -E '^FLAG u_egress.u_prepare.cut: 0 free logic spares within 25 um' $(B0_FAULT_DIR)/margins_lane.log
	@mkdir -p $(B0_FAULT_DIR)/siit_map && ln -sf $(abspath build/siit_map/final.odb) $(B0_FAULT_DIR)/siit_map/final.odb
	$(call b0_accept,margins_map,$(call margins_fault,siit_map,margins_map),^FLAG bank 0 read_mtu to resp_mtu setup [0-9.-]+ ps. under 150 ps)
	$(call b0_reject,margins_missing,MARGIN_PARASITICS=$(B0_FAULT_DIR)/missing.spef $(call margins_run,siit_lane,$(B0_FAULT_DIR)/margins_missing.txt),^FAIL .*missing.spef can.t be read)
	@echo "b0-margins-fault: tight clock and used spares flagged, missing parasitics rejected"

b0-checks-fault: gds-compare-fault spare-report-fault b0-margins-fault

.PHONY: $(GDS_COMPARES) $(SPARE_REPORTS) $(SPARE_REPORTS_B0) $(B0_MARGINS) gds-compare-fault spare-report-fault \
	b0-margins-fault b0-checks-fault

# FLAT TIMING OF B0
# The same run as A0's on the B0 netlists and parasitics; the top's own are A0's
flat-timing-b0:
	$(MAKE) flat-timing FLAT_ROOT=build/flat_b0 \
		$(foreach level,$(FLAT_LEVELS),FLAT_NETLIST_$(level)=$(B0_BUILD)/$(level)/final.v FLAT_SPEF_$(level)=$(B0_BUILD)/$(level)/final.spef)

.PHONY: flat-timing-b0

# UNCHANGED TOP
# The B0 top must be A0's top layout byte for byte. This stands in for sign-off's frozen check at
# the top, which refuses a start equal to the final layout.
top_unchanged = ( cmp $(1) $(2) > /dev/null && echo "top-unchanged-b0: PASS, $(2) equals $(1)" \
	|| { echo "top-unchanged-b0: FAIL, $(2) differs from $(1) or can't be read"; exit 1; } )

top-unchanged-b0:
	@$(call top_unchanged,build/siit/final.def,$(B0_BUILD)/siit/final.def)

# A copy of the A0 top's DEF with one component moved by a site, and a missing file
top-unchanged-fault: | $(B0_FAULT_DIR)
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 54\1 /' build/siit/final.def > $(B0_FAULT_DIR)/top_moved.def
	@cmp -s build/siit/final.def $(B0_FAULT_DIR)/top_moved.def && { echo "top-unchanged-fault: the plant changed nothing"; exit 1; } || true
	$(call b0_reject,top_moved,$(call top_unchanged,build/siit/final.def,$(B0_FAULT_DIR)/top_moved.def),^top-unchanged-b0: FAIL)
	@rm -f $(B0_FAULT_DIR)/top_missing.def
	$(call b0_reject,top_missing,$(call top_unchanged,build/siit/final.def,$(B0_FAULT_DIR)/top_missing.def),^top-unchanged-b0: FAIL)
	@rm -f $(B0_FAULT_DIR)/top_moved.def
	@echo "top-unchanged-fault: a moved component and a missing DEF both fail"

.PHONY: top-unchanged-b0 top-unchanged-fault

# FOUR-STATE RUN AND SCAN SHIFT ON B0'S ROUTED NETLISTS
# A0's simulation rules with B0's netlists, each in a folder of its own, so that they can run
# beside A0's and the grade's
B0_NETLISTS = $(foreach level,$(LEVELS),SIM_NETLIST_$(level)=$(B0_BUILD)/$(level)/final.v)

xcheck-netlist-b0:
	$(MAKE) xcheck-netlist $(B0_NETLISTS) SIM_DIR=$(B0_BUILD)/sim_xcheck

scan-shift-b0:
	$(MAKE) scan-shift $(B0_NETLISTS) SIM_DIR=$(B0_BUILD)/sim_scan

.PHONY: xcheck-netlist-b0 scan-shift-b0
