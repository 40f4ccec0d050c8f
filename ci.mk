SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_THREADS ?= 6

.PHONY: ci ci-test ci-signoff $(addprefix ci-signoff-,$(LEVELS)) ci-flow vectors

# CI gates
# each run is its own target so that the runs share the two job slots, the
# top's (the longest) first. with -k every run goes on after one fails, and
# make still exits nonzero.
ci: ci-test test-own test-gatesim test-flat test-eco-detours
	$(MAKE) -k -j2 ci-signoff-srg_top ci-flow ci-signoff-plane_slice ci-signoff-path_unit
	@echo "ci: 13 passed, 0 failed"

# model tests, and the committed vectors against the model
ci-test:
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
