THREADS ?= 4
CPUS ?=
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

BUILD := build/flow
ROUTE ?= build/route
PARTITIONS := plane_slice path_unit
LEVELS := $(PARTITIONS) srg_top

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation)
endif

# openroad threads of each level, fixed because results repeat only at one
# count. THREADS on the command line does not change them. they are not in the
# stage keys, so a new count here must come with a rebuild of that level.
override threads_plane_slice := 3
override threads_path_unit := 12
override threads_srg_top := 12
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/% $(ROUTE)/$(level)/%: override THREADS := $(threads_$(level))))

# RTL of each level, from the files list of its design
$(foreach level,$(LEVELS),$(eval sources_$(level) := $(shell $(PYTHON) -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(level).json)))
$(foreach level,$(LEVELS),$(if $(sources_$(level)),,$(error designs/$(level).json gives no RTL files)))

sdc = $(firstword $(wildcard constraints/$(1).$(2).sdc) $(BUILD)/sdc/$(1).$(2).sdc)
pin = $(if $(CPUS),taskset -c $(CPUS))
# key recipes carry + so that make -n computes the keys and lists only the
# stages that would run. a key rewritten that way reruns its stage once, even
# when the change is undone before the next run. a key whose input is not
# built yet is left alone under make -n.
dry_run = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
key = $(PYTHON) scripts/flow_key.py $(dry_run) $@ $(filter-out FORCE,$^)
yosys_version := $(shell yosys -V)
openroad_version := $(shell openroad -version 2>/dev/null | tail -1)
klayout_version = $(shell klayout -v)

COMMON_TCL := flow/common.tcl flow/config.tcl
# the top is placed on the partitions' views from their routed databases
OPENROAD_ENV = FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) CONFIG=flow/$(1).cfg OUT_DIR=$(BUILD)/$(1) \
  BUILD_DIR=$(if $(filter srg_top,$(1)),$(ROUTE),$(BUILD)) THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS)

# openroad LEVEL SCRIPT [SDC MODE] [EXTRA ENV] [RUN NAME]
define openroad
	@echo "openroad $(or $(5),$(2)) $(1) (newer: $(notdir $?))"
	@start=$$(date +%s); \
	$(OPENROAD_ENV) SDC=$(call sdc,$(1),$(or $(3),func)) $(4) $(pin) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(BUILD)/$(1)/$(or $(5),$(2)).log \
	  flow/$(2).tcl > $(BUILD)/$(1)/$(or $(5),$(2)).out 2>&1; status=$$?; \
	echo "$(or $(5),$(2)) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/$(or $(5),$(2)).time; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(BUILD)/$(1)/$(or $(5),$(2)).log | tail -5; exit $$status; fi
endef

# SDC commands in a log that matched no object
sdc_unmatched = grep -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(1)

.PHONY: FORCE synth place pictures ci-place ci-early ci-floorplan test-check-floorplan test-check-spares test-gate \
  clean-flow \
  $(addprefix ci-early-,$(LEVELS)) \
  $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) \
  $(addprefix scan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))
FORCE:

.SECONDARY:

# synthesis
$(BUILD)/%/synth.key: flow/synth.tcl flow/config.tcl flow/abc.script flow/%.cfg FORCE
	+@$(key) $(sources_$*) --text "$(yosys_version)"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	@echo "yosys synth $*"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow CONFIG=flow/$*.cfg OUT_DIR=$(BUILD)/$* SOURCES="$(sources_$*)" $(pin) \
	  yosys -q -l $(BUILD)/$*/synth.log -c flow/synth.tcl > $(BUILD)/$*/synth.out 2>&1; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(BUILD)/$*/synth.time; \
	if [ $$status -ne 0 ]; then grep -E "ERROR|error" $(BUILD)/$*/synth.log | tail -5; exit $$status; fi
	@$(PYTHON) scripts/synth_report.py $(BUILD)/$*/synth_stat.txt > $(BUILD)/$*/synth.cells.txt

# floorplan
# partition grid script, the top's is added below
$(BUILD)/%/floorplan.key: $(BUILD)/%/synth.v flow/floorplan.tcl flow/floorplan_%.tcl flow/pins.tcl \
  flow/pdn_block.tcl $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) $(call sdc,$*,func) --text "$(openroad_version)"

$(BUILD)/srg_top/floorplan.key: flow/pdn_top.tcl $(foreach block,$(PARTITIONS),$(ROUTE)/$(block)/$(block).lef \
  $(foreach view,slow typical fast,$(ROUTE)/$(block)/$(block)_$(view).lib))

