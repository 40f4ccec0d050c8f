THREADS ?= 4
DROUTE_END_ITER ?=
CPUS ?=
PYTHON ?= python3
BUILD ?= build/flow
ROUTE ?= build/route
ROUTE_PARTITIONS := path_unit plane_slice
ROUTE_LEVELS := $(ROUTE_PARTITIONS) srg_top

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation)
endif

ASAP7 := $(FLOW_HOME)/platforms/asap7
ROUTE_TCL := flow/common.tcl flow/config.tcl flow/corners.tcl
route_pin = $(if $(CPUS),taskset -c $(CPUS))
# + on the key recipes computes the keys under make -n too
route_key = $(PYTHON) scripts/flow_key.py $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run) $@ $(filter-out FORCE,$^)
route_openroad_version := $(shell openroad -version 2>/dev/null | tail -1)
route_klayout_version = $(shell klayout -v)

# route_openroad LEVEL SCRIPT STAGE [EXTRA ENV]
define route_openroad
	@echo "openroad $(3) $(1) (newer: $(notdir $?))"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CONFIG=flow/$(1).cfg OUT_DIR=$(ROUTE)/$(1) \
	  BUILD_DIR=$(if $(filter srg_top,$(1)),$(ROUTE),$(BUILD)) \
	  THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS) SDC=constraints/$(1).func.sdc STAGE=$(3) \
	  DROUTE_END_ITER=$(DROUTE_END_ITER) $(4) $(route_pin) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ROUTE)/$(1)/$(3).log \
	  flow/$(2).tcl > $(ROUTE)/$(1)/$(3).out 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s" > $(ROUTE)/$(1)/$(3).time; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(ROUTE)/$(1)/$(3).log | tail -5; exit $$status; fi
endef

.PHONY: FORCE layout-pictures $(addprefix cts-,$(ROUTE_LEVELS)) $(addprefix route-,$(ROUTE_LEVELS)) \
  $(addprefix final-,$(ROUTE_LEVELS)) $(addprefix gds-,$(ROUTE_LEVELS)) $(addprefix views-,$(ROUTE_PARTITIONS))
FORCE:

.SECONDARY:

# start from a copy of the placed block
$(ROUTE)/%/place.odb: $(BUILD)/%/place.odb
	@mkdir -p $(@D)
	cp $< $@

# clock tree, setup at the slow corner, hold at the fast corner
$(ROUTE)/%/cts_tree.key: $(ROUTE)/%/place.odb flow/cts.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc --text "$(route_openroad_version)"

$(ROUTE)/%/cts_tree.odb: $(ROUTE)/%/cts_tree.key
	$(call route_openroad,$*,$(if $(filter srg_top,$*),cts_top,cts),cts_tree,$(if $(filter srg_top,$*),INSERTION_DIR=$(ROUTE)))

# the top times the partitions by their routed views, which are in the keys
# of all its stages (TOP_VIEWS in the Makefile)
$(ROUTE)/srg_top/cts_tree.key: flow/cts_top.tcl flow/htree.tcl \
  $(foreach block,$(ROUTE_PARTITIONS),$(ROUTE)/$(block)/views.done)
$(foreach stage,cts_tree cts_setup cts cts_shift grt route eco final,$(ROUTE)/srg_top/$(stage).key): $(TOP_VIEWS)

$(ROUTE)/%/cts_setup.key: $(ROUTE)/%/cts_tree.odb flow/repair.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc --text "$(route_openroad_version)"

$(ROUTE)/%/cts_setup.odb: $(ROUTE)/%/cts_setup.key
	$(call route_openroad,$*,repair,setup)

$(ROUTE)/%/cts.key: $(ROUTE)/%/cts_setup.odb flow/repair.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc --text "$(route_openroad_version)"

$(ROUTE)/%/cts.odb: $(ROUTE)/%/cts.key
	$(call route_openroad,$*,repair,hold)

