# REVISION B0 LAYOUT
# Metal-only change of the routed A0 partitions. Each partition's stage reads build/LEVEL/final.odb,
# connects free spares and writes its layout under build/b0/LEVEL. The top keeps A0's layout and
# takes the B0 partitions' GDS. Included after the B0 RTL rules of the Makefile.
$(if $(B0_RTL_DIR),,$(error flow/b0.mk is included before B0_RTL_DIR is set))

B0_DIR = build/b0

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as A0, with the file list moved into the patched tree
b0_rtl = $(patsubst rtl/%,$(B0_RTL_DIR)/%,$(RTL_$(1)))
b0_synth_env = $(call synth_env,$(1)) SYNTH_OUT=$(B0_DIR)/$(1) SYNTH_FILES="$(call b0_rtl,$(1))"

define b0_synth_rules
$(B0_DIR)/$(1)/synth.v: $(B0_DIR)/rtl.done $$(call stamped,$$(wildcard designs/$(1).json) constraints/$(1).func.sdc $$(SYNTH_SCRIPT))
	@mkdir -p $(B0_DIR)/$(1)
	$$(call b0_synth_env,$(1)) $$(SYNTH_RUN) > $(B0_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(B0_DIR)/$(1)/synth.log; exit 1; }
	@cat $(B0_DIR)/$(1)/synth_counts.txt

synth-b0-$(1): $(B0_DIR)/$(1)/synth.v

# EQUIVALENCE
# The final netlist against the patched RTL, guided by its synthesis, in the B0 folder
equiv-b0-$(1): $(B0_DIR)/$(1)/final.v $(B0_DIR)/$(1)/synth.v
	$$(call b0_synth_env,$(1)) EQUIV_OUT=$(B0_DIR)/$(1) $$(EQUIV_RUN) $(1) $(B0_DIR)/$(1)/final.v $$(CLOCKS_$(1))

.PHONY: synth-b0-$(1) equiv-b0-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call b0_synth_rules,$(level))))

# PARTITIONS
# The stage reads A0's layout and its register record, which tells the polarity of each register
define b0_partition_rules
$(B0_DIR)/$(1)/final.odb: build/$(1)/final.odb build/$(1)/synth_registers.tsv $$(call stamped,$$(LAYOUT_SDC_$(1)) \
		flow/$(1)/setup.tcl flow/$(1)/eco.tcl flow/common/eco.tcl flow/common/spare_inventory.tcl flow/common/report.tcl $$(FLOW_COMMON))
	@mkdir -p $(B0_DIR)/$(1)
	$$(call layout_env,$(1)) BUILD_DIR=$(B0_DIR)/$(1) ECO_START=build/$(1)/final.odb ECO_RECORD=build/$(1)/synth_registers.tsv \
		CORNERS="$$(ROUTE_CORNERS)" $$(layout_pin) $$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/eco.tcl \
		> $(B0_DIR)/$(1)/eco.log 2>&1 || { tail -30 $(B0_DIR)/$(1)/eco.log; exit 1; }
	@sed -n '1,/^$$$$/p' $(B0_DIR)/$(1)/eco.rpt

$(B0_DIR)/$(1)/final.v $(B0_DIR)/$(1)/final.def $(B0_DIR)/$(1)/final.spef $(B0_DIR)/$(1)/eco.rpt: $(B0_DIR)/$(1)/final.odb
	@:

$(B0_DIR)/$(1)/final.gds: $(B0_DIR)/$(1)/final.def $$(call stamped,flow/common/gds.py)
	$$(PYTHON_KLAYOUT) flow/common/gds.py --def $$< --top $(1) --tech $$(KLAYOUT_TECH) \
		--lef $$(call cell_lefs,$(1)) --gds $$(call cell_gds,$(1)) --allow-empty 'fake.*' \
		--out $$@ > $(B0_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(B0_DIR)/$(1)/gds.log; exit 1; }

# Views, one session a corner, as for A0
$(B0_DIR)/$(1)/views.sdc: $$(call stamped,$$(LAYOUT_SDC_$(1)))
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$(LAYOUT_SDC_$(1)) > $$@

$(B0_DIR)/$(1)/$(1).lef: $(B0_DIR)/$(1)/$(1).slow.lib
	@:

$(B0_DIR)/$(1)/$(1).%.lib: $(B0_DIR)/$(1)/final.odb $(B0_DIR)/$(1)/final.spef $(B0_DIR)/$(1)/views.sdc $$(call stamped,flow/common/abstract.tcl)
	$$(call layout_env,$(1)) BUILD_DIR=$(B0_DIR)/$(1) SDC_FILE=$(B0_DIR)/$(1)/views.sdc VIEW_CORNER=$$* CORNERS=$$* $$(layout_pin) \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/abstract.tcl \
		> $(B0_DIR)/$(1)/abstract_$$*.log 2>&1 || { tail -30 $(B0_DIR)/$(1)/abstract_$$*.log; exit 1; }

$(B0_DIR)/$(1)/views_shift.sdc: $$(call stamped,constraints/$(1).shift.sdc)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' constraints/$(1).shift.sdc > $$@