# the top's stages read the partitions' LEF and Liberty, so a change of
# those views reruns them even where the floorplan comes out the same
TOP_VIEWS := $(foreach block,$(PARTITIONS),$(ROUTE)/$(block)/$(block).lef \
  $(foreach view,slow typical fast,$(ROUTE)/$(block)/$(block)_$(view).lib))
$(BUILD)/srg_top/scan.key $(BUILD)/srg_top/spares.key $(BUILD)/srg_top/place.key: $(TOP_VIEWS)

# outlines of release 1.0
$(BUILD)/path_unit/floorplan.key: flow/released/path_unit.txt
$(BUILD)/srg_top/floorplan.key: flow/released/srg_top.txt

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.key
	$(call openroad,$*,floorplan)

# scan swap
$(BUILD)/%/scan.key: $(BUILD)/%/floorplan.odb flow/scan.tcl $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) $(call sdc,$*,func) --text "$(openroad_version)"

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.key
	$(call openroad,$*,scan)

# spare clusters, on a pattern from the rows and macros
$(BUILD)/%/spares.key: $(BUILD)/%/scan.odb flow/spares.tcl flow/spares.txt $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) --text "$(openroad_version)"

$(BUILD)/%/spares.odb: $(BUILD)/%/spares.key
	$(call openroad,$*,spares)

# starting utilisation from the spares stage
$(BUILD)/%/spares_def.key: $(BUILD)/%/spares.odb flow/write_def.tcl $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) --text "$(openroad_version)"

$(BUILD)/%/spares.def: $(BUILD)/%/spares_def.key
	$(call openroad,$*,write_def,,STAGE=spares,spares_def)

# placement and its shift-mode timing
$(BUILD)/%/place.key: $(BUILD)/%/spares.odb flow/place.tcl flow/scan_stitch.tcl flow/timing.tcl $(COMMON_TCL) \
  flow/%.cfg FORCE
	+@$(key) $(call sdc,$*,func) $(call sdc,$*,shift) --text "$(openroad_version)"

$(BUILD)/%/place.odb: $(BUILD)/%/place.key
	$(call openroad,$*,place)
	$(call openroad,$*,timing,shift,STAGE=place.shift,place_shift)

# placement picture from the DEF that the place stage writes
$(BUILD)/%/place_picture.key: flow/picture.py FORCE | $(BUILD)/%/place.odb
	+@$(key) $(BUILD)/$*/place.def $(if $(filter srg_top,$*),$(foreach block,$(PARTITIONS),$(ROUTE)/$(block)/$(block).lef)) \
	  --text "$(klayout_version)"

$(BUILD)/%/place.png: $(BUILD)/%/place_picture.key
	@cd $(BUILD)/$* && FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=place.def -rd png_file=place.png \
	  -rd extra_lefs="$(foreach block,$(if $(filter srg_top,$*),$(PARTITIONS)),$(CURDIR)/$(ROUTE)/$(block)/$(block).lef)" \
	  -r $(CURDIR)/flow/picture.py > picture.out 2>&1

# global placement and the floorplan gate, for CI
$(BUILD)/%/global.key: $(BUILD)/%/spares.odb flow/place.tcl flow/global.tcl flow/gate.tcl flow/scan_stitch.tcl \
  $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) $(call sdc,$*,func) --text "$(openroad_version)"

$(BUILD)/%/global.odb: $(BUILD)/%/global.key
	$(call openroad,$*,global)

# partition views, one corner per session
$(BUILD)/%/abstract.key: $(BUILD)/%/place.odb flow/abstract.tcl $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) $(call sdc,$*,func) --text "$(openroad_version)"

$(BUILD)/%/abstract.done: $(BUILD)/%/abstract.key
	$(call openroad,$*,abstract,,VIEW=slow,abstract_slow)
	$(call openroad,$*,abstract,,VIEW=typical,abstract_typical)
	$(call openroad,$*,abstract,,VIEW=fast,abstract_fast)
	@touch $@

define partition_views
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib: \
  $(BUILD)/$(1)/abstract.done
	@test -f $$@
endef
$(foreach block,$(PARTITIONS),$(eval $(call partition_views,$(block))))

# partition views from the scan stage for the top's early CI check, which
# judges constraints and not slack
$(BUILD)/%/early_views.key: $(BUILD)/%/scan.odb flow/abstract.tcl flow/scan_stitch.tcl $(COMMON_TCL) flow/%.cfg FORCE
	+@$(key) $(call sdc,$*,func) --text "$(openroad_version)"

