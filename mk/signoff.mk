# ==============================================================================
# SIGN-OFF
# ==============================================================================
# make signoff builds both levels to GDS from the committed files, runs the sign-off command on the partition
# and then on the top (whose check of levels reads the partition's run), then the project's own checks, and last
# gathers the hand-off, which takes the idle-power checks' reports.
# It goes on after a failure and ends with the count of steps; any failed step fails the target.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := flat-timing slvt-share cell-classes view-corners floorplan-part-final floorplan-top check-scan-part check-scan-top check-xcheck \
  check-idle-power-part check-idle-power-top
SIGNOFF_STEPS := build part top $(OWN_CHECKS) handoff

.PHONY: signoff signoff-step-build signoff-step-part signoff-step-top signoff-step-handoff $(addprefix signoff-step-,$(OWN_CHECKS))

signoff:
	@mkdir -p $(SIGNOFF_OUT)/steps
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory signoff-step-$$step > $(SIGNOFF_OUT)/steps/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "$$step: pass"; \
	  else failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	  grep -E '^SIGNOFF |^(PASS|FAIL)  |^[A-Z][A-Z ]+ (PASS|FAIL) |: all passed|^(FAIL|fail) ' $(SIGNOFF_OUT)/steps/$$step.log | tail -24; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The layouts and views that sign-off reads, and the committed bump map checked against the top's routed grid.
signoff-step-build:
	$(MAKE) --no-print-directory $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/sched_part.lef $(TOP_RESULTS)/6_final.gds \
	  $(PART_RESULTS)/6_final.odb.def $(TOP_RESULTS)/6_final.odb.def
	python3 flow/rideau_sched/bumps.py $(TOP_RESULTS)/6_final.odb.def $(SIGNOFF_OUT)/bumps.toml
	cmp $(SIGNOFF_OUT)/bumps.toml signoff/rideau_sched.bumps.toml

$(addprefix signoff-step-,$(OWN_CHECKS)): signoff-step-%:
	$(MAKE) --no-print-directory $*

signoff-step-handoff:
	$(MAKE) --no-print-directory handoff

# Only SIGNOFF PASS passes a level: OPEN, with its misses on the pending list, counts as a failed step here.
# SIGNOFF_RUN_FLAGS=--release applies the release bars, under which a pending item fails too.
SIGNOFF_RUN_FLAGS ?=

signoff-step-part:
	signoff run signoff/sched_part.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/sched_part | tee $(SIGNOFF_OUT)/sched_part.txt
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/sched_part.txt

signoff-step-top:
	signoff run signoff/rideau_sched.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/rideau_sched | tee $(SIGNOFF_OUT)/rideau_sched.txt
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/rideau_sched.txt
