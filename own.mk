PYTHON ?= python3
OWN_LEVELS := plane_slice path_unit srg_top
OWN_PARTITIONS := plane_slice path_unit

OWN_OUT ?= build/own
OWN_DEF_plane_slice ?= build/route/plane_slice/final.def
OWN_DEF_path_unit ?= build/route/path_unit/final.def
OWN_DEF_srg_top ?= build/route/srg_top/final.def
OWN_RUN_plane_slice ?= build/signoff-runs/plane_slice-func
OWN_RUN_path_unit ?= build/signoff-runs/path_unit-func
OWN_RUN_srg_top ?= build/signoff-runs/srg_top-func
OWN_START_plane_slice ?= build/flow/plane_slice/spares.def
OWN_START_path_unit ?= build/flow/path_unit/spares.def
OWN_LEF_plane_slice ?= build/flow/plane_slice/plane_slice.lef
OWN_LEF_path_unit ?= build/flow/path_unit/path_unit.lef
OWN_GRID_srg_top ?= build/route/srg_top/final.odb

OWN_LEFS = $(foreach level,$(OWN_PARTITIONS),--lef $(OWN_LEF_$(level)))
OWN_DEFS = $(foreach level,$(OWN_LEVELS),--def $(level)=$(OWN_DEF_$(level)))

.PHONY: test-own own-checks

# checks on the routed results
own-checks:
	@mkdir -p $(OWN_OUT)
	@status=0; \
	$(PYTHON) scripts/check_utilisation.py $(foreach level,$(OWN_PARTITIONS),--start $(level)=$(OWN_START_$(level))) \
	  $(foreach level,$(OWN_PARTITIONS),--def $(level)=$(OWN_DEF_$(level))) \
	  --top $(OWN_DEF_srg_top) $(OWN_LEFS) > $(OWN_OUT)/srg_top-utilisation.txt 2>&1 || status=1; \
	$(PYTHON) scripts/check_vt_share.py $(OWN_DEFS) $(OWN_LEFS) > $(OWN_OUT)/srg_top-vt_share.txt 2>&1 || status=1; \
	$(PYTHON) scripts/check_hold_area.py $(OWN_DEFS) $(OWN_LEFS) > $(OWN_OUT)/srg_top-hold_area.txt 2>&1 || status=1; \
	$(pin) $(PYTHON) scripts/check_ir_sum.py --grid $(OWN_GRID_srg_top) --top $(OWN_RUN_srg_top) \
	  $(foreach level,$(OWN_PARTITIONS),--partition $(OWN_RUN_$(level))) --work $(OWN_OUT)/ir_grid \
	  --threads $(THREADS) > $(OWN_OUT)/srg_top-ir_sum.txt 2>&1 || status=1; \
	$(PYTHON) scripts/check_budgets.py > $(OWN_OUT)/srg_top-budgets.txt 2>&1 || status=1; \
	for check in utilisation vt_share hold_area ir_sum budgets; do cat $(OWN_OUT)/srg_top-$$check.txt; echo; done; \
	grep -h -E "^(PASS|FAIL) " $(foreach check,utilisation vt_share hold_area ir_sum budgets,$(OWN_OUT)/srg_top-$(check).txt); \
	exit $$status

# check self-tests, each bad case failing with its message
OWN_CASES := build/own/tests
OWN_RUNS := $(OWN_CASES)/runs
OWN_GRID = $(pin) $(PYTHON) scripts/check_ir_sum.py --threads 1 --grid
OWN_BLOCK = --def plane_slice=$(OWN_CASES)/$(1).def --def path_unit=$(OWN_CASES)/$(2).def \
  --def srg_top=$(OWN_CASES)/top_good.def --lef $(OWN_CASES)/blocks.lef

