# bench, coverage and mutants on the RTL
SIGNOFF_JOBS ?= 8

.PHONY: bench fourstate ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

fourstate:
	tests/fourstate/run.sh

# continuous integration: every step runs, the summary line counts them, and any failure fails the target
CI_STEPS := bench fourstate check early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] || { echo "failed:$$failures"; exit 1; }