# top hold in shift mode, after the func repairs, at the slow and then the
# fast corner (flow/repair_shift.tcl)
$(ROUTE)/srg_top/cts_shift.key: $(ROUTE)/srg_top/cts.odb flow/repair_shift.tcl $(ROUTE_TCL) flow/srg_top.cfg FORCE
	+@$(route_key) constraints/srg_top.shift.sdc --text "$(route_openroad_version)"

$(ROUTE)/srg_top/cts_shift.odb: $(ROUTE)/srg_top/cts_shift.key
	$(call route_openroad,srg_top,repair_shift,shift_slow,SDC=constraints/srg_top.shift.sdc SHIFT_CORNER=slow)
	$(call route_openroad,srg_top,repair_shift,shift_fast,SDC=constraints/srg_top.shift.sdc SHIFT_CORNER=fast)

$(ROUTE)/srg_top/grt.key: $(ROUTE)/srg_top/cts_shift.odb

# global route
$(ROUTE)/%/grt.key: $(ROUTE)/%/cts.odb flow/route.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc --text "$(route_openroad_version)" \
	  $(if $(GRT_GATE_SKEW_$*),--text "gate skew")

$(ROUTE)/%/grt.odb: $(ROUTE)/%/grt.key
	$(call route_openroad,$*,route,grt)
	$(if $(GRT_HOLD_$*),$(call route_openroad,$*,grt_hold,grt_hold,GRT_GATE_SKEW=$(GRT_GATE_SKEW_$*)))

# hold at both corners on global-route parasitics before detailed routing
# (flow/grt_hold.tcl), at the levels where the placement estimate of the tree
# stage misses the routed tree's hold by more than the tree stage's margin.
# at the fast corner, placement estimate, global-route estimate and routed SPEF
# read +3.8, -13.0 and -13.4 ps on the path unit of release 1.2's working
# build, and +6.9, -20.0 and -13.3 ps on release 1.1's top.
GRT_HOLD_path_unit := 1
GRT_HOLD_srg_top := 1
$(ROUTE)/path_unit/grt.key $(ROUTE)/srg_top/grt.key: flow/grt_hold.tcl

# clock gates moved for setup in that step (flow/gate_skew.tcl) at the path
# unit, whose tree stage balances each gate by its first flop in 30 ps steps
GRT_GATE_SKEW_path_unit := 1
$(ROUTE)/path_unit/grt.key: flow/gate_skew.tcl

# detailed route
# the path unit's router stops after 40 iterations, because the last few shorts
# at the flowlet pin columns run on one thread for a long time. the ECO stage
# routes those nets again.
DROUTE_END_ITER_path_unit := 40
# the slice with spares kept three or four shorts from iteration 21 on, with
# each late iteration slower than the one before (over ten minutes past 40)
DROUTE_END_ITER_plane_slice := 24
route_end = $(or $(DROUTE_END_ITER),$(DROUTE_END_ITER_$(1)))

$(ROUTE)/%/route.key: $(ROUTE)/%/grt.odb flow/detail.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) --text "$(route_openroad_version)" --text "end $(call route_end,$*)"

$(ROUTE)/%/route.odb: $(ROUTE)/%/route.key
	$(call route_openroad,$*,detail,drt,DROUTE_END_ITER=$(call route_end,$*))

