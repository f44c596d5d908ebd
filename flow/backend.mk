# MDET back-end stages

.PHONY: cts global_route route eco eco2 finish views clock-report test-clock-report check-views test-check-views signoff

BACKEND_SETTINGS := $(SETTINGS) $(WIRE_RC) flow/backend_settings.tcl
CTS_INPUTS := flow/cts.tcl flow/layout_procs.tcl $(BACKEND_SETTINGS) constraints/mdet_func.sdc $(FLOW_BUILD)/placed.odb
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl flow/layout_procs.tcl flow/useful_skew.tcl $(BACKEND_SETTINGS) constraints/mdet_func.sdc $(FLOW_BUILD)/cts.odb
ROUTE_INPUTS := flow/route.tcl $(BACKEND_SETTINGS) constraints/mdet_func.sdc $(FLOW_BUILD)/global_route.odb
ECO_INPUTS := flow/eco.tcl flow/layout_procs.tcl $(BACKEND_SETTINGS) constraints/mdet_func.sdc $(FLOW_BUILD)/route.odb
ECO2_INPUTS := flow/eco.tcl flow/layout_procs.tcl $(BACKEND_SETTINGS) constraints/mdet_func.sdc $(FLOW_BUILD)/eco.odb
FINISH_INPUTS := flow/finish.tcl $(BACKEND_SETTINGS) $(FLOW_BUILD)/eco2.odb
VIEWS_INPUTS := flow/views.tcl $(BACKEND_SETTINGS) constraints/mdet_func.sdc constraints/mdet_shift.sdc \
  $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/cts.digest: $(CTS_INPUTS) FORCE
	$(call digest,$(CTS_INPUTS))
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.digest
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/global_route.digest: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call digest,$(GLOBAL_ROUTE_INPUTS))
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.digest
	$(call run_stage,global_route,$(OPENROAD) flow/global_route.tcl)

$(FLOW_BUILD)/route.digest: $(ROUTE_INPUTS) FORCE
	$(call digest,$(ROUTE_INPUTS))
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.digest
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

$(FLOW_BUILD)/eco.digest: $(ECO_INPUTS) FORCE
	$(call digest,$(ECO_INPUTS))
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.digest
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# A second ECO round, from the first round's result
$(FLOW_BUILD)/eco2.digest: $(ECO2_INPUTS) FORCE
	$(call digest,$(ECO2_INPUTS))
$(FLOW_BUILD)/eco2.odb: $(FLOW_BUILD)/eco2.digest
	$(call run_stage,eco2,ECO_INPUT=eco ECO_OUTPUT=eco2 $(OPENROAD) flow/eco.tcl)

$(FLOW_BUILD)/finish.digest: $(FINISH_INPUTS) FORCE
	$(call digest,$(FINISH_INPUTS))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/finish.digest
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.gds

# Write each corner's timing model in a session of its own
$(FLOW_BUILD)/views.digest: $(VIEWS_INPUTS) FORCE
	$(call digest,$(VIEWS_INPUTS))
