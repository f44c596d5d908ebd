# MDET final revision

FINAL_BUILD := build/final
FINAL_PATCHES := eco/final_rtl.patch eco/final_tb.patch
FINAL_RTL_FILES := $(patsubst rtl/%,$(FINAL_BUILD)/rtl/%,$(RTL_FILES))
FINAL_BENCH_SOURCES := $(FINAL_RTL_FILES) $(FINAL_BUILD)/tb/mdet_tb.sv
FINAL_CASES := $(wildcard tests/cases/final_*.hex)
FINAL_SIGNOFF := signoff run signoff/mdet_final.toml -j $(JOBS)

.PHONY: final-early final-check-views final final-check-patch test-final-check-patch final-bench test-final-bench final-cases final-synth final-ci

# Copy rtl/ and tb/ and apply the patches, with no fuzz
final: $(FINAL_BUILD)/patched.stamp

$(FINAL_BUILD)/patched.stamp: $(FINAL_PATCHES) $(wildcard rtl/*.sv) tb/mdet_tb.sv
	@rm -rf $(FINAL_BUILD)/rtl $(FINAL_BUILD)/tb
	@mkdir -p $(FINAL_BUILD)
	cp -r rtl tb $(FINAL_BUILD)/
	@for patch in $(FINAL_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FINAL_BUILD) -i $(abspath .)/$$patch || exit 1; \
	done
	@touch $@

$(FINAL_BENCH_SOURCES): $(FINAL_BUILD)/patched.stamp

# Each patch must apply to a fresh copy of rtl/ and tb/ with no fuzz, offset or reject
final-check-patch:
	scripts/check_patches.sh $(FINAL_BUILD)/check $(FINAL_PATCHES)

# The check must fail on a patch whose context no longer matches
test-final-check-patch:
	@mkdir -p $(FINAL_BUILD)
	sed '0,/^ .*[a-z]/s/$$/ changed/' eco/final_rtl.patch > $(FINAL_BUILD)/broken_rtl.patch
	@if scripts/check_patches.sh $(FINAL_BUILD)/check_broken $(FINAL_BUILD)/broken_rtl.patch | sed 's/^/    broken patch: /'; \
	  test $${PIPESTATUS[0]} -eq 0; then \
	  echo "check_patches.sh passed a patch that does not apply"; exit 1; \
	else \
	  echo "check_patches.sh failed on the broken patch, as it must"; \
	fi

# Bench runs of the final revision on the patched copy, judged by the sign-off command
final-bench: $(FINAL_BENCH_SOURCES) $(FINAL_CASES)
	$(FINAL_SIGNOFF) --only design,bench --out $(FINAL_BUILD)/bench

# The same runs on the unpatched RTL must fail, in the runs with final cases only
test-final-bench: $(FINAL_BENCH_SOURCES) $(FINAL_CASES)
	sed 's#"$(FINAL_BUILD)/rtl/#"rtl/#' design_final.json > $(FINAL_BUILD)/design_unpatched.json
	@if $(FINAL_SIGNOFF) -D design=$(FINAL_BUILD)/design_unpatched.json --only design,bench \
	  --out $(FINAL_BUILD)/bench_unpatched | sed 's/^/    unpatched RTL: /'; test $${PIPESTATUS[0]} -eq 0; then \
	  echo "the final bench passed the unpatched RTL"; exit 1; \
	fi
	python3 scripts/final_bench_misses.py $(FINAL_BUILD)/bench_unpatched/report.json

# Write the final cases again and compare them with tests/cases; the base cases
# without traveling pilots must come out the same from the final revision
final-cases:
	@rm -rf $(FINAL_BUILD)/cases && mkdir -p $(FINAL_BUILD)/cases
	python3 model/gen_cases.py --revision final --out $(FINAL_BUILD)/cases
	python3 model/gen_cases.py --revision final --prefix "" --out $(FINAL_BUILD)/cases \
	  workload streams short fullscale singular refresh16 overshoot refresh8 broken
	@status=0; for file in $(FINAL_BUILD)/cases/*.hex; do \
	  if ! cmp -s $$file tests/cases/$$(basename $$file); then echo "differs: $$(basename $$file)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "final cases: $$(ls $(FINAL_BUILD)/cases | wc -l) files as committed"; fi; \
	exit $$status

# Synthesis of the patched copy, in a flow folder of its own
final-synth: $(FINAL_RTL_FILES)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(FINAL_BUILD)/flow RTL_FILES="$(FINAL_RTL_FILES)"

# Patch, cases, bench and early checks of the final revision, as CI steps.
# Make the patched copy once, ahead of the steps, so that steps side by side
# do not patch it at the same time. A copy that fails to patch is tried again
# by each step that reads it, and fails that step.
FINAL_CI_TARGETS := final-check-patch test-final-check-patch final-cases final-bench test-final-bench final-early
CI_FINAL_STEPS := $(addprefix ci-,$(FINAL_CI_TARGETS))
.PHONY: $(CI_FINAL_STEPS)

$(CI_FINAL_STEPS): ci-%:
	$(call ci_step,$*,$*,$(CI_NICE))
final-ci:
	-@$(MAKE) --no-print-directory final
	@$(MAKE) --no-print-directory -k $(CI_FINAL_STEPS)

# Early sign-off of the final level on its synthesized netlist, which needs
# no layout of either revision
final-early: final-synth
	$(FINAL_SIGNOFF) --early $(FINAL_BUILD)/flow/synth.v --out $(FINAL_BUILD)/early

# Pins of the final level's views against its layout and routed database,
# and against the base revision's, once the final level is laid out
final-check-views:
	$(MAKE) --no-print-directory check-views FLOW_BUILD=$(FINAL_LEVEL) FINAL_LEVEL_STAGE=1

# Final level, laid out in the base level's floorplan
FINAL_LEVEL := build/mdet_final
BASE_LEVEL := build/mdet
FINAL_LEVEL_FLAGS = --no-print-directory FLOW_BUILD=$(FINAL_LEVEL) RTL_FILES="$(FINAL_RTL_FILES)" \
  FINAL_LEVEL_STAGE=1 -o $(FINAL_LEVEL)/floorplan.odb

.PHONY: final-level-synth final-level-floorplan final-level-pdn final-level-scan final-level-place \
  final-level-check-floorplan test-final-level-check-floorplan final-level-check-placed final-level

# The base stage rules would synthesize the base RTL into the final level and
# draw its floorplan again, so the final level is built only through the
# targets below. Their sub-make passes the final netlist and keeps the
# copied floorplan out of the base's floorplan rule (make -o).
ifeq ($(FLOW_BUILD),$(FINAL_LEVEL))
ifneq ($(FINAL_LEVEL_STAGE),1)
$(error build $(FINAL_LEVEL) with the final-level targets of eco/final.mk)
endif
else

# Synthesize the patched copy
$(FINAL_LEVEL)/synth.v: $(FINAL_RTL_FILES) FORCE
	@$(MAKE) $(FINAL_LEVEL_FLAGS) synth
final-level-synth: $(FINAL_LEVEL)/synth.v

# Copy the base level's floorplan onto the final netlist, and compare
$(FINAL_LEVEL)/floorplan.odb: FLOW_BUILD := $(FINAL_LEVEL)
$(FINAL_LEVEL)/floorplan.odb: eco/final_floorplan.tcl scripts/compare_floorplan.py $(SETTINGS) \
  $(FINAL_LEVEL)/synth.v $(BASE_LEVEL)/floorplan.odb
	$(call run_stage,floorplan,BASE_BUILD=$(BASE_LEVEL) $(OPENROAD) eco/final_floorplan.tcl)
	$(call run_stage,floorplan_compare,$(PYTHON_ODB) scripts/compare_floorplan.py $(BASE_LEVEL)/floorplan.odb $@)
final-level-floorplan: $(FINAL_LEVEL)/floorplan.odb

# Build the grid with the base's script, and hold it to the base level's grid
final-level-pdn: final-level-floorplan
	@$(MAKE) $(FINAL_LEVEL_FLAGS) pdn
	@$(PYTHON_ODB) scripts/compare_floorplan.py $(BASE_LEVEL)/pdn.odb $(FINAL_LEVEL)/pdn.odb \
	  | tee $(FINAL_LEVEL)/pdn_compare.log || { rm -f $(FINAL_LEVEL)/pdn.odb; exit 1; }

final-level-scan: final-level-pdn
	@$(MAKE) $(FINAL_LEVEL_FLAGS) scan

final-level-place: final-level-scan
	@$(MAKE) $(FINAL_LEVEL_FLAGS) place

# Floorplan targets at scan insertion: starting utilization, outline, macros,
# pins and layers. The chains are judged after placement.
final-level-check-floorplan: final-level-scan
	$(PYTHON_ODB) scripts/check_floorplan.py $(FINAL_LEVEL) --scan

# The check must fail on a scan database that breaks the floorplan
test-final-level-check-floorplan: final-level-scan
	@rm -rf $(FINAL_LEVEL)/bad_scan && mkdir -p $(FINAL_LEVEL)/bad_scan
	FLOW_BUILD=$(FINAL_LEVEL) $(OPENROAD) tests/cases/floorplan_bad_scan.tcl
	@if $(PYTHON_ODB) scripts/check_floorplan.py $(FINAL_LEVEL)/bad_scan --scan | sed 's/^/    bad design: /'; then \
	  echo "check_floorplan.py passed a design that breaks the floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py failed on the broken design, as it must"; \
	fi

# The base's floorplan and scan checks, chains included, on the final level's placement
final-level-check-placed: final-level-place
	@$(MAKE) $(FINAL_LEVEL_FLAGS) check-floorplan test-check-floorplan

# Everything from a clean final level to GDS and the views. It needs the base
# level's floorplan and grid, and takes hours, so it runs outside CI.
final-level: $(BASE_LEVEL)/floorplan.odb $(BASE_LEVEL)/pdn.odb
	rm -rf $(FINAL_LEVEL)
	$(MAKE) --no-print-directory final-level-scan
	@$(MAKE) $(FINAL_LEVEL_FLAGS) finish views

endif
