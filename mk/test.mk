# bench, coverage and mutants on the RTL
# each configuration has a folder of its own, so that both can run side by side
SIGNOFF_JOBS ?= 8
BENCH_OUT    := build/signoff/$(if $(filter base,$(CONFIG)),bench,bench-$(CONFIG))

.PHONY: bench fourstate ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BENCH_OUT)

fourstate:
	CONFIG_TAPS=$(CONFIG_TAPS) FOURSTATE_WORK=$(PROJECT_ROOT)/build/fourstate$(if $(filter-out base,$(CONFIG)),-$(CONFIG)) \
	  tests/fourstate/run.sh

# continuous integration
# the base's clock and floorplan settings are held to the released base's, then the two configurations run
# side by side, each with its output in build/ci/CONFIG.log, printed if a step fails; every step runs,
# the summary lines count them, and any failure fails the target
CI_CONFIGS := base taps3
CI_STEPS   := bench fourstate check early
CI_LOGS    := build/ci
# two benches at once take 14 of the machine's 15 cores
CI_SIGNOFF_JOBS := 7

.PHONY: settings ci-config

settings:
	scripts/check_base_settings.sh

ci:
	@mkdir -p $(CI_LOGS); status=0; \
	echo "== settings"; \
	if $(MAKE) --no-print-directory settings; then settings=passed; else settings=failed; status=1; fi; \
	jobs=""; \
	for config in $(CI_CONFIGS); do \
	  $(MAKE) --no-print-directory CONFIG=$$config ci-config & jobs="$$jobs $$config:$$!"; \
	done; \
	failures=""; \
	for job in $$jobs; do wait $${job#*:} || failures="$$failures $${job%%:*}"; done; \
	for config in $$failures; do echo "== $$config log"; cat $(CI_LOGS)/$$config.log; status=1; done; \
	echo "ci settings: $$settings"; \
	for config in $(CI_CONFIGS); do tail -n 1 $(CI_LOGS)/$$config.log; done; \
	exit $$status

# one configuration's steps in order, each with its time
ci-config:
	@log=$(CI_LOGS)/$(CONFIG).log; mkdir -p $(CI_LOGS); : > $$log; passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; echo "== $(CONFIG) $$step" >> $$log; \
	  if $(MAKE) --no-print-directory CONFIG=$(CONFIG) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) $$step >> $$log 2>&1; then \
	    result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "ci $(CONFIG): $$step $$result in $$((SECONDS - start)) s" | tee -a $$log; \
	done; \
	echo "ci $(CONFIG): $$passed passed, $$failed failed$${failures:+ (failed:$$failures)}" | tee -a $$log; \
	[ $$failed -eq 0 ]
