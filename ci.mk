# ==========================================================================
# ci.mk
# Continuous integration target of facade_fsd
# ==========================================================================

SIGNOFF_RUN   ?= signoff run
SIGNOFF_CONF  := signoff/$(TOP).toml
CI_DIR        := build/ci
CI_SIGNOFF    := build/signoff_ci
CI_DATABASE   := $(FLOW)/7_detail_place.odb
CI_DEF        := $(FLOW)/7_detail_place.def
CI_MODES      := func func_140 capture shift
CI_STEPS      := function unit flow constraints equiv early check

.PHONY: ci equiv_placed $(addprefix ci_,$(CI_STEPS))

# --------------------------------------------------------------------------
# Steps in order
# --------------------------------------------------------------------------
# The run stops at the first step that fails. Each step's time goes to
# build/ci/times.txt.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== ci $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci_$$step; then \
			result=passed; passed=$$((passed + 1)); \
		else \
			result=failed; failed=$$((failed + 1)); \
		fi; \
		echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/times.txt; \
		if [ $$result = failed ]; then break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------
ci_function:
	$(SIGNOFF_RUN) $(SIGNOFF_CONF) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/function

# --------------------------------------------------------------------------
# Unit testbenches
# --------------------------------------------------------------------------
# The cell and SRAM models come from a design check of their own, which
# takes seconds, so the step also runs without the function step.
CI_UNIT       := $(CI_DIR)/unit
CI_UNIT_JOBS  := 4

ci_unit:
	@mkdir -p $(CI_UNIT)
	@$(SIGNOFF_RUN) $(SIGNOFF_CONF) --only design --out $(CI_SIGNOFF)/unit > $(CI_UNIT)/models.log 2>&1 || \
		{ tail -5 $(CI_UNIT)/models.log; exit 1; }
	BUILD=$(CI_UNIT) MODELS=$(CI_SIGNOFF)/unit/design/bench/models.sv JOBS=$(CI_UNIT_JOBS) \
		tb/unit/run.sh

# --------------------------------------------------------------------------
# Layout through placement
# --------------------------------------------------------------------------
ci_flow:
	$(MAKE) --no-print-directory place

# Constraints are read strictly in every timing mode
ci_constraints: $(CI_DATABASE)
	@mkdir -p $(CI_DIR)
	@for mode in $(CI_MODES); do \
		SIGNOFF_MODE=$$mode IN=$(CI_DATABASE) SDC_FILE=$(SDC_FILE) \
			$(PNR_RUN) flow/check_constraints.tcl > $(CI_DIR)/constraints_$$mode.log 2>&1; \
		status=$$?; \
		grep "^check_constraints:" $(CI_DIR)/constraints_$$mode.log | sed "s/^/$$mode: /"; \
		if [ $$status -ne 0 ]; then exit $$status; fi; \
	done

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# The placed netlist is proved against the synthesized one, and that one
# against the RTL, so both proofs must pass.
ci_equiv:
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv_placed

equiv_placed: $(NETLIST) $(FLOW)/7_detail_place.v
	@mkdir -p $(EQUIV_PLACED_DIR)
	$(EQUIV_SCAN_OFF) $(NETLIST) > $(EQUIV_PLACED_DIR)/synth.v
	$(EQUIV_SCAN_OFF) $(FLOW)/7_detail_place.v > $(EQUIV_PLACED_DIR)/$(TOP).v
	$(EQUIV_PLACED_JOB)
	$(EQUIV_PLACED_RUN)

# --------------------------------------------------------------------------
# Early sign-off, floorplan check and tool layer
# --------------------------------------------------------------------------
ci_early: $(CI_DATABASE)
	$(SIGNOFF_RUN) $(SIGNOFF_CONF) --early $(CI_DEF) --out $(CI_SIGNOFF)/early

ci_check:
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory check_tool_layer