# own_case NAME PASS|FAIL COMMAND TEXT, with $(OWN_COMMA) for a comma in TEXT
OWN_COMMA := ,
define own_case
	@$(3) > $(OWN_CASES)/$(1).out 2>&1; status=$$?; \
	if [ $(2) = PASS ]; then test $$status -eq 0; else test $$status -ne 0; fi && \
	tail -1 $(OWN_CASES)/$(1).out | grep -q "^$(2) " && grep -qF -- '$(strip $(4))' $(OWN_CASES)/$(1).out && \
	echo "test-own: $(1): $(2) as expected" || { \
	  echo "test-own: $(1): expected $(2) with '$(strip $(4))', got exit $$status:"; sed 's/^/    /' $(OWN_CASES)/$(1).out; \
	  echo $(1) >> $(OWN_CASES)/failed; }
endef

test-own:
	@rm -rf $(OWN_CASES)
	@$(PYTHON) tests/cases/own/make_cases.py $(OWN_CASES)
	@IR_CASES=$(OWN_CASES) $(pin) openroad -no_init -no_splash -threads 1 -exit tests/cases/own/ir_top.tcl \
	  > $(OWN_CASES)/ir_top.log 2>&1 || { echo "test-own: the grid cases were not built:"; tail -5 $(OWN_CASES)/ir_top.log; exit 1; }
	$(call own_case,utilisation_good,PASS,$(PYTHON) scripts/check_utilisation.py --def part_good=$(OWN_CASES)/part_good.def \
	  --top $(OWN_CASES)/top_good.def --lef $(OWN_CASES)/blocks.lef,channel u_slice0 | u_slice1: 8.664 um)
	$(call own_case,utilisation_full,FAIL,$(PYTHON) scripts/check_utilisation.py --def part_full=$(OWN_CASES)/part_full.def,\
	  utilisation of part_full is 0.751)
	$(call own_case,start_good,PASS,$(PYTHON) scripts/check_utilisation.py --start part_good=$(OWN_CASES)/part_good.def,\
	  part_good starts within 0.01 of 0.56)
	$(call own_case,start_low,FAIL,$(PYTHON) scripts/check_utilisation.py --start part_low=$(OWN_CASES)/part_low.def,\
	  starting utilisation of part_low is 0.5006, more than 0.01 from 0.56)
	$(call own_case,utilisation_line,FAIL,$(PYTHON) scripts/check_utilisation.py --def part=$(OWN_CASES)/part_bad_line.def,\
	  unparsed COMPONENTS line: - u_bank fakeram7_64x28 + FIXED ( 14000 4320 ) N + MASK 2 ;)
	$(call own_case,utilisation_master,FAIL,$(PYTHON) scripts/check_utilisation.py --def part=$(OWN_CASES)/part_bad_master.def,\
	  master DFFHQNx9_ASAP7_75t_R of state_reg_7 is in no LEF)
	$(call own_case,channel_wide,FAIL,$(PYTHON) scripts/check_utilisation.py --top $(OWN_CASES)/top_wide.def \
	  --lef $(OWN_CASES)/blocks.lef,channel u_slice0 | u_slice1 is 12.000 um wide)
	$(call own_case,channel_overlap,FAIL,$(PYTHON) scripts/check_utilisation.py --top $(OWN_CASES)/top_overlap.def \
	  --lef $(OWN_CASES)/blocks.lef,channel u_slice0 | u_path is -0.312 um)
	$(call own_case,vt_good,PASS,$(PYTHON) scripts/check_vt_share.py $(call OWN_BLOCK,vt_good,hold_good),\
	  block: 517 standard cells)
	$(call own_case,vt_high,FAIL,$(PYTHON) scripts/check_vt_share.py --def vt_high=$(OWN_CASES)/vt_high.def,\
	  SLVT share of vt_high is 40.0 % of the cells)
	$(call own_case,hold_good,PASS,$(PYTHON) scripts/check_hold_area.py $(call OWN_BLOCK,hold_good,vt_good),\
	  block: hold cells 1.46 of 41.6 um2)
	$(call own_case,hold_high,FAIL,$(PYTHON) scripts/check_hold_area.py --def hold_high=$(OWN_CASES)/hold_high.def,\
	  hold cells of hold_high cover 15.0 % of the standard-cell area)
	$(call own_case,ir_good,PASS,$(PYTHON) scripts/check_ir_sum.py --top $(OWN_RUNS)/srg_top \
	  --partition $(OWN_RUNS)/plane_slice --partition $(OWN_RUNS)/path_unit,worst sum 2.800 %)
	$(call own_case,ir_high,FAIL,$(PYTHON) scripts/check_ir_sum.py --top $(OWN_RUNS)/srg_top \
	  --partition $(OWN_RUNS)/plane_slice --partition $(OWN_RUNS)/path_unit_high,\
	  VDD drop of path_unit and srg_top adds up to 3.400 %)
	$(call own_case,ir_not_run,FAIL,$(PYTHON) scripts/check_ir_sum.py --top $(OWN_RUNS)/srg_top_not_run \
	  --partition $(OWN_RUNS)/plane_slice,srg_top has no ir figure because the ir check was not run)
	$(call own_case,ir_error,FAIL,$(PYTHON) scripts/check_ir_sum.py --top $(OWN_RUNS)/srg_top_ir_error \
	  --partition $(OWN_RUNS)/plane_slice,the workload fails on the final netlist)
	$(call own_case,ir_corner,FAIL,$(PYTHON) scripts/check_ir_sum.py --top $(OWN_RUNS)/srg_top_corner \
	  --partition $(OWN_RUNS)/plane_slice,which is not a 0.7 V supply)
	$(call own_case,ir_missing,FAIL,$(PYTHON) scripts/check_ir_sum.py --top $(OWN_RUNS)/srg_top_nowhere \
	  --partition $(OWN_RUNS)/plane_slice,srg_top_nowhere/report.json is missing)
	$(call own_case,ir_grid_good,PASS,$(OWN_GRID) $(OWN_CASES)/ir_grid_good.odb --no-cell-power \
	  --partition $(OWN_RUNS)/ir_block --work $(OWN_CASES)/ir_grid_good,\
	  ir_block 0.600 % + 1.609 % = 2.209 %)
	$(call own_case,ir_grid_thin,FAIL,$(OWN_GRID) $(OWN_CASES)/ir_grid_thin.def --lef $(OWN_CASES)/ir_block.lef \
	  --no-cell-power --partition $(OWN_RUNS)/ir_block --work $(OWN_CASES)/ir_grid_thin,\
	  grid over u_block1 adds up to 3.783 %)
	$(call own_case,ir_grid_open,FAIL,$(OWN_GRID) $(OWN_CASES)/ir_grid_open.odb --no-cell-power \
	  --partition $(OWN_RUNS)/ir_block --work $(OWN_CASES)/ir_grid_open,u_block1 has no VDD via from M5 to M6 over it)
	$(call own_case,ir_grid_cells,FAIL,$(OWN_GRID) $(OWN_CASES)/ir_grid_good.odb --top $(OWN_RUNS)/ir_top \
	  --partition $(OWN_RUNS)/ir_block --work $(OWN_CASES)/ir_grid_cells,\
	  $(OWN_RUNS)/ir_top/power/instances.tsv names u_gone but the design has no such instance)
	$(call own_case,ir_grid_no_power,FAIL,$(OWN_GRID) $(OWN_CASES)/ir_grid_good.odb --no-cell-power \
	  --partition $(OWN_RUNS)/plane_slice,plane_slice has no power figure)
	$(call own_case,budgets_good,PASS,$(PYTHON) scripts/check_budgets.py,\
	  budget rows of plane_slice$(OWN_COMMA) path_unit match their sources)
	$(call own_case,budgets_score,FAIL,$(PYTHON) scripts/check_budgets.py --constraints $(OWN_CASES)/budgets,\
	  plane_slice func output score_* max: 500 in doc/budgets.rst$(OWN_COMMA) 520 in $(OWN_CASES)/budgets/plane_slice.func.sdc)
	@if [ -s $(OWN_CASES)/failed ]; then echo "test-own: failed: $$(tr '\n' ' ' < $(OWN_CASES)/failed)"; exit 1; fi
	@echo "test-own: passed"