$(FLOW_BUILD)/views/mdet.lef: $(FLOW_BUILD)/views.digest
	@rm -rf $(FLOW_BUILD)/views
	$(call run_stage,views_slow,VIEW_CORNER=slow VIEW_MODE=func $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,VIEW_CORNER=fast VIEW_MODE=func $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_shift,VIEW_CORNER=typical VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	$(call run_stage,views_typical,VIEW_CORNER=typical VIEW_MODE=func $(OPENROAD) flow/views.tcl)

cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
eco2: $(FLOW_BUILD)/eco2.odb
finish: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/mdet.lef

# Clock skew at the port registers and insertion delay, every mode and corner
clock-report: $(FLOW_BUILD)/final.gds
	$(call run_stage,clock_report,$(OPENROAD) scripts/clock_report.tcl)

# The clock report must fail on a tree whose output register is clocked late
test-clock-report: $(FLOW_BUILD)/final.gds
	$(OPENROAD) tests/cases/clock_report_bad.tcl
	@if CLOCK_REPORT_ODB=$(FLOW_BUILD)/bad_clock/final.odb FLOW_BUILD=$(FLOW_BUILD)/bad_clock \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | sed 's/^/    bad tree: /'; then \
	  echo "clock_report.tcl passed a tree with a late output register"; exit 1; \
	else \
	  echo "clock_report.tcl failed on the late output register, as it must"; \
	fi

# Pins of the abstract against the layout and the routed database, and
# against the base revision's routed database, whose pins every level keeps
VIEWS_FROZEN_ODB ?= build/mdet/final.odb
CHECK_VIEWS := $(PYTHON_ODB) scripts/check_views.py --gds $(FLOW_BUILD)/views/mdet.gds \
  --routed $(FLOW_BUILD)/final.odb --frozen $(VIEWS_FROZEN_ODB)
check-views:
	$(CHECK_VIEWS) --lef $(FLOW_BUILD)/views/mdet.lef

# The view check must fail on an abstract with one pin moved by two tracks
test-check-views:
	@rm -rf $(FLOW_BUILD)/bad_views && mkdir -p $(FLOW_BUILD)/bad_views
	python3 tests/cases/lef_faults.py move tout_valid 0.84 $(FLOW_BUILD)/views/mdet.lef $(FLOW_BUILD)/bad_views/mdet.lef
	@if $(CHECK_VIEWS) --lef $(FLOW_BUILD)/bad_views/mdet.lef > $(FLOW_BUILD)/bad_views/check.txt 2>&1; then \
	  sed 's/^/    bad abstract: /' $(FLOW_BUILD)/bad_views/check.txt; \
	  echo "check_views.py passed an abstract with a moved pin"; exit 1; \
	fi
	@grep -E 'MISS|tout_valid|FAIL' $(FLOW_BUILD)/bad_views/check.txt | sed 's/^/    bad abstract: /'
	@if grep -q 'tout_valid on Metal3' $(FLOW_BUILD)/bad_views/check.txt; then \
	  echo "check_views.py failed on the moved pin, as it must"; \
	else \
	  echo "check_views.py failed, but not on the moved pin"; exit 1; \
	fi

# Both levels from a clean checkout to GDS and the views, side by side once
# the base level's floorplan and grid exist, then sign-off of each with its
# figures written to runs/signoff.csv, and the own layout checks of each.
# It takes hours, so it runs outside CI. Each level's stages take
# BACKEND_THREADS (7), so the two fit the machine's 15 cores.
SIGNOFF_BUILD := build/mdet
SIGNOFF_JOBS ?= 7
SIGNOFF_CHECKS := clock-report test-clock-report check-views test-check-views check-floorplan scan-shift test-scan-shift xcheck test-xcheck
.PHONY: signoff-base-layout signoff-final-layout signoff-base-run signoff-final-run
signoff:
	rm -rf $(SIGNOFF_BUILD) $(FINAL_LEVEL)
	$(MAKE) --no-print-directory FLOW_BUILD=$(SIGNOFF_BUILD) pdn
	$(MAKE) --no-print-directory -j2 signoff-base-layout signoff-final-layout
	@failed=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-base-run signoff-final-run || failed=1; \
	for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory FLOW_BUILD=$(SIGNOFF_BUILD) $$step; then echo "PASS: $$step"; \
	  else echo "FAIL: $$step"; failed=1; fi; \
	  if $(MAKE) $(FINAL_LEVEL_FLAGS) $$step; then echo "PASS: final $$step"; \
	  else echo "FAIL: final $$step"; failed=1; fi; \
	done; exit $$failed

signoff-base-layout:
	$(MAKE) --no-print-directory FLOW_BUILD=$(SIGNOFF_BUILD) finish views

signoff-final-layout:
	$(MAKE) --no-print-directory final-level

signoff-base-run:
	@if signoff run signoff/mdet.toml -j $(SIGNOFF_JOBS) --record; then echo "PASS: signoff run mdet"; \
	else echo "FAIL: signoff run mdet"; exit 1; fi

signoff-final-run:
	@if signoff run signoff/mdet_final.toml -j $(SIGNOFF_JOBS) --record; then echo "PASS: signoff run mdet_final"; \
	else echo "FAIL: signoff run mdet_final"; exit 1; fi
