PYTHON ?= python3
CPUS ?=
FLAT_THREADS ?= 3
ROUTE ?= build/route
FLAT ?= build/flat

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation)
endif

# routed results. a path may name $(corner), which is ss or ff.
FLAT_TOP_V ?= $(ROUTE)/srg_top/final.v
FLAT_SLICE_V ?= $(ROUTE)/plane_slice/final.v
FLAT_PATH_V ?= $(ROUTE)/path_unit/final.v
FLAT_TOP_SPEF ?= $(ROUTE)/srg_top/final.spef
FLAT_SLICE_SPEF ?= $(ROUTE)/plane_slice/final.spef
FLAT_PATH_SPEF ?= $(ROUTE)/path_unit/final.spef

# development runs, such as FLAT_OPTIONS="--no-parasitics --ideal-top"
FLAT_OPTIONS ?=

# budget interfaces, each of which must have paths
FLAT_PAIRS := srg_top:plane_slice srg_top:path_unit plane_slice:path_unit plane_slice:srg_top path_unit:srg_top

flat_pin = $(if $(CPUS),taskset -c $(CPUS))
flat_design = --top srg_top --netlist $(FLAT_SLICE_V) --netlist $(FLAT_PATH_V) --netlist $(FLAT_TOP_V) \
  --sdc constraints/srg_top.func.sdc --threads $(FLAT_THREADS) \
  $(if $(filter --no-parasitics,$(FLAT_OPTIONS)),,--spef srg_top=$(FLAT_TOP_SPEF) \
  --spef plane_slice=$(FLAT_SLICE_SPEF) --spef path_unit=$(FLAT_PATH_SPEF)) $(FLAT_OPTIONS)

.PHONY: flat-timing flat-timing-ss flat-timing-ff clock-report test-flat

# setup and hold at SS, hold at FF, one corner per session
flat-timing: flat-timing-ss flat-timing-ff

flat-timing-ss: corner := ss
flat-timing-ff: corner := ff
flat-timing-ss flat-timing-ff:
	@mkdir -p $(FLAT)
	$(flat_pin) $(PYTHON) scripts/flat_timing.py timing --corner $(corner) $(flat_design) \
	  $(addprefix --expect ,$(FLAT_PAIRS)) --report $(FLAT)/flat_timing_$(corner).txt

# insertion, skew and tap spread at SS
clock-report: corner := ss
clock-report:
	@mkdir -p $(FLAT)
	$(flat_pin) $(PYTHON) scripts/flat_timing.py clocks --corner $(corner) $(flat_design) \
	  --report $(FLAT)/clock_report.txt

include flow/tap_report.mk

# self-tests on a small two-level design
# absent.spef stands for a partition whose extraction never ran, and is never written
FLAT_CASES := tests/cases/flat
FLAT_CASE_LIBERTY := --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FLAT_CASE_DESIGN := --netlist $(FLAT_CASES)/flat_block.v $(FLAT_CASE_LIBERTY) --threads 1
FLAT_CASE_SDC := --sdc $(FLAT_CASES)/flat_top.sdc
FLAT_CASE_SPEF := --spef flat_top=$(FLAT_CASES)/flat_top.spef --spef flat_block=$(FLAT_CASES)/flat_block.spef
FLAT_CASE_PAIRS := --expect flat_top:flat_block --expect flat_block:flat_top --expect flat_block:flat_block
FLAT_CASE_TAPS := --netlist $(FLAT_CASES)/flat_block.v --threads 1 $(FLAT_CASE_SDC) \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_{CORNER}_nldm_220123.lib \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{CORNER}_nldm_220122.lib.gz

# flat_case NAME, EXPECTED FAILURE (empty for a pass), ARGUMENTS
flat_case = $(flat_pin) $(PYTHON) scripts/flat_timing.py $(3) --report $(FLAT)/tests/$(1).txt \
  > $(FLAT)/tests/$(1).out 2>&1; status=$$?; \
  if [ -z "$(2)" ]; then \
    [ $$status -eq 0 ] || { echo "test-flat: $(1) failed"; grep -E "^FAIL" $(FLAT)/tests/$(1).out; exit 1; }; \
  elif [ $$status -eq 0 ] || ! grep -qF "$(2)" $(FLAT)/tests/$(1).out; then \
    echo "test-flat: $(1) was not failed for: $(2)"; exit 1; \
  fi

test-flat:
	@mkdir -p $(FLAT)/tests
	@$(call flat_case,sound,,timing --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_DESIGN) \
	  $(FLAT_CASE_SDC) $(FLAT_CASE_SPEF) $(FLAT_CASE_PAIRS))
	@$(call flat_case,setup_miss,FAIL flat_timing SS: negative slack: setup flat_block -> flat_block,timing \
	  --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_DESIGN) --sdc $(FLAT_CASES)/flat_top_fast.sdc \
	  $(FLAT_CASE_SPEF) $(FLAT_CASE_PAIRS))
	@$(call flat_case,unlinked,FAIL flat_timing SS: unlinked instance u_first (flat_block),timing \
	  --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_LIBERTY) --threads 1 $(FLAT_CASE_SDC) \
	  --no-parasitics $(FLAT_CASE_PAIRS))
	@$(call flat_case,no_paths,FAIL flat_timing SS: no paths found: setup flat_block -> flat_block,timing \
	  --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_DESIGN) --sdc $(FLAT_CASES)/flat_top_unclocked.sdc \
	  $(FLAT_CASE_SPEF) $(FLAT_CASE_PAIRS))
	@$(call flat_case,missing_spef,FAIL flat_timing SS: SPEF of flat_block not readable,timing \
	  --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_DESIGN) $(FLAT_CASE_SDC) \
	  --spef flat_top=$(FLAT_CASES)/flat_top.spef --spef flat_block=$(FLAT_CASES)/absent.spef $(FLAT_CASE_PAIRS))
	@$(call flat_case,clocks_sound,,clocks --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_DESIGN) \
	  $(FLAT_CASE_SDC) $(FLAT_CASE_SPEF))
	@$(call flat_case,tap_spread,FAIL clock_report SS: tap spread of clk 40.0 ps over the limit of 20 ps,clocks \
	  --top flat_taps --netlist $(FLAT_CASES)/flat_taps.v $(FLAT_CASE_DESIGN) $(FLAT_CASE_SDC) --no-parasitics)
	@$(call flat_case,taps_sound,,taps --top flat_tree --netlist $(FLAT_CASES)/flat_tree.v $(FLAT_CASE_TAPS) \
	  --no-parasitics --root htree_root_buffer/A)
	@$(call flat_case,taps_spread,FAIL tap_report SS: tap spread of clk 40.0 ps over the limit of 20 ps,taps \
	  --top flat_taps --netlist $(FLAT_CASES)/flat_taps.v $(FLAT_CASE_TAPS) --no-parasitics)
	@$(call flat_case,taps_insertion,FAIL tap_report SS: insertion of clk at u_first 676.0 ps over the limit of 595 ps,\
	  taps --top flat_tree_late --netlist $(FLAT_CASES)/flat_tree_late.v $(FLAT_CASE_TAPS) --no-parasitics \
	  --root htree_root_buffer/A)
	@$(call flat_case,taps_no_root,FAIL tap_report FF: root pin htree_root_buffer/A not found,taps \
	  --top flat_top --netlist $(FLAT_CASES)/flat_top.v $(FLAT_CASE_TAPS) $(FLAT_CASE_SPEF) --root htree_root_buffer/A)
	@echo "test-flat: passed"