$(B0_DIR)/$(1)/$(1).%.shift.lib: $(B0_DIR)/$(1)/final.odb $(B0_DIR)/$(1)/final.spef $(B0_DIR)/$(1)/views_shift.sdc $$(call stamped,flow/common/abstract.tcl)
	$$(call layout_env,$(1)) BUILD_DIR=$(B0_DIR)/$(1) SDC_FILE=$(B0_DIR)/$(1)/views_shift.sdc VIEW_CORNER=$$* VIEW_MODE=shift CORNERS=$$* $$(layout_pin) \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/abstract.tcl \
		> $(B0_DIR)/$(1)/abstract_$$*_shift.log 2>&1 || { tail -30 $(B0_DIR)/$(1)/abstract_$$*_shift.log; exit 1; }

eco-$(1): $(B0_DIR)/$(1)/final.odb $(B0_DIR)/$(1)/final.gds
views-b0-$(1): $$(foreach corner,$$(VIEW_CORNERS),$(B0_DIR)/$(1)/$(1).$$(corner).lib) $(B0_DIR)/$(1)/$(1).lef

.PHONY: eco-$(1) views-b0-$(1)
endef
$(foreach block,$(PARTITIONS),$(eval $(call b0_partition_rules,$(block))))

# TOP
# A0's top layout with the B0 partitions' LEF and GDS; its database, DEF, netlist and parasitics
# are copies of A0's. They are not links, because sign-off's frozen check compares the B0 layout
# with A0's and refuses a start that is the final layout itself.
B0_TOP_FILES = $(foreach kind,odb def v spef,$(B0_DIR)/siit/final.$(kind))
b0_blocks = $(patsubst build/%,$(B0_DIR)/%,$(1))

$(B0_TOP_FILES): $(B0_DIR)/siit/final.%: build/siit/final.% $(call stamped,flow/b0.mk)
	@mkdir -p $(@D)
	rm -f $@
	cp $< $@

$(B0_DIR)/siit/final.gds: build/siit/final.def $(call b0_blocks,$(BLOCK_GDS)) \
		$(foreach block,$(PARTITIONS),$(B0_DIR)/$(block)/$(block).lef) $(call stamped,flow/common/gds.py)
	@mkdir -p $(@D)
	$(PYTHON_KLAYOUT) flow/common/gds.py --def $< --top siit --tech $(KLAYOUT_TECH) \
		--lef $(call b0_blocks,$(call cell_lefs,siit)) --gds $(call b0_blocks,$(call cell_gds,siit)) --allow-empty 'fake.*' \
		--blocks $(PARTITIONS) --out $@ > $(B0_DIR)/siit/gds.log 2>&1 || { tail -20 $(B0_DIR)/siit/gds.log; exit 1; }

# The top's views, read with the B0 partitions' views
$(B0_DIR)/siit/views.sdc: $(call stamped,$(LAYOUT_SDC_siit))
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(LAYOUT_SDC_siit) > $@

$(B0_DIR)/siit/siit.lef: $(B0_DIR)/siit/siit.slow.lib
	@:

$(B0_DIR)/siit/siit.%.lib: $(B0_TOP_FILES) $(B0_DIR)/siit/views.sdc $(call stamped,flow/common/abstract.tcl) \
		$(foreach block,$(PARTITIONS),$(B0_DIR)/$(block)/$(block).lef $(B0_DIR)/$(block)/$(block).%.lib)
	$(call layout_env,siit) BUILD_ROOT=$(B0_DIR) BUILD_DIR=$(B0_DIR)/siit SDC_FILE=$(B0_DIR)/siit/views.sdc VIEW_CORNER=$* CORNERS=$* \
		$(layout_pin) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/common/abstract.tcl \
		> $(B0_DIR)/siit/abstract_$*.log 2>&1 || { tail -30 $(B0_DIR)/siit/abstract_$*.log; exit 1; }

views-b0-siit: $(foreach corner,$(VIEW_CORNERS),$(B0_DIR)/siit/siit.$(corner).lib) $(B0_DIR)/siit/siit.lef

$(B0_DIR)/siit/views_shift.sdc: $(call stamped,constraints/siit.shift.sdc)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/siit.shift.sdc > $@

$(B0_DIR)/siit/siit.%.shift.lib: $(B0_TOP_FILES) $(B0_DIR)/siit/views_shift.sdc $(call stamped,flow/common/abstract.tcl) \
		$(foreach block,$(PARTITIONS),$(B0_DIR)/$(block)/$(block).lef $(B0_DIR)/$(block)/$(block).%.shift.lib)
	$(call layout_env,siit) BUILD_ROOT=$(B0_DIR) BUILD_DIR=$(B0_DIR)/siit SDC_FILE=$(B0_DIR)/siit/views_shift.sdc VIEW_CORNER=$* VIEW_MODE=shift CORNERS=$* \
		$(layout_pin) $(PNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/common/abstract.tcl \
		> $(B0_DIR)/siit/abstract_$*_shift.log 2>&1 || { tail -30 $(B0_DIR)/siit/abstract_$*_shift.log; exit 1; }

.PHONY: views-b0-siit

eco-siit: $(B0_TOP_FILES) $(B0_DIR)/siit/final.gds

eco: $(foreach level,$(PARTITIONS) siit,eco-$(level)) $(foreach block,$(PARTITIONS),views-b0-$(block))

.PHONY: eco eco-siit