# ECO route, retried with the nets that the router could not reach (exit 3, or
# the DRT-1231 pins in its log). the third attempt reroutes every signal net on
# its guides.
# eco_route LEVEL FOLDER [END ITERATION] [CARRY]
define eco_route
	@echo "openroad eco_route $(1)"
	@rm -f $(2)/eco.retry.txt; start=$$(date +%s); \
	for attempt in 1 2 3; do \
	  FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CONFIG=flow/$(1).cfg OUT_DIR=$(2) \
	    BUILD_DIR=$(if $(filter srg_top,$(1)),$(ROUTE),$(BUILD)) \
	    THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS) SDC=constraints/$(1).func.sdc STAGE=eco_route \
	    ECO_STEP=route ECO_ATTEMPT=$$attempt ECO_REROUTE_ALL=$$([ $$attempt -eq 3 ] && echo 1 || echo 0) \
	    ECO_ROUTE_END_ITER=$(3) $(route_pin) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(2)/eco_route$$attempt.log \
	    flow/$(if $(ECO_SPLIT_$(1)),eco_split,eco).tcl > $(2)/eco_route$$attempt.out 2>&1; status=$$?; \
	  pins=$$(grep -aho 'DRT-1231\] Pin [^ ]*' $(2)/eco_route$$attempt.log $(2)/eco_route$$attempt.out | awk '{print $$3}' | sort -u); \
	  if [ $$status -ne 0 ] && [ -n "$$pins" ]; then printf "%s\n" "$$pins" >> $(2)/eco.retry.txt; status=3; fi; \
	  [ $$status -eq 3 ] || break; \
	done; \
	echo "eco_route $$(( $$(date +%s) - start )) s, attempt $$attempt" > $(2)/eco_route.time; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error|ECO route" $(2)/eco_route$$attempt.out | tail -5; exit $$status; fi
	$(if $(ECO_DETOURS_$(1)),$(call eco_detours,$(1),$(2),1,$(3),$(4)))
endef

# changed nets routed far beyond their pins' half-perimeter, at the levels
# whose RTL changes. they are routed again on new guides, and any left fails
# the ECO. in the release databases a net of seven or more pins reaches 2.9
# times its half-perimeter without a detour, and the nets over 3 times but
# under 20 um beyond it are short ones whose pin jogs add at most 2.6 um.
ECO_DETOURS_path_unit := 1
ECO_DETOURS_srg_top := 1
ECO_DETOURS_RATIO := 3
ECO_DETOURS_FLOOR_UM := 20

# eco_detours LEVEL FOLDER REROUTE [END ITERATION] [CARRY]
# after a third attempt every signal net was routed again, so all are listed.
# with CARRY, in the first of two ECO rounds, the detours left after the
# reroute are listed and the round goes on: the second round lists the first
# round's changed nets with its own (eco.carried.txt), reroutes every detour
# among them without an iteration limit, and fails on any left.
define eco_detours
	@echo "openroad eco_detours $(1) $(2)"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CONFIG=flow/$(1).cfg OUT_DIR=$(2) \
	  THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS) ECO_DETOURS_REROUTE=$(3) \
	  ECO_DETOURS_RATIO=$(ECO_DETOURS_RATIO) ECO_DETOURS_FLOOR_UM=$(ECO_DETOURS_FLOOR_UM) ECO_ROUTE_END_ITER=$(4) \
	  ECO_REROUTE_ALL=$$(grep -qs "attempt 3" $(2)/eco_route.time && echo 1 || echo 0) ECO_DETOURS_CARRY=$(5) $(route_pin) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(2)/eco_detours.log \
	  flow/eco_detours.tcl > $(2)/eco_detours.out 2>&1; status=$$?; \
	echo "eco_detours $$(( $$(date +%s) - start )) s" > $(2)/eco_detours.time; \
	grep -E "FLW-00(5[3-9]|6[05])" $(2)/eco_detours.out; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(2)/eco_detours.out | grep -v FLW-0059 | tail -5; exit $$status; fi
endef

# the first ECO round's detailed routes (the ECO route and the detours'
# reroute) stop after 40 iterations at the path unit, as its main route does. at 3ba4e29 that route left one to three
# shorts beside a VDD strap's via stacks from its 8th iteration on, and its
# 41st iteration alone took 12 minutes, and with the cells at the markers
# moved the detours' reroute kept the one short left. the second round places the cells at
# the markers again (flow/eco_split.tcl) and routes without a limit.
ECO_ROUTE_END_ITER_path_unit := 40

# a second ECO round repairs the first round's result on its own extracted
# parasitics, because the first round's new nets carry no parasitics and can
# miss hold and slew once routed
ECO_ROUNDS_srg_top := 2
ECO_ROUNDS_path_unit := 2

