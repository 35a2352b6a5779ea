# ==============================================================================
# CONTINUOUS INTEGRATION
# ==============================================================================
# make ci runs every landing check in turn, goes on after a failure, and ends with the count of steps.
# Sign-off's own checks come from the signoff command; the other steps are the project's.
CI_BUILD := $(BUILD)/ci
CI_SIGNOFF_GROUPS := lock,design,bench,mutants,coverage
PART_PLACED_DEF = $(PART_RESULTS)/3_place.odb.def
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

CI_STEPS := lock part-function top-function part-flow part-early top-early

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-step-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step: pass"; \
	  else failed=$$((failed + 1)); echo "$$step: FAIL"; tail -40 $(CI_BUILD)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-step-lock:
	signoff lock

ci-step-part-function:
	signoff run signoff/sched_part.toml --only $(CI_SIGNOFF_GROUPS) --out $(BUILD)/signoff/ci_sched_part

ci-step-top-function:
	signoff run signoff/rideau_sched.toml --only $(CI_SIGNOFF_GROUPS) --out $(BUILD)/signoff/ci_rideau_sched

ci-step-part-flow:
	$(MAKE) --no-print-directory ci-flow

ci-step-part-early: $(PART_PLACED_DEF)
	signoff run signoff/sched_part.toml --early $(PART_PLACED_DEF) --out $(BUILD)/signoff/ci_early_sched_part

# The top's early check needs only the partition's pins and arcs, so CI takes the views from its placement.
ci-step-top-early:
	$(MAKE) --no-print-directory PART_VIEW_STAGE=3_place $(TOP_SYNTH_NETLIST)
	signoff run signoff/rideau_sched.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/ci_early_rideau_sched