$(BUILD)/%/early_views.done: $(BUILD)/%/early_views.key
	$(call openroad,$*,abstract,,VIEW=slow SOURCE_STAGE=scan VIEW_DIR=$(BUILD)/early/$*,early_views_slow)
	$(call openroad,$*,abstract,,VIEW=typical SOURCE_STAGE=scan VIEW_DIR=$(BUILD)/early/$*,early_views_typical)
	$(call openroad,$*,abstract,,VIEW=fast SOURCE_STAGE=scan VIEW_DIR=$(BUILD)/early/$*,early_views_fast)
	@touch $@

define early_views
$(BUILD)/early/$(1)/$(1).lef $(BUILD)/early/$(1)/$(1)_slow.lib $(BUILD)/early/$(1)/$(1)_typical.lib \
  $(BUILD)/early/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/early_views.done
	@test -f $$@
endef
$(foreach block,$(PARTITIONS),$(eval $(call early_views,$(block))))

# levels
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix scan-,$(LEVELS)): scan-%: $(BUILD)/%/scan.odb
$(addprefix place-,$(PARTITIONS)): place-%: $(BUILD)/%/spares.def
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.odb
	$(if $(filter $*,$(PARTITIONS)),@$(PYTHON) scripts/check_utilisation.py --start $*=$(BUILD)/$*/spares.def)
	@$(PYTHON) scripts/check_floorplan.py --config flow/$*.cfg --def $(BUILD)/$*/place.def --spares flow/spares.txt \
	  $(if $(filter srg_top,$*),$(foreach block,$(PARTITIONS),--lef $(ROUTE)/$(block)/$(block).lef))
	@$(PYTHON) scripts/released_layout.py --check $*=$(BUILD)/$*/place.def
$(addprefix abstract-,$(PARTITIONS)): abstract-%: $(BUILD)/%/abstract.done

synth: $(addprefix synth-,$(LEVELS))
place: place-plane_slice place-path_unit
	$(MAKE) place-srg_top

# layout pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.png)
	@for level in $(LEVELS); do cp $(BUILD)/$$level/place.png runs/$$level.png; done
	@ls -l $(addprefix runs/,$(addsuffix .png,$(LEVELS)))

