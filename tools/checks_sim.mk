# FOUR-STATE CHECK
# The bench's xcheck run in Poppy, in four states from an unknown start, with the probe of the control
# outputs as a second top.
POPPY_EXE ?= /usr/local/bin/poppy
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
# XCHECK_CASE names a file with a module xcheck_case that disturbs the run, to see the check fail.
XCHECK_CASE ?=
XCHECK_FILES = model/sched_model_pkg.sv tb/rideau_sched_tb.sv $(sort $(wildcard rtl/*.v)) $(CHECKS_MACRO_MODELS) \
  scripts/xcheck_probe.sv $(XCHECK_CASE)
XCHECK_SIM = $(POPPY_EXE) sim -f $(XCHECK_BUILD)/files.f --top rideau_sched_tb --top xcheck_probe \
  $(if $(XCHECK_CASE),--top xcheck_case) --seed 1 --threads 1 --build-threads $(CHECKS_THREADS) \
  --cache $(XCHECK_BUILD)/cache +test=xcheck +period_ns=1.111

$(XCHECK_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XCHECK_FILES) > $@
