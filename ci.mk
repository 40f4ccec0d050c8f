SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_THREADS ?= 6

.PHONY: ci ci-test ci-signoff $(addprefix ci-signoff-,$(LEVELS)) ci-flow vectors valiant-counts test-valiant-counts

# CI gates
# each run is its own target so that the runs share the two job slots, the
# top's (the longest) first. with -k every run goes on after one fails, and
# make still exits nonzero.
ci: ci-test test-own test-gatesim test-flat test-eco-detours
	$(MAKE) -k -j2 ci-signoff-srg_top ci-flow ci-signoff-plane_slice ci-signoff-path_unit
	@echo "ci: 13 passed, 0 failed"

# model tests, and the committed vectors against the model
ci-test: test-valiant-counts
	$(PYTHON) -m pytest -q tests
	$(PYTHON) tests/cases/make_vectors.py > /dev/null
	@git diff --quiet -- tests/cases/vectors || { echo "ci-test: tests/cases/vectors differ from the model's output"; exit 1; }

# functional sign-off of every level. failures not listed in signoff/pending fail the run.
ci-signoff: $(addprefix ci-signoff-,$(LEVELS))

$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	@mkdir -p build/ci
	@start=$$(date +%s); \
	signoff run signoff/$*.toml --only $(SIGNOFF_CHECKS) --out build/ci/$*-functional \
	  -j $(SIGNOFF_THREADS) > build/ci/$*-functional.out 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|ERROR) " build/ci/$*-functional.out; \
	echo "ci-signoff: $*: $$(tail -1 build/ci/$*-functional.out) ($$(( $$(date +%s) - start )) s)"; \
	exit $$status

ci-flow: ci-place ci-floorplan ci-early

vectors:
	$(PYTHON) tests/cases/make_vectors.py

# the released layout check must pass a sound layout, list a new pin, and fail
# each broken layout, a broken record and a missing file
RELEASED_CASES := $(basename $(notdir $(wildcard tests/cases/released/break_*.def)))
RELEASED_TESTS := $(BUILD)/tests/released

# released_failure CASE RECORDS DEF TEXT
released_failure = if $(PYTHON) scripts/released_layout.py --check --records $(2) path_unit=$(3) \
  > $(RELEASED_TESTS)/$(1).out 2>&1 || ! grep -qF "$(4)" $(RELEASED_TESTS)/$(1).out; then \
  echo "test-released-layout: $(1) was not failed for: $(4)"; status=1; fi

.PHONY: test-released-layout
test-released-layout:
	@rm -rf $(RELEASED_TESTS)
	@mkdir -p $(RELEASED_TESTS)/broken
	@$(PYTHON) scripts/released_layout.py --records $(RELEASED_TESTS) path_unit=tests/cases/released/sound.def \
	  > $(RELEASED_TESTS)/record.out
	@sed 's/^core .*/core 1.080 1.080 127.386/' $(RELEASED_TESTS)/path_unit.txt > $(RELEASED_TESTS)/broken/path_unit.txt
	@status=0; \
	$(PYTHON) scripts/released_layout.py --check --records $(RELEASED_TESTS) path_unit=tests/cases/released/sound.def \
	  > $(RELEASED_TESTS)/sound.out 2>&1 || { echo "test-released-layout: the sound layout failed"; status=1; }; \
	$(PYTHON) scripts/released_layout.py --check --records $(RELEASED_TESTS) path_unit=tests/cases/released/new_pin.def \
	  > $(RELEASED_TESTS)/new_pin.out 2>&1 && grep -qF "new pin stat_moved on M4 at 128.376 74.844" $(RELEASED_TESTS)/new_pin.out \
	  || { echo "test-released-layout: the new pin was failed or not listed"; status=1; }; \
	for case in $(RELEASED_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' tests/cases/released/$$case.def); \
	  $(call released_failure,$$case,$(RELEASED_TESTS),tests/cases/released/$$case.def,$$expect); \
	done; \
	$(call released_failure,broken_record,$(RELEASED_TESTS)/broken,tests/cases/released/sound.def,unparsed record line); \
	$(call released_failure,missing_record,$(RELEASED_TESTS)/missing,tests/cases/released/sound.def,is missing); \
	$(call released_failure,missing_def,$(RELEASED_TESTS),tests/cases/released/absent.def,is missing); \
	[ $$status -eq 0 ] && echo "test-released-layout: passed"; exit $$status

# rate and latency of the bench at VALIANT_COUNT 2 to 5, each from a copy of the
# RTL with its own vectors, built with Verilator (a few minutes a count)
VALIANT_CPUS ?=

valiant-counts:
	$(if $(VALIANT_CPUS),taskset -c $(VALIANT_CPUS)) $(PYTHON) scripts/valiant_counts.py --out build/valiant

# its judge must fail every bad log under tests/cases/valiant_counts and pass the good one
test-valiant-counts:
	@for log in tests/cases/valiant_counts/*.log; do \
	  name=$$(basename $$log .log); \
	  seen=$$($(PYTHON) scripts/valiant_counts.py --judge $${name%%_*} $$log); \
	  case $$name in *_good) want="$$log: pass";; *) want="$$log: ";; esac; \
	  case "$$seen" in "$$log: pass") ;; "$$log: "*) ;; *) echo "test-valiant-counts: $$log: $$seen"; exit 1;; esac; \
	  case $$name in *_good) test "$$seen" = "$$want";; *) test "$$seen" != "$$log: pass";; esac || \
	    { echo "test-valiant-counts: $$seen, which is wrong for $$name"; exit 1; }; \
	done; echo "test-valiant-counts: every bad log fails and the good one passes"
