# ------------------------------------------------------------------------
# ci.mk
# Continuous integration steps of cortes-teq
# ------------------------------------------------------------------------

CI_CORES      ?= 6
CI_FLOW_CORES ?= 8
CI_CONFIG     ?= signoff/cortes_teq.toml
CI_FUNCTION   ?= lock,design,bench,coverage,mutants
CI_PLACED     ?= build/flow/5_place.odb
CI_FLOORPLAN  ?= openroad -no_init -exit -python scripts/check_floorplan.py $(CI_PLACED)
CI_STEPS       = early floorplan eco-vt-guard four-state

.PHONY: ci ci-function ci-place $(addprefix ci-,$(CI_STEPS))

# The function checks and the flow share no files, so they run side by
# side (6 and 8 cores). Every step runs, so that one failure does not
# hide the next.
ci:
	@mkdir -p build
	@passed=0; failed=0; \
	echo "ci: function (in the background)"; \
	( $(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 ) & function_job=$$!; \
	echo "ci: place"; \
	if $(MAKE) --no-print-directory ci-place; then \
	    passed=$$((passed + 1)); \
	else \
	    failed=$$((failed + 1)); \
	    echo "ci: place failed"; \
	fi; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	if wait $$function_job; then \
	    passed=$$((passed + 1)); \
	else \
	    failed=$$((failed + 1)); \
	    echo "ci: function failed"; \
	fi; \
	cat build/ci-function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# design and testbench
ci-function:
	signoff run $(CI_CONFIG) --only $(CI_FUNCTION) -j $(CI_CORES) --out build/signoff-ci-function

# flow through global placement
ci-place:
	$(MAKE) --no-print-directory NUM_CORES=$(CI_FLOW_CORES) $(CI_PLACED)

# constraints and taps on the placed database
ci-early:
	signoff run $(CI_CONFIG) --early $(CI_PLACED) -j $(CI_FLOW_CORES) --out build/signoff-ci-early

# floorplan and scan targets
ci-floorplan:
	$(CI_FLOORPLAN)

# swap rules of the threshold swap stage
ci-eco-vt-guard:
	$(MAKE) --no-print-directory eco-vt-guard-test

# unknown values after reset on the RTL, and that check failing on its
# bad input
ci-four-state:
	$(MAKE) --no-print-directory four-state four-state-test
