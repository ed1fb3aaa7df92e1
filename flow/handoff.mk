# HAND-OFF VIEWS
# make handoff writes one folder for each revision and level, build/handoff/REVISION/LEVEL (A0,
# B0, and 1250 for the 1.25 GHz speed grade):
# GDS, LEF abstract, Liberty at each corner in each mode, routed netlist, SPEF at each corner, SDC of each
# mode and the spare-cell report. The SPEF files are those of the level's sign-off run, one for
# each corner (the kit has one set of RC rules, so they hold the same parasitics), so make
# signoff comes first.
HANDOFF_DIR  = build/handoff
REVISIONS    = A0 B0 $(GRADE)
HANDOFF_MODES = func shift

# The sign-off run names its corners by the cells' process corner
SIGNOFF_CORNER_TAGS = SS TT FF

revision_build   = $(if $(filter B0,$(1)),build/b0,$(if $(filter $(GRADE),$(1)),$(GRADE_DIR),build))
revision_signoff = build/signoff/$(2)$(if $(filter B0,$(1)),_b0,$(if $(filter $(GRADE),$(1)),_$(GRADE)))
# The level's settings name, and the constraints of a mode (the grade has its own functional ones)
revision_settings = $(2)$(if $(filter $(GRADE),$(1)),_$(GRADE))
revision_sdc      = constraints/$(if $(and $(filter $(GRADE),$(1)),$(filter func,$(3))),$(2)_$(GRADE),$(2)).$(3).sdc

# $(1) revision, $(2) level, $(3) mode
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(3).sdc: $(call revision_build,$(1))/$(2)/final.odb $(call revision_sdc,$(1),$(2),$(3)) \
		$$(call stamped,flow/common/handoff_sdc.tcl $$(FLOW_COMMON))
	@mkdir -p $$(@D)
	$$(call layout_env,$(2),$(call revision_build,$(1)),$(call revision_settings,$(1),$(2))) \
		HANDOFF_MODE_SDC=$(call revision_sdc,$(1),$(2),$(3)) HANDOFF_SDC=$$@ \
		$$(PNR) -threads $$(LAYOUT_THREADS) -no_splash -exit flow/common/handoff_sdc.tcl \
		> $(HANDOFF_DIR)/$(1)/$(2)/sdc_$(3).log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/$(2)/sdc_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_sdc_rule,$(revision),$(level),$(mode))))))

define handoff_rules

$(HANDOFF_DIR)/$(1)/$(2)/$(2).spares.txt: $(call revision_build,$(1))/$(2)/final.odb $$(call stamped,scripts/spare_report.tcl)
	@mkdir -p $$(@D)
	$$(call spare_report,$(2),$(call revision_build,$(1))/$(2)/final.odb,$$@) \
		> $(HANDOFF_DIR)/$(1)/$(2)/spares.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/$(2)/spares.log; rm -f $$@; exit 1; }

# The views of the routed layout and the sign-off run's parasitics, copied under the level's name
$(HANDOFF_DIR)/$(1)/$(2)/views.done: $(call revision_build,$(1))/$(2)/final.gds \
		$(call revision_build,$(1))/$(2)/$(2).lef \
		$(foreach corner,$(VIEW_CORNERS),$(call revision_build,$(1))/$(2)/$(2).$(corner).lib \
			$(call revision_build,$(1))/$(2)/$(2).$(corner).shift.lib) \
		$(call revision_build,$(1))/$(2)/final.v
	@mkdir -p $$(@D)
	@for tag in $(SIGNOFF_CORNER_TAGS); do \
		test -s $(call revision_signoff,$(1),$(2))/parasitics/$$$$tag.spef || \
			{ echo "handoff: no sign-off parasitics $(call revision_signoff,$(1),$(2))/parasitics/$$$$tag.spef (run make signoff)"; exit 1; }; \
	done
	cp -L $(call revision_build,$(1))/$(2)/final.gds $$(@D)/$(2).gds
	cp -L $(call revision_build,$(1))/$(2)/$(2).lef $$(@D)/$(2).lef
	cp -L $(call revision_build,$(1))/$(2)/final.v $$(@D)/$(2).v
	for pair in $(join $(addsuffix :,$(VIEW_CORNERS)),$(SIGNOFF_CORNER_TAGS)); do \
		corner=$$$${pair%%:*}; tag=$$$${pair##*:}; \
		cp -L $(call revision_build,$(1))/$(2)/$(2).$$$$corner.lib $$(@D)/$(2).$$$$corner.lib && \
		cp -L $(call revision_build,$(1))/$(2)/$(2).$$$$corner.shift.lib $$(@D)/$(2).$$$$corner.shift.lib && \
		cp -L $(call revision_signoff,$(1),$(2))/parasitics/$$$$tag.spef $$(@D)/$(2).$$$$corner.spef || exit 1; \
	done
	@touch $$@

handoff-$(1)-$(2): $(HANDOFF_DIR)/$(1)/$(2)/views.done $(HANDOFF_DIR)/$(1)/$(2)/$(2).spares.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(mode).sdc)

.PHONY: handoff-$(1)-$(2)
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))

# The top's GDS of each revision holds its partitions' GDS of the same revision
handoff: $(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),handoff-$(revision)-$(level)))
	@cd $(HANDOFF_DIR) && find . -type f ! -name '*.log' ! -name '*.done' | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

.PHONY: handoff
