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
  test-check-floorplan test-flow-checks congestion ci clean-flow FORCE

all: place

# Stage inputs. A stage reruns only when the content of its inputs changes.
SETTINGS := flow/settings.tcl
WIRE_RC := flow/wire_rc.tcl flow/wire_rc_fit.tcl
SYNTH_INPUTS := flow/synth.tcl flow/lcu_kept.v $(SETTINGS) $(RTL_FILES)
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

# Continuous integration. Each step prints its own PASS or FAIL line. make ci
# runs the steps side by side, JOBS at a time, and holds each step's output
# until the step ends. A group target (ci-place, final-ci) runs its steps in a row.
JOBS ?= $(shell nproc)

# Run one step in a sub-make and print its verdict
define ci_step
	@if $(3) $(MAKE) --no-print-directory $(2); then echo "PASS: $(1)"; else echo "FAIL: $(1)"; exit 1; fi
endef

# Testbench, coverage and mutants, judged by the sign-off command
ci-function:
	@if $(CI_NICE) signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants --out build/ci/function; \
	then echo "PASS: function"; else echo "FAIL: function"; exit 1; fi

# Internal properties behind the mutant survivors, on the RTL and on each patch
CI_PROPERTY_STEPS := ci-mutant-properties ci-test-mutant-properties
$(CI_PROPERTY_STEPS): ci-%:
	$(call ci_step,$*,$*,$(CI_NICE))
ci-properties:
	@$(MAKE) --no-print-directory -k $(CI_PROPERTY_STEPS)

# Bench at ENTRY_BITS 13 and 14
ci-entry-bits:
	$(call ci_step,entry-bits,entry-bits,$(CI_NICE))

# Flow through global placement and its checks, in a folder of its own. The
# checks only read the placed design, so their sub-makes take it as made (-o).
# Side by side, each would otherwise check the stage digests again and race
# on the digest files.
CI_FLOW_BUILD := build/ci/flow
CI_FLOW_CHECKS := flow-checks early check-floorplan test-check-floorplan test-flow-checks
CI_PLACE_STEPS := ci-flow-place $(addprefix ci-flow-,$(CI_FLOW_CHECKS))
ci-flow-place:
	$(call ci_step,flow place,place FLOW_BUILD=$(CI_FLOW_BUILD) PLACE_GLOBAL_ONLY=1)
$(addprefix ci-flow-,$(CI_FLOW_CHECKS)): ci-flow-%: ci-flow-place
	$(call ci_step,flow $*,$* FLOW_BUILD=$(CI_FLOW_BUILD) PLACE_GLOBAL_ONLY=1 -o $(CI_FLOW_BUILD)/placed.odb)
ci-place:
	@$(MAKE) --no-print-directory -k $(CI_PLACE_STEPS)

.PHONY: ci-function ci-properties ci-place ci-entry-bits $(CI_PROPERTY_STEPS) $(CI_PLACE_STEPS)

# The test command. Synthesis and placement of the base revision form the
# longest chain and run on one core, so they start first and keep their slot
# for the flow checks, and every other step runs at a lower priority. The
# longer steps start first. The final revision's steps are in eco/final.mk.
CI_TARGETS := ci-function ci-properties ci-place final-ci ci-entry-bits
CI_FIRST := ci-place ci-function ci-final-early ci-test-mutant-properties ci-test-final-bench ci-final-bench
CI_STEPS = $(CI_FIRST) $(filter-out $(CI_FIRST),$(CI_PROPERTY_STEPS) $(CI_FINAL_STEPS) ci-entry-bits)
ci:
	@echo "CI: $(words $(CI_PLACE_STEPS) $(filter-out ci-place,$(CI_STEPS))) steps, $(JOBS) at a time"
	-@$(MAKE) --no-print-directory final
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(JOBS) --output-sync=recurse CI_NICE="nice -n 10" $(CI_STEPS) || status=1; \
	echo "CI EXIT $$status"; exit $$status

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

# Lockstep comparison of the RTL with the RTL before its timing changes,
# which must leave every output as it was
.PHONY: timing-change-compare
timing-change-compare:
	python3 scripts/mutant_compare.py tests/cases/rtl_before_timing_changes.patch \
	  --work $(COMPARE_BUILD)/rtl_before_timing_changes -j 4

# Bench at ENTRY_BITS 13 and 14: the eleven bench runs and the row 0 cases,
# on copies of the RTL with only the package's width changed, with every
# case written by the model at that width
ENTRY_BITS_BUILD := build/entry_bits
ENTRY_BITS_JOBS ?= 2
.PHONY: entry-bits test-entry-bits

entry-bits:
	python3 scripts/entry_bits.py --work $(ENTRY_BITS_BUILD) -j $(ENTRY_BITS_JOBS) 13 14

# The check must fail on a package whose width line it cannot set, and the
# row 0 cases must fail on the lane of commit 8945cf8^, whose prefix adders
# stayed at 23 bits at every width
test-entry-bits:
	@rm -rf $(ENTRY_BITS_BUILD)/bad && mkdir -p $(ENTRY_BITS_BUILD)/bad
	sed 's/ENTRY_BITS = /ENTRY_BITS=/' rtl/mdet_pkg.sv > $(ENTRY_BITS_BUILD)/bad/mdet_pkg.sv
	@if cmp -s rtl/mdet_pkg.sv $(ENTRY_BITS_BUILD)/bad/mdet_pkg.sv || python3 scripts/entry_bits.py 14 \
	  --replace $(ENTRY_BITS_BUILD)/bad/mdet_pkg.sv --work $(ENTRY_BITS_BUILD)/bad/package | sed 's/^/    bad package: /'; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "entry_bits.py did not fail on a package whose width line it cannot set"; exit 1; \
	else \
	  echo "entry_bits.py failed on the package whose width line it cannot set, as it must"; \
	fi
	git show 8945cf8^:rtl/mdet_lane.sv > $(ENTRY_BITS_BUILD)/bad/mdet_lane.sv
	@python3 scripts/entry_bits.py 13 14 --row0-only --replace $(ENTRY_BITS_BUILD)/bad/mdet_lane.sv \
	  --work $(ENTRY_BITS_BUILD)/bad/lane -j $(ENTRY_BITS_JOBS) > $(ENTRY_BITS_BUILD)/bad/lane.txt || true
	@sed 's/^/    23-bit prefix adders: /' $(ENTRY_BITS_BUILD)/bad/lane.txt
	@if [ "$$(grep -Ec '^  1[34] row0_[a-z]+: BENCH FAIL [0-9]+ words differ' $(ENTRY_BITS_BUILD)/bad/lane.txt)" -eq 4 ]; then \
	  echo "entry_bits.py failed all four row 0 runs on the 23-bit prefix adders, as it must"; \
	else \
	  echo "entry_bits.py did not fail all four row 0 runs on the 23-bit prefix adders with differing words"; exit 1; \
	fi

# Internal properties behind the surviving mutants, on the RTL, and on each
# patch, which must break the property named for it
PROPERTY_BUILD := build/properties
.PHONY: mutant-properties test-mutant-properties

mutant-properties:
	python3 scripts/mutant_properties.py --work $(PROPERTY_BUILD)/rtl -j $(JOBS)

test-mutant-properties:
	python3 scripts/mutant_properties.py --mutants tests/mutants --work $(PROPERTY_BUILD)/patches -j $(JOBS)

# Final revision
include eco/final.mk
