PYTHON ?= python3
GATESIM_FLOW ?= build/flow
GATESIM_CPUS ?=
GATESIM_OUT := build/gatesim
GATESIM_CASES := tests/cases/gatesim
GATESIM_TESTS := $(GATESIM_OUT)/tests
CHAIN ?= 0

gatesim_pin = $(if $(GATESIM_CPUS),taskset -c $(GATESIM_CPUS))
scan_flush = $(gatesim_pin) $(PYTHON) scripts/scan_flush.py
reset_xcheck = $(gatesim_pin) $(PYTHON) scripts/reset_xcheck.py

.PHONY: gatesim gatesim-break test-gatesim

# scan flush and reset check of one level
gatesim:
	@test -n "$(LEVEL)" || { echo "gatesim: give LEVEL=plane_slice, path_unit or srg_top"; exit 1; }
	@mkdir -p $(GATESIM_OUT)
	@status=0; \
	$(scan_flush) $(LEVEL) --flow $(GATESIM_FLOW) > $(GATESIM_OUT)/$(LEVEL)-flush.txt 2>&1 || status=1; \
	tail -1 $(GATESIM_OUT)/$(LEVEL)-flush.txt; \
	$(reset_xcheck) $(LEVEL) --flow $(GATESIM_FLOW) > $(GATESIM_OUT)/$(LEVEL)-reset.txt 2>&1 || status=1; \
	tail -1 $(GATESIM_OUT)/$(LEVEL)-reset.txt; \
	exit $$status

# a partition's placed netlist with chain CHAIN cut must fail on that chain alone
gatesim-break:
	@test -n "$(LEVEL)" || { echo "gatesim-break: give LEVEL=plane_slice or path_unit"; exit 1; }
	@mkdir -p $(GATESIM_OUT)
	@$(PYTHON) $(GATESIM_CASES)/break_chain.py $(GATESIM_FLOW)/$(LEVEL)/place.v $(GATESIM_FLOW)/$(LEVEL)/scan_chains.txt \
	  $(CHAIN) cut $(GATESIM_OUT)/$(LEVEL)-cut$(CHAIN).v
	@$(scan_flush) $(LEVEL) --netlist $(GATESIM_OUT)/$(LEVEL)-cut$(CHAIN).v --chains $(GATESIM_FLOW)/$(LEVEL)/scan_chains.txt \
	  --out $(GATESIM_OUT)/$(LEVEL)-cut$(CHAIN) > $(GATESIM_OUT)/$(LEVEL)-cut$(CHAIN).txt 2>&1; result=$$?; \
	tail -1 $(GATESIM_OUT)/$(LEVEL)-cut$(CHAIN).txt; \
	if [ $$result -ne 1 ] || ! grep -q "failed 1: $(CHAIN)$$" $(GATESIM_OUT)/$(LEVEL)-cut$(CHAIN).txt; then \
	  echo "gatesim-break: the flush did not fail on chain $(CHAIN) alone"; exit 1; \
	fi

# gatesim_case NAME EXIT FIRST SECOND COMMAND
# exit 2 means that the check could not run, so it never counts as an expected failure
define gatesim_case
	@$(5) > $(GATESIM_TESTS)/$(1).txt 2>&1; result=$$?; \
	if [ $$result -ne $(2) ] || ! grep -qF -- "$(strip $(3))" $(GATESIM_TESTS)/$(1).txt \
	  || ! grep -qF -- "$(strip $(4))" $(GATESIM_TESTS)/$(1).txt; then \
	  echo "test-gatesim: $(1) exited $$result, expected $(2) and the lines \"$(strip $(3))\" and \"$(strip $(4))\""; \
	  exit 1; \
	fi
endef

flush_case = $(scan_flush) flush_case --chains $(GATESIM_CASES)/flush_case.chains

# self-tests, each broken case failing with its own message
test-gatesim:
	@mkdir -p $(GATESIM_TESTS)
	$(call gatesim_case,flush_sound,0,PASS scan_flush flush_case chains 3,chain 1 length 4 found 4 PASS,\
	  $(flush_case) --netlist $(GATESIM_CASES)/flush_case.v --out $(GATESIM_TESTS)/flush_sound)
	@$(PYTHON) $(GATESIM_CASES)/break_chain.py $(GATESIM_CASES)/flush_case.v $(GATESIM_CASES)/flush_case.chains \
	  1 cut $(GATESIM_TESTS)/flush_cut.v > /dev/null
	$(call gatesim_case,flush_cut,1,FAIL scan_flush flush_case chains 3 failed 1: 1,\
	  chain 1 length 4 found none FAIL: unknown at scan_out[1],\
	  $(flush_case) --netlist $(GATESIM_TESTS)/flush_cut.v --out $(GATESIM_TESTS)/flush_cut)
	@$(PYTHON) $(GATESIM_CASES)/break_chain.py $(GATESIM_CASES)/flush_case.v $(GATESIM_CASES)/flush_case.chains \
	  2 short $(GATESIM_TESTS)/flush_short.v > /dev/null
	$(call gatesim_case,flush_short,1,FAIL scan_flush flush_case chains 3 failed 1: 2,\
	  chain 2 length 2 found 1 FAIL: 1 stage instead of 2,\
	  $(flush_case) --netlist $(GATESIM_TESTS)/flush_short.v --out $(GATESIM_TESTS)/flush_short)
	$(call gatesim_case,reset_sound,0,PASS reset_xcheck reset_sound,control out_valid known,\
	  $(reset_xcheck) reset_sound --netlist $(GATESIM_CASES)/reset_cases.v --out $(GATESIM_TESTS)/reset_sound)
	$(call gatesim_case,reset_unreset,1,FAIL reset_xcheck reset_unreset: unknown control outputs out_valid,\
	  note data out_data,\
	  $(reset_xcheck) reset_unreset --netlist $(GATESIM_CASES)/reset_cases.v --out $(GATESIM_TESTS)/reset_unreset)
	@echo "test-gatesim: passed"