# plane_slice to global placement, for CI
ci-place: $(BUILD)/plane_slice/global.odb
	@! $(call sdc_unmatched,$(BUILD)/plane_slice/*.log) || { echo "ci-place: an SDC command matches nothing"; exit 1; }
	@echo "ci-place: passed"

# early sign-off of every level, plane_slice from its global placement and the
# others from their netlists, with the partitions' scan-stage views at the top.
# one target per level lets make start each as soon as its input is built.
early_input_plane_slice := $(BUILD)/plane_slice/global.odb
early_input_path_unit := $(BUILD)/path_unit/synth.v
early_input_srg_top := $(BUILD)/srg_top/synth.v

ci-early: $(addprefix ci-early-,$(LEVELS))
ci-early-plane_slice: ci-place
ci-early-path_unit: synth-path_unit
ci-early-srg_top: synth-srg_top \
  $(foreach block,$(PARTITIONS),$(foreach view,$(block).lef $(block)_slow.lib $(block)_typical.lib $(block)_fast.lib,\
  $(BUILD)/early/$(block)/$(view)))

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	@mkdir -p build/ci
	@start=$$(date +%s); \
	$(pin) signoff run signoff/$*.toml --early $(early_input_$*) $(if $(filter srg_top,$*),-D views=$(BUILD)/early) \
	  --out build/ci/$*-early -j $(THREADS) > build/ci/$*-early.out 2>&1; status=$$?; \
	echo "ci-early: $* $$(tail -1 build/ci/$*-early.out) ($$(( $$(date +%s) - start )) s)"; \
	exit $$status

# floorplan checks for CI
ci-floorplan: ci-place test-check-floorplan test-check-spares test-gate test-released-layout \
  $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/spares.def)
	@$(PYTHON) scripts/check_floorplan.py --config flow/plane_slice.cfg --def $(BUILD)/plane_slice/global.def \
	  --spares flow/spares.txt
	@$(PYTHON) scripts/released_layout.py --check plane_slice=$(BUILD)/plane_slice/global.def \
	  path_unit=$(BUILD)/path_unit/spares.def
	@$(PYTHON) scripts/check_utilisation.py $(foreach block,$(PARTITIONS),--start $(block)=$(BUILD)/$(block)/spares.def)
	@echo "ci-floorplan: passed"

# the checker must reject a bank turned away from the logic
test-check-floorplan:
	@! $(PYTHON) scripts/check_floorplan.py --config flow/plane_slice.cfg \
	  --def tests/cases/plane_slice_bank_turned.def --skip utilisation,scan \
	  || { echo "check_floorplan.py accepted a turned bank"; exit 1; }
	@echo "test-check-floorplan: passed"

# the spare check must pass the sound case and fail each broken one with its
# own message, a broken mix too. the spare map must pass the sound case and fail
# one without spares. the committed cases must be the generator's output.
SPARE_CASES := $(basename $(notdir $(wildcard tests/cases/spares/break_*.def)))
SPARE_TESTS := $(BUILD)/tests/spares
check_spares = $(PYTHON) scripts/check_floorplan.py --config tests/cases/spares/case.cfg \
  --skip utilisation,macros,pins,scan

test-check-spares:
	@rm -rf $(SPARE_TESTS)
	@mkdir -p $(SPARE_TESTS)/cases
	@$(PYTHON) tests/cases/spares/make_cases.py --out $(SPARE_TESTS)/cases > /dev/null
	@diff -r -x make_cases.py -x case.cfg tests/cases/spares $(SPARE_TESTS)/cases > $(SPARE_TESTS)/cases.diff \
	  || { echo "test-check-spares: tests/cases/spares differ from make_cases.py's output"; exit 1; }
	@printf '0 tielo_0\n' > $(SPARE_TESTS)/broken_mix.txt
	@status=0; \
	$(check_spares) --spares flow/spares.txt --def tests/cases/spares/sound.def > $(SPARE_TESTS)/sound.out 2>&1 \
	  || { echo "test-check-spares: the sound case failed"; status=1; }; \
	for case in $(SPARE_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' tests/cases/spares/$$case.def); \
	  if [ -z "$$expect" ] || $(check_spares) --spares flow/spares.txt --def tests/cases/spares/$$case.def \
	    > $(SPARE_TESTS)/$$case.out 2>&1 || ! grep -qF "FAIL $$expect" $(SPARE_TESTS)/$$case.out; then \
	    echo "test-check-spares: $$case was not failed for: $$expect"; status=1; \
	  fi; \
	done; \
	if $(check_spares) --spares $(SPARE_TESTS)/broken_mix.txt --def tests/cases/spares/sound.def \
	  > $(SPARE_TESTS)/broken_mix.out 2>&1 || ! grep -qF "unparsed line 1" $(SPARE_TESTS)/broken_mix.out; then \
	  echo "test-check-spares: a broken mix was not failed"; status=1; \
	fi; \
	$(PYTHON) scripts/spare_map.py spare_case --def tests/cases/spares/sound.def --out $(SPARE_TESTS)/sound_map.txt \
	  > $(SPARE_TESTS)/sound_map.out 2>&1 && grep -qF "spare_case: 2 clusters, 40 cells" $(SPARE_TESTS)/sound_map.out \
	  || { echo "test-check-spares: the spare map of the sound case failed"; status=1; }; \
	if $(PYTHON) scripts/spare_map.py spare_case --def tests/cases/spares/break_no_spares.def \
	  --out $(SPARE_TESTS)/no_spares_map.txt > $(SPARE_TESTS)/no_spares_map.out 2>&1 \
	  || ! grep -qF "holds no spare cells" $(SPARE_TESTS)/no_spares_map.out; then \
	  echo "test-check-spares: the spare map accepted a design without spares"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "test-check-spares: passed"; exit $$status

# the gate must pass a sound block and fail each broken one with its own message
GATE_CASES := $(basename $(notdir $(wildcard tests/cases/gate/break_*.tcl)))

test-gate:
	@mkdir -p $(BUILD)/tests
	@status=0; \
	for case in sound $(GATE_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' tests/cases/gate/$$case.tcl 2>/dev/null); \
	  FLOW_DIR=$(CURDIR)/flow CASE=$$case OUT_DIR=$(BUILD)/tests/$$case $(pin) \
	    openroad -no_init -no_splash -threads 1 -exit -log $(BUILD)/tests/$$case.log \
	    tests/cases/gate/run.tcl > /dev/null 2>&1; result=$$?; \
	  if $(call sdc_unmatched,$(BUILD)/tests/$$case.log) > /dev/null; then \
	    echo "an SDC command matches nothing" >> $(BUILD)/tests/$$case/gate.txt; result=1; \
	  fi; \
	  if [ $$case = sound ]; then \
	    [ $$result -eq 0 ] || { echo "test-gate: the sound block failed"; status=1; }; \
	  elif [ $$result -eq 0 ] || ! grep -q "$$expect" $(BUILD)/tests/$$case/gate.txt; then \
	    echo "test-gate: $$case was not failed for: $$expect"; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "test-gate: passed"; exit $$status

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) early)

include flow/route.mk
include flow/handoff.mk
include own.mk
include gatesim.mk
include flat.mk
include ci.mk

# full sign-off from a clean checkout, outside CI
SIGNOFF_RUNS := build/signoff
ROUTED_CHAINS = $(foreach block,$(PARTITIONS),--partition $(block)=$(ROUTE)/$(block)/final.v,$(BUILD)/$(block)/scan_chains.txt)

.PHONY: signoff signoff-runs signoff-own build-digest
signoff: $(foreach level,$(LEVELS),$(ROUTE)/$(level)/final.gds) $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/spares.def) \
  layout-pictures
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) signoff-own || status=1; \
	echo "signoff: $$(grep -h '^SIGNOFF ' $(addprefix $(SIGNOFF_RUNS)/,$(addsuffix .out,$(LEVELS))) | tr '\n' ' ')"; \
	exit $$status

# partitions first, because the top's levels check reads their runs
signoff-runs:
	@mkdir -p $(SIGNOFF_RUNS)
	@status=0; \
	for run in $(foreach level,$(LEVELS),$(level):$(threads_$(level))); do \
	  level=$${run%:*}; start=$$(date +%s); \
	  $(pin) signoff run signoff/$$level.toml -j $${run#*:} > $(SIGNOFF_RUNS)/$$level.out 2>&1 || status=1; \
	  echo "signoff-runs: $$level $$(tail -1 $(SIGNOFF_RUNS)/$$level.out) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

signoff-own:
	@mkdir -p build/gatesim build/own
	@status=0; \
	$(MAKE) own-checks $(foreach level,$(LEVELS),OWN_RUN_$(level)=$(SIGNOFF_RUNS)/$(level)) \
	  $(foreach block,$(PARTITIONS),OWN_LEF_$(block)=$(ROUTE)/$(block)/$(block).lef) || status=1; \
	$(MAKE) flat-timing clock-report tap-report || status=1; \
	for level in $(PARTITIONS); do \
	  $(PYTHON) scripts/scan_flush.py $$level --netlist $(ROUTE)/$$level/final.v \
	    --chains $(BUILD)/$$level/scan_chains.txt --out build/gatesim/$$level-final-flush \
	    > build/gatesim/$$level-final-flush.txt 2>&1 || status=1; \
	  tail -1 build/gatesim/$$level-final-flush.txt; \
	done; \
	$(PYTHON) scripts/scan_flush.py srg_top --netlist $(ROUTE)/srg_top/final.v \
	  --chains $(BUILD)/srg_top/scan_chains.txt $(ROUTED_CHAINS) --out build/gatesim/srg_top-final-flush \
	  > build/gatesim/srg_top-final-flush.txt 2>&1 || status=1; \
	tail -1 build/gatesim/srg_top-final-flush.txt; \
	for level in $(LEVELS); do \
	  $(PYTHON) scripts/reset_xcheck.py $$level --flow $(BUILD) > build/gatesim/$$level-reset.txt 2>&1 || status=1; \
	  tail -1 build/gatesim/$$level-reset.txt; \
	done; \
	for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py --config flow/$$level.cfg --def $(ROUTE)/$$level/final.def \
	    --spares flow/spares.txt --skip utilisation,macros,pins,scan \
	    $$([ $$level = srg_top ] && echo $(foreach block,$(PARTITIONS),--lef $(ROUTE)/$(block)/$(block).lef)) \
	    > build/own/$$level-spares.txt 2>&1 || status=1; \
	  echo "spares $$level: $$(tail -1 build/own/$$level-spares.txt)"; \
	done; \
	exit $$status

# sha256 of each level's layout, views, netlist and stage keys, for
# scripts/build_digest.py --compare against a rebuild
build-digest:
	@$(PYTHON) scripts/build_digest.py build > build/digest.txt; status=$$?; \
	echo "build-digest: $$(wc -l < build/digest.txt) files in build/digest.txt"; exit $$status
