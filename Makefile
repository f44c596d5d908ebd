# MDET build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD := build/flow
RTL_FILES ?= rtl/mdet_pkg.sv $(filter-out rtl/mdet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := openroad -no_splash -exit
PYTHON_ODB := openroad -python -no_splash -exit
export FLOW_BUILD RTL_FILES PLACE_GLOBAL_ONLY

.PHONY: all synth floorplan pdn scan place flow-checks early check-floorplan \
  test-check-floorplan test-flow-checks congestion ci-flow ci clean-flow FORCE

all: place

# Stage inputs. A stage reruns only when the content of its inputs changes.
SETTINGS := flow/settings.tcl
WIRE_RC := flow/wire_rc.tcl flow/wire_rc_fit.tcl
SYNTH_INPUTS := flow/synth.tcl $(SETTINGS) $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(SETTINGS) $(FLOW_BUILD)/synth.v
PDN_INPUTS := flow/pdn.tcl $(SETTINGS) $(FLOW_BUILD)/floorplan.odb
SCAN_INPUTS := flow/scan.tcl $(SETTINGS) $(FLOW_BUILD)/pdn.odb
PLACE_INPUTS := flow/place.tcl flow/scan_chains.tcl $(SETTINGS) $(WIRE_RC) constraints/mdet_func.sdc $(FLOW_BUILD)/scan.odb

# Write a stage's input digest, and touch it only when it differs
define digest
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage with its log, and time it
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(FLOW_BUILD)/$(1).log; status=$${PIPESTATUS[0]}; \
	  echo "== $(1) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_BUILD)/times.log; \
	  exit $$status
endef

$(FLOW_BUILD)/synth.digest: $(SYNTH_INPUTS) FORCE
	$(call digest,$(SYNTH_INPUTS))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.digest
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.digest: $(FLOORPLAN_INPUTS) FORCE
	$(call digest,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/pdn.digest: $(PDN_INPUTS) FORCE
	$(call digest,$(PDN_INPUTS))
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.digest
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/scan.digest: $(SCAN_INPUTS) FORCE
	$(call digest,$(SCAN_INPUTS))
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.digest
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/place.digest: $(PLACE_INPUTS) FORCE
	$(call digest,$(PLACE_INPUTS))
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.digest
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/placed.odb

# Constraints in every mode, and the macros, placement and supplies
flow-checks: $(FLOW_BUILD)/placed.odb flow/checks.tcl flow/check_layout.tcl
	$(call run_stage,checks_func,CHECK_MODE=func $(OPENROAD) flow/checks.tcl)
	$(call run_stage,checks_shift,CHECK_MODE=shift $(OPENROAD) flow/checks.tcl)

# Early sign-off on the placed design
early: $(FLOW_BUILD)/placed.odb
	$(call run_stage,early,signoff run signoff/mdet.toml --early $(FLOW_BUILD)/placed.odb --out $(FLOW_BUILD)/early)

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/placed.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(FLOW_BUILD)

# The floorplan check must fail on a design that breaks its targets
test-check-floorplan: $(FLOW_BUILD)/placed.odb
	@rm -rf $(FLOW_BUILD)/bad && mkdir -p $(FLOW_BUILD)/bad
	$(OPENROAD) tests/cases/floorplan_bad.tcl
	@if $(PYTHON_ODB) scripts/check_floorplan.py $(FLOW_BUILD)/bad | sed 's/^/    bad design: /'; then \
	  echo "check_floorplan.py passed a design that breaks the floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py failed on the broken design, as it must"; \
	fi

# The flow checks must fail on bad constraints, an overlapping macro and a floating supply
test-flow-checks: $(FLOW_BUILD)/placed.odb
	$(OPENROAD) tests/cases/flow_checks_bad.tcl
	@if FLOW_BUILD=$(FLOW_BUILD)/bad_checks CHECK_MODE=func CHECK_SDC=tests/cases/mdet_bad.sdc \
	  $(OPENROAD) flow/checks.tcl 2>&1 | sed 's/^/    bad design: /'; then \
	  echo "flow/checks.tcl passed a bad design"; exit 1; \
	else \
	  echo "flow/checks.tcl failed on the bad design, as it must"; \
	fi

# Global-route congestion of the placed design, to judge the gaps between macros
congestion: $(FLOW_BUILD)/placed.odb flow/congestion.tcl $(WIRE_RC)
	$(call run_stage,congestion,$(OPENROAD) flow/congestion.tcl)

# Flow through placement and its checks, as CI runs it
CI_FLOW_CHECKS := flow-checks early check-floorplan test-check-floorplan test-flow-checks
ci-flow:
	@if ! $(MAKE) --no-print-directory place; then echo "FAIL: flow place"; exit 1; fi; \
	echo "PASS: flow place"; failed=0; \
	for step in $(CI_FLOW_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS: flow $$step"; \
	  else echo "FAIL: flow $$step"; failed=1; fi; \
	done; exit $$failed

# Testbench, coverage and mutants, judged by the sign-off command
ci-function:
	@if signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants --out build/ci/function; \
	then echo "PASS: function"; else echo "FAIL: function"; exit 1; fi

# Flow through global placement, in a folder of its own
ci-place:
	@$(MAKE) --no-print-directory ci-flow FLOW_BUILD=build/ci/flow PLACE_GLOBAL_ONLY=1

# Internal properties behind the mutant survivors, on the RTL and on each patch
ci-properties:
	@failed=0; for step in mutant-properties test-mutant-properties; do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS: $$step"; \
	  else echo "FAIL: $$step"; failed=1; fi; \
	done; exit $$failed

# The test command
CI_TARGETS := ci-function ci-properties ci-place final-ci
ci:
	@status=0; for target in $(CI_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; echo "CI EXIT $$status"; exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:

-include flow/backend.mk

# Own gate-level checks: scan shift through every chain, and no control
# output unknown after reset, each also run on a netlist broken on purpose
OWN_NETLIST ?= $(FLOW_BUILD)/final.v
OWN_BUILD := $(FLOW_BUILD)/own
.PHONY: scan-shift test-scan-shift xcheck test-xcheck own-checks

scan-shift: $(OWN_NETLIST)
	scripts/scan_shift.sh $(OWN_NETLIST) $(OWN_BUILD)/scan

test-scan-shift: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	python3 tests/cases/netlist_faults.py chain $(OWN_NETLIST) $(OWN_BUILD)/bad_chain.v
	@if scripts/scan_shift.sh $(OWN_BUILD)/bad_chain.v $(OWN_BUILD)/scan_bad | grep '^SCAN' | sed 's/^/    bad netlist: /'; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "scan_shift.sh passed a netlist with a cut chain"; exit 1; \
	else \
	  echo "scan_shift.sh failed on the cut chain, as it must"; \
	fi

xcheck: $(OWN_NETLIST)
	scripts/xcheck.sh $(OWN_NETLIST) $(OWN_BUILD)/xcheck

test-xcheck: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	python3 tests/cases/netlist_faults.py reset $(OWN_NETLIST) $(OWN_BUILD)/bad_reset.v
	@if scripts/xcheck.sh $(OWN_BUILD)/bad_reset.v $(OWN_BUILD)/xcheck_bad | grep '^XCHECK' | sed 's/^/    bad netlist: /'; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "xcheck.sh passed a netlist with an unknown control output"; exit 1; \
	else \
	  echo "xcheck.sh failed on the unknown control output, as it must"; \
	fi

own-checks: scan-shift test-scan-shift xcheck test-xcheck check-floorplan clock-report test-clock-report \
  check-views test-check-views

# Lockstep comparison of the RTL with each mutant that survives the bench,
# on every bench run; the known pair must give one pass and one failure
COMPARE_BUILD := build/compare
SURVIVOR_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
.PHONY: mutant-compare test-mutant-compare

mutant-compare:
	@status=0; for patch in $(SURVIVOR_PATCHES); do \
	  python3 scripts/mutant_compare.py $$patch --work $(COMPARE_BUILD)/$$(basename $$patch .patch) -j 4 || status=1; \
	done; exit $$status

test-mutant-compare:
	python3 scripts/mutant_compare.py tests/mutants/known/identical.patch --work $(COMPARE_BUILD)/identical -j 4
	@mkdir -p $(COMPARE_BUILD)
	@python3 scripts/mutant_compare.py tests/mutants/known/lane0_row_write_lost.patch \
	  --work $(COMPARE_BUILD)/lane0_row_write_lost -j 4 > $(COMPARE_BUILD)/lane0_row_write_lost.txt || true
	@grep '^compare' $(COMPARE_BUILD)/lane0_row_write_lost.txt || true
	@if grep -Eq '^compare lane0_row_write_lost: [0-9]+ runs, [0-9]+ same, [1-9][0-9]* differ, 0 without' \
	  $(COMPARE_BUILD)/lane0_row_write_lost.txt; then \
	  echo "mutant_compare.py failed on the lost refresh writes, as it must"; \
	else \
	  echo "mutant_compare.py found no difference on a mutant that loses lane 0's refresh writes, or did not run"; exit 1; \
	fi

# Internal properties behind the surviving mutants, on the RTL, and on each
# patch, which must break the property named for it
PROPERTY_BUILD := build/properties
.PHONY: mutant-properties test-mutant-properties

mutant-properties:
	python3 scripts/mutant_properties.py --work $(PROPERTY_BUILD)/rtl -j 2

test-mutant-properties:
	python3 scripts/mutant_properties.py --mutants tests/mutants --work $(PROPERTY_BUILD)/patches -j 2

# Final revision
include eco/final.mk
