HANDOFF ?= build/handoff
HANDOFF_LEVELS := $(ROUTE_LEVELS)
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff views-srg_top

# the top's views, read with the partitions' own
$(ROUTE)/srg_top/views.key: $(foreach block,$(ROUTE_PARTITIONS),$(ROUTE)/$(block)/$(block).lef \
  $(foreach view,$(HANDOFF_CORNERS),$(ROUTE)/$(block)/$(block)_$(view).lib))
$(eval $(call routed_views,srg_top))
views-srg_top: $(ROUTE)/srg_top/views.done

# final.tcl writes the SPEF beside the database
$(ROUTE)/%/final.spef: $(ROUTE)/%/final.odb
	@test -f $@

# handoff_level LEVEL
# the SPEF of each corner is the one extraction, because the kit's
# rcx_patterns.rules holds a single model and the corners differ only in
# their Liberty
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(ROUTE)/$(1)/final.gds
$(HANDOFF)/$(1)/$(1).lef: $(ROUTE)/$(1)/$(1).lef
$(foreach view,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(view).lib: $(ROUTE)/$(1)/$(1)_$(view).lib)
$(HANDOFF)/$(1)/$(1).v: $(ROUTE)/$(1)/final.v
$(foreach view,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(view).spef: $(ROUTE)/$(1)/final.spef)
$(HANDOFF)/$(1)/$(1).func.sdc: constraints/$(1).func.sdc
$(HANDOFF)/$(1)/$(1).shift.sdc: constraints/$(1).shift.sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),\
  .gds .lef $(foreach view,$(HANDOFF_CORNERS),_$(view).lib) .v $(foreach view,$(HANDOFF_CORNERS),_$(view).spef) .func.sdc .shift.sdc))

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	cp $< $@

# spare map of each level, with its summary as the first line
HANDOFF_SPARE_MAPS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).spares.txt)
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF)/$(level)/$(level).spares.txt: $(ROUTE)/$(level)/final.def))

$(HANDOFF_SPARE_MAPS): scripts/spare_map.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $(notdir $(@D)) --def $(ROUTE)/$(notdir $(@D))/final.def --out $@

handoff: $(HANDOFF_FILES) $(HANDOFF_SPARE_MAPS)
	@echo "handoff: $(HANDOFF)"
	@stat -c '%s %n' $(HANDOFF_FILES) $(HANDOFF_SPARE_MAPS) | numfmt --to=iec --suffix=B --padding=8 | sed 's|$(HANDOFF)/||'
	@sed -s -n '1s/^# /handoff: spares of /p' $(HANDOFF_SPARE_MAPS)