# long nets split for slew in the ECO repair (flow/eco_split.tcl), at the
# levels whose RTL changed after release 1.0. the plane slice keeps eco.tcl
# alone, and with it its stage keys and result of that release.
ECO_SPLIT_path_unit := 1
ECO_SPLIT_srg_top := 1
eco_repair_script_path_unit = $(if $(ECO_SPLIT_path_unit),eco_split,eco)
eco_repair_script_plane_slice = eco
eco_repair_script_srg_top = $(if $(ECO_SLEW_LIST_srg_top),eco_slew_list,$(if $(ECO_SPLIT_srg_top),eco_split,eco))

# at the top the flow's own slew steps act on pins over 90% of the cells'
# 320 ps limit (flow/eco_slew_list.tcl, which runs flow/eco_split.tcl)
ECO_SLEW_LIST_srg_top := 10
ECO_SLEW_LIMIT_PS := 320
eco_slew_env_srg_top = $(if $(ECO_SLEW_LIST_srg_top),ECO_SLEW_LIST_PCT=$(ECO_SLEW_LIST_srg_top) ECO_SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS))

# eco_second_round LEVEL, in the folder eco2 beside the first round's files
define eco_second_round
	@rm -rf $(ROUTE)/$(1)/eco2 && mkdir -p $(ROUTE)/$(1)/eco2
	@cp $(ROUTE)/$(1)/eco.odb $(ROUTE)/$(1)/eco2/route.odb
	@cp $(ROUTE)/$(1)/eco.drc.rpt $(ROUTE)/$(1)/eco2/route.drc.rpt
	$(if $(ECO_DETOURS_$(1)),@cp $(ROUTE)/$(1)/eco.changed.txt $(ROUTE)/$(1)/eco2/eco.carried.txt)
	$(call route_openroad,$(1),eco,eco2_extract,ECO_STEP=extract OUT_DIR=$(ROUTE)/$(1)/eco2)
	$(call route_openroad,$(1),$(eco_repair_script_$(1)),eco2_repair,ECO_STEP=repair OUT_DIR=$(ROUTE)/$(1)/eco2 $(eco_slew_env_$(1)))
	$(call eco_route,$(1),$(ROUTE)/$(1)/eco2)
	@cp $(ROUTE)/$(1)/eco2/eco.odb $(ROUTE)/$(1)/eco.odb
	@cp $(ROUTE)/$(1)/eco2/eco.drc.rpt $(ROUTE)/$(1)/eco.drc.rpt
endef

$(ROUTE)/%/eco.key: $(ROUTE)/%/route.odb flow/eco.tcl flow/gate_skew.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc --text "$(route_openroad_version)" \
	  $(if $(ECO_ROUNDS_$*),--text "rounds $(ECO_ROUNDS_$*)") \
	  $(if $(ECO_DETOURS_$*),--text "detours $(ECO_DETOURS_RATIO) $(ECO_DETOURS_FLOOR_UM)") \
	  $(if $(ECO_SPLIT_$*),--text "split") \
	  $(if $(ECO_SLEW_LIST_$*),--text "slew list $(ECO_SLEW_LIST_$*) $(ECO_SLEW_LIMIT_PS)") \
	  $(if $(ECO_ROUTE_END_ITER_$*),--text "first route end $(ECO_ROUTE_END_ITER_$*)") \
	  $(if $(and $(ECO_DETOURS_$*),$(filter 2,$(ECO_ROUNDS_$*))),--text "detours carried")

$(foreach level,$(ROUTE_LEVELS),$(if $(ECO_DETOURS_$(level)),$(ROUTE)/$(level)/eco.key)): flow/eco_detours.tcl
$(foreach level,$(ROUTE_LEVELS),$(if $(ECO_SPLIT_$(level)),$(ROUTE)/$(level)/eco.key)): flow/eco_split.tcl
$(foreach level,$(ROUTE_LEVELS),$(if $(ECO_SLEW_LIST_$(level)),$(ROUTE)/$(level)/eco.key)): flow/eco_slew_list.tcl
# the route clock's skew floor at the top runs from flow/eco_slew_list.tcl
$(ROUTE)/srg_top/eco.key: flow/eco_clock_floor.tcl

