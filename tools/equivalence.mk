# EQUIVALENCE
# eqcheck proves a level's placed netlist equal to its RTL, with the macros compared at their pins.
# The reference is written by gatesyn ref from the same RTL, and the stages that synthesis kept are the hints.
# Scan is held off (scan_en at 0) and the scan outputs, which the RTL ties low, leave both designs.
# eqcheck refuses a path through a symbolic link (build is one) and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below. Only exit 0 passes: 2 (no answer) fails too.
EQCHECK_EXE := /usr/local/bin/eqcheck
EQUIVALENCE_WALL_S ?= 300

# $(1) level, $(2) prefix of its variables, $(3) database, $(4) clocks, $(5) held inputs, $(6) ports left out
define equivalence_check
	rm -rf $(BUILD)/flow/equivalence/$(1)
	mkdir -p $(BUILD)/flow/equivalence/$(1)/inputs
	libraries="$$($($(2)_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	test -n "$$libraries" || { echo "equivalence: no libraries"; exit 1; }; \
	$(SYNTH_EXE) ref --top $(1) $$(printf -- '--lib %s ' $$libraries) --ignore-assertions \
	  $(foreach port,$(6),--remove-port $(port)) --findings $(BUILD)/flow/equivalence/$(1)/reference.findings \
	  -o $(BUILD)/flow/equivalence/$(1)/inputs/reference.v $($(2)_RTL) && \
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBRARIES@|$$(printf "'%s', " $$libraries | sed 's/, $$//')|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|" -e 's|,]|]|' -e 's|@CONSTANTS@|$(5)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' \
	  tools/equivalence_job.yaml > $(BUILD)/flow/equivalence/$(1)/job.yaml
	$($(2)_ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_ODB=$(abspath $(3)) NETLIST_DROP_PORTS="$(foreach port,$(6),$(port)*)" \
	  NETLIST_FILE=$(abspath $(BUILD)/flow/equivalence/$(1)/inputs/netlist.v)
	cp -r $($(2)_RESULTS)/1_2_stages $(BUILD)/flow/equivalence/$(1)/inputs/stages
	cd $$(realpath $(BUILD)/flow/equivalence/$(1)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict:' eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence $(1): FAIL (eqcheck exit $$status), see $(BUILD)/flow/equivalence/$(1)/eqcheck.out"; exit 1; fi
	@echo "equivalence $(1): pass"
endef