$(ROUTE)/%/eco.odb: $(ROUTE)/%/eco.key
	$(call route_openroad,$*,eco,eco_extract,ECO_STEP=extract)
	$(call route_openroad,$*,$(eco_repair_script_$*),eco_repair,ECO_STEP=repair $(eco_slew_env_$*))
	$(call eco_route,$*,$(ROUTE)/$*,$(ECO_ROUTE_END_ITER_$*),$(if $(filter 2,$(ECO_ROUNDS_$*)),1))
	$(if $(filter 2,$(ECO_ROUNDS_$*)),$(call eco_second_round,$*))

# detour listing of a level's last ECO round, read-only
$(addprefix eco-detours-,$(ROUTE_LEVELS)): eco-detours-%:
	$(call eco_detours,$*,$(ROUTE)/$*$(if $(filter 2,$(ECO_ROUNDS_$*)),/eco2),0)

# detour listing self-test
# a block of three inverter pairs, one routed round a wall that is taken away
# afterwards, one round a wall that stays and one direct
ECO_DETOURS_CASES := build/tests/eco_detours
ECO_DETOURS_AROUND := detour around, congestion (guides 11.8 um outside the pins
ECO_DETOURS_BLOCKED := detour blocked, blockage (obstructions on M1 M2 M3 M4 M5 M6 M7 across

# eco_detours_case NAME PASS|FAIL NETS REROUTE TEXT [CARRIED NETS] [CARRY]
define eco_detours_case
	@rm -rf $(ECO_DETOURS_CASES)/$(1) && mkdir -p $(ECO_DETOURS_CASES)/$(1)
	@cp $(ECO_DETOURS_CASES)/routed.odb $(ECO_DETOURS_CASES)/$(1)/eco.odb
	@$(if $(3),printf "%s\n" $(3) > $(ECO_DETOURS_CASES)/$(1)/eco.nets.txt,true)
	@$(if $(6),printf "%s\n" $(6) > $(ECO_DETOURS_CASES)/$(1)/eco.carried.txt,true)
	@FLOW_DIR=$(CURDIR)/flow LEVEL=detour_case CONFIG=tests/cases/eco_detours/detour_case.cfg \
	  OUT_DIR=$(ECO_DETOURS_CASES)/$(1) THREADS=1 ECO_DETOURS_REROUTE=$(4) ECO_DETOURS_CARRY=$(7) \
	  ECO_DETOURS_RATIO=$(ECO_DETOURS_RATIO) ECO_DETOURS_FLOOR_UM=$(ECO_DETOURS_FLOOR_UM) $(route_pin) \
	  openroad -no_init -no_splash -threads 1 -exit flow/eco_detours.tcl > $(ECO_DETOURS_CASES)/$(1).out 2>&1; status=$$?; \
	if [ $(2) = PASS ]; then test $$status -eq 0; else test $$status -ne 0; fi && \
	grep -qF -- '$(strip $(5))' $(ECO_DETOURS_CASES)/$(1).out && \
	echo "test-eco-detours: $(1): $(2) as expected" || { \
	  echo "test-eco-detours: $(1): expected $(2) with '$(strip $(5))', got exit $$status:"; \
	  grep -E "FLW|ERROR|Error" $(ECO_DETOURS_CASES)/$(1).out | sed 's/^/    /'; echo $(1) >> $(ECO_DETOURS_CASES)/failed; }
endef

.PHONY: $(addprefix eco-detours-,$(ROUTE_LEVELS)) test-eco-detours
test-eco-detours:
	@rm -rf $(ECO_DETOURS_CASES) && mkdir -p $(ECO_DETOURS_CASES)
	@OUT_DIR=$(ECO_DETOURS_CASES) $(route_pin) openroad -no_init -no_splash -threads 1 -exit \
	  tests/cases/eco_detours/build.tcl > $(ECO_DETOURS_CASES)/build.log 2>&1 || { \
	  echo "test-eco-detours: the case was not built:"; grep -E "ERROR|Error" $(ECO_DETOURS_CASES)/build.log | tail -5; exit 1; }
	$(call eco_detours_case,direct,PASS,direct,0,0 routed over 3.0 times)
	$(call eco_detours_case,around,FAIL,around direct,0,$(ECO_DETOURS_AROUND))
	$(call eco_detours_case,around_rerouted,PASS,around direct,1,after the reroute: 0 routed)
	$(call eco_detours_case,blocked,FAIL,blocked around direct,1,$(ECO_DETOURS_BLOCKED))
	$(call eco_detours_case,unknown_net,FAIL,direct gone,0,changed net gone is not in)
	$(call eco_detours_case,no_list,FAIL,,0,eco.nets.txt is missing)
	$(call eco_detours_case,carried,FAIL,direct,0,$(ECO_DETOURS_AROUND),around)
	$(call eco_detours_case,carried_gone,PASS,direct,0,1 carried nets are no longer in,gone)
	$(call eco_detours_case,first_round,PASS,around direct,0,carried to the second round: around,,1)
	@if [ -s $(ECO_DETOURS_CASES)/failed ]; then echo "test-eco-detours: failed: $$(tr '\n' ' ' < $(ECO_DETOURS_CASES)/failed)"; exit 1; fi
	@echo "test-eco-detours: passed"

# fill, final views and extracted timing
$(ROUTE)/%/final.key: $(ROUTE)/%/eco.odb flow/final.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc --text "$(route_openroad_version)"

$(ROUTE)/%/final.odb: $(ROUTE)/%/final.key
	$(call route_openroad,$*,final,final)

# written by final.tcl after the database
# as further targets of the rule above they were remade "due to unknown
# reasons" (make 4.4.1) when make reached one of them first by another path
$(ROUTE)/%/final.def $(ROUTE)/%/final.v: $(ROUTE)/%/final.odb
	@test -f $@

# partition views from the routed database, one corner per session
$(ROUTE)/%/views.key: $(ROUTE)/%/final.odb flow/abstract.tcl $(ROUTE_TCL) flow/%.cfg FORCE
	+@$(route_key) constraints/$*.func.sdc $(ROUTE)/$*/final.spef --text "$(route_openroad_version)"

$(ROUTE)/%/views.done: $(ROUTE)/%/views.key
	$(call route_openroad,$*,abstract,views_slow,VIEW=slow SOURCE_STAGE=final)
	$(call route_openroad,$*,abstract,views_typical,VIEW=typical SOURCE_STAGE=final)
	$(call route_openroad,$*,abstract,views_fast,VIEW=fast SOURCE_STAGE=final)
	@touch $@

define routed_views
$(ROUTE)/$(1)/$(1).lef $(ROUTE)/$(1)/$(1)_slow.lib $(ROUTE)/$(1)/$(1)_typical.lib $(ROUTE)/$(1)/$(1)_fast.lib: \
  $(ROUTE)/$(1)/views.done
	@test -f $$@
endef
$(foreach block,$(ROUTE_PARTITIONS),$(eval $(call routed_views,$(block))))

# stream out with the kit's cells as instances
# the bank RAMs and flowlet tables have no layout in the kit and stay empty
ROUTE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram7_64x28.lef $(ASAP7)/lef/fakeregfile_128x64.lef
ROUTE_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ROUTE)/srg_top/final.gds: $(foreach block,$(ROUTE_PARTITIONS),$(ROUTE)/$(block)/final.gds)

# klayout stamps the time on the library and every structure, so those dates
# are cleared after streaming. a stream whose dates could not be cleared is
# removed, so that it is never taken as built.
$(ROUTE)/%/final.gds: $(ROUTE)/%/final.def
	@echo "klayout stream $*"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(ROUTE)/$*/final.lyt --lef-files $(ROUTE_LEFS) \
	  $(if $(filter srg_top,$*),$(foreach block,$(ROUTE_PARTITIONS),$(CURDIR)/$(ROUTE)/$(block)/$(block).lef)) \
	  --reference-dir $(ROUTE)/$*
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' $(route_pin) klayout -zz -rd design_name=$* \
	  -rd in_def=$(ROUTE)/$*/final.def -rd in_files="$(ROUTE_CELL_GDS) $(if $(filter srg_top,$*),$(foreach block,$(ROUTE_PARTITIONS),$(ROUTE)/$(block)/final.gds))" -rd seal_file= \
	  -rd out_file=$(ROUTE)/$*/final.gds -rd tech_file=$(ROUTE)/$*/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ROUTE)/$*/gds.out 2>&1; status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s" > $(ROUTE)/$*/gds.time; \
	if [ $$status -ne 0 ]; then grep -E "ERROR" $(ROUTE)/$*/gds.out | tail -5; exit $$status; fi
	@$(PYTHON) scripts/gds_dates.py $@ >> $(ROUTE)/$*/gds.out || { rm -f $@; exit 1; }

# levels
$(addprefix cts-,$(ROUTE_LEVELS)): cts-%: $(ROUTE)/%/cts.odb
$(addprefix route-,$(ROUTE_LEVELS)): route-%: $(ROUTE)/%/route.odb
$(addprefix final-,$(ROUTE_LEVELS)): final-%: $(ROUTE)/%/final.odb
$(addprefix gds-,$(ROUTE_LEVELS)): gds-%: $(ROUTE)/%/final.gds
$(addprefix views-,$(ROUTE_PARTITIONS)): views-%: $(ROUTE)/%/views.done

# routed layout pictures
$(ROUTE)/%/final_picture.key: $(ROUTE)/%/final.gds flow/layout_picture.py FORCE
	+@$(route_key) --text "$(route_klayout_version)"

$(ROUTE)/%/final.png: $(ROUTE)/%/final_picture.key
	@FLOW_HOME=$(FLOW_HOME) $(route_pin) klayout -zz -rd gds_file=$(ROUTE)/$*/final.gds -rd png_file=$@ \
	  -r flow/layout_picture.py > $(ROUTE)/$*/picture.out 2>&1

# the top's outlines, macros and H-tree, without the power grid
$(ROUTE)/srg_top/release_picture.key: $(foreach level,$(ROUTE_LEVELS),$(ROUTE)/$(level)/final.def) \
  $(foreach block,$(ROUTE_PARTITIONS),$(ROUTE)/$(block)/$(block).lef) flow/release_picture.py FORCE
	+@$(route_key) --text "$(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)')"

$(ROUTE)/srg_top/release.png: $(ROUTE)/srg_top/release_picture.key
	@$(KLAYOUT_PYTHON) flow/release_picture.py --top $(ROUTE)/srg_top/final.def \
	  $(foreach block,$(ROUTE_PARTITIONS),--partition $(block)=$(ROUTE)/$(block)/final.def --lef $(ROUTE)/$(block)/$(block).lef) \
	  --lef $(ASAP7)/lef/fakeram7_64x28.lef --lef $(ASAP7)/lef/fakeregfile_128x64.lef --out $@

layout-pictures: $(foreach level,$(ROUTE_LEVELS),$(ROUTE)/$(level)/final.png) $(ROUTE)/srg_top/release.png
	@for level in $(ROUTE_LEVELS); do cp $(ROUTE)/$$level/final.png runs/$$level-layout.png; done
	@cp $(ROUTE)/srg_top/release.png runs/srg_top-release.png
	@ls -l $(foreach level,$(ROUTE_LEVELS),runs/$(level)-layout.png) runs/srg_top-release.png
