# Pinned at the count that the released database was built with, so that a clean checkout
# builds it again exactly as it was made.
NUM_THREADS ?= 12
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLACE_DENSITY ?= 0.60

BUILD := build/flow
STAMPS := $(BUILD)/stamp
LOGS := $(BUILD)/logs
MODES := func shift capture bist
FLOW_SDC := constraints/func.sdc constraints/interface.sdc

export PLATFORM_DIR NUM_THREADS PLACE_DENSITY FLOW_SDC RTL_FILES
export OUT_DIR := $(BUILD)
export CLOCK_PERIOD := 909

YOSYS := yosys
# OpenROAD runs with address randomization off, so that a tool that visits objects in the
# order of their addresses meets the same order in every run (runs/route_repeat.rst).
OPENROAD := setarch -R openroad -threads $(NUM_THREADS) -no_init -exit

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad clean-flow

# STAGE KEYS
# A stage is keyed by the content of its inputs and the key of the stage before it, so it
# runs again only when one of them has changed, whatever the file times say.
digest = $(firstword $(shell { cat $(1) && echo '$(2)'; } | sha256sum))

SYNTH_KEY := $(call digest,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES) $(CLOCK_PERIOD) $(PLATFORM_DIR))
FLOORPLAN_KEY := $(call digest,flow/floorplan.tcl flow/libraries.tcl,$(SYNTH_KEY))
SCAN_KEY := $(call digest,flow/scan_swap.tcl,$(FLOORPLAN_KEY))
PDN_KEY := $(call digest,flow/pdn.tcl,$(SCAN_KEY))
GLOBAL_KEY := $(call digest,flow/global_place.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl,$(PDN_KEY) $(PLACE_DENSITY))
PLACE_KEY := $(call digest,flow/place.tcl flow/mirror.tcl,$(GLOBAL_KEY))

# Run a stage into its log, show the end of the log if it fails, and renew its stamp.
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@rm -f $(STAMPS)/$(1).*
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
	@touch $@
endef

# STAGES
synth: $(STAMPS)/1_synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/2_3_pdn.$(PDN_KEY)
place: $(STAMPS)/3_2_place.$(PLACE_KEY)

$(STAMPS)/1_synth.$(SYNTH_KEY):
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(STAMPS)/2_1_floorplan.$(FLOORPLAN_KEY): $(STAMPS)/1_synth.$(SYNTH_KEY)
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/2_2_scan.$(SCAN_KEY): $(STAMPS)/2_1_floorplan.$(FLOORPLAN_KEY)
	$(call stage,2_2_scan,$(OPENROAD) flow/scan_swap.tcl)

$(STAMPS)/2_3_pdn.$(PDN_KEY): $(STAMPS)/2_2_scan.$(SCAN_KEY)
	$(call stage,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

$(STAMPS)/3_1_global_place.$(GLOBAL_KEY): $(STAMPS)/2_3_pdn.$(PDN_KEY)
	$(call stage,3_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(STAMPS)/3_2_place.$(PLACE_KEY): $(STAMPS)/3_1_global_place.$(GLOBAL_KEY)
	$(call stage,3_2_place,$(OPENROAD) flow/place.tcl)

# CI
# The flow through global placement, held to its constraints, macros and supplies in every
# mode, and to the floorplan targets.
ci-flow: $(STAMPS)/3_1_global_place.$(GLOBAL_KEY)
	@status=0; \
	for check in layout $(MODES); do \
	  MODE=$$check $(OPENROAD) flow/checks.tcl > $(LOGS)/checks_$$check.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^checks" $(LOGS)/checks_$$check.log | head -n 40; \
	  grep -q "^checks $$check: clean" $(LOGS)/checks_$$check.log || status=1; \
	done; \
	DB=$(BUILD)/3_1_global_place.odb PLACEMENT=global $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -h "^FAIL\|^checked\|^utilization\|^note" $(LOGS)/check_floorplan.log | head -n 40; \
	grep -q "^checked .*, 0 failures" $(LOGS)/check_floorplan.log || status=1; \
	exit $$status

# FLOORPLAN CHECK
check-floorplan: $(STAMPS)/3_2_place.$(PLACE_KEY)
	@DB=$(BUILD)/3_2_place.odb PLACEMENT=detailed $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; \
	grep -h "^FAIL\|^checked\|^utilization\|^note" $(LOGS)/check_floorplan.log | head -n 40; \
	grep -q "^checked .*, 0 failures" $(LOGS)/check_floorplan.log && exit $$status || exit 1

# The check must reject a placement with the faults of tests/cases/floorplan_faults.tcl.
check-floorplan-bad: $(STAMPS)/3_2_place.$(PLACE_KEY)
	@$(OPENROAD) tests/cases/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1 || { tail -n 20 $(LOGS)/floorplan_faults.log; exit 1; }
	@DB=$(BUILD)/faults/floorplan_faults.odb PLACEMENT=detailed $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -h "^FAIL\|^checked" $(LOGS)/check_floorplan_bad.log; \
	for expected in "matrix_lookup has its clock pin away" "port fill_valid is not on the east edge" "lies in the halo of bank1.hi" "signal routing is set to M2..M8"; do \
	  grep -q "$$expected" $(LOGS)/check_floorplan_bad.log || { echo "check-floorplan-bad: not caught: $$expected"; exit 1; }; \
	done; \
	test $$status -ne 0 || { echo "check-floorplan-bad: the check passed a faulty placement"; exit 1; }; \
	echo "check-floorplan-bad: every fault caught"

clean-flow:
	rm -rf $(BUILD)

include scripts/checks.mk
-include flow/backend.mk
-include flow/views.mk

# MODELS
# Murphi runs need rumur and take a few minutes, so CI does not run them.
.PHONY: model ci signoff
model:
	$(MAKE) -C model model

# CI
# Sign-off function checks on the RTL, the flow through global placement with its own
# checks, and sign-off's early constraint check on the placed database. The function checks
# need no layout, so they run beside the flow on the cores that it leaves, and the flow's
# own checks share its threads with the early check once the placement is written. Every
# step runs, or fails when what it needs failed, and the last line counts the steps that
# passed and failed.
SIGNOFF := signoff run signoff/pfc.toml -j $(NUM_THREADS)
CI_CORES := 15
CI_LOGS := build/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	function_jobs=$$(( $(CI_CORES) - $(NUM_THREADS) )); \
	if [ $$function_jobs -lt 1 ]; then function_jobs=1; fi; \
	half=$$(( ($(NUM_THREADS) + 1) / 2 )); \
	step() { name=$$1; shift; start=$$(date +%s); \
	  if "$$@" >> $(CI_LOGS)/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$name.result; }; \
	step function signoff run signoff/pfc.toml -j $$function_jobs --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function & \
	if step place $(MAKE) --no-print-directory $(STAMPS)/3_1_global_place.$(GLOBAL_KEY) && \
	   grep -q "^pass" $(CI_LOGS)/place.result; then \
	  step flow $(MAKE) --no-print-directory ci-flow NUM_THREADS=$$half & \
	  step early signoff run signoff/pfc.toml -j $$(( $(CI_CORES) - $$half )) --early $(BUILD)/3_1_global_place.odb --out build/signoff/ci_early & \
	else \
	  for name in flow early; do echo "not run: the flow stopped before global placement" > $(CI_LOGS)/$$name.log; echo "FAIL 0" > $(CI_LOGS)/$$name.result; done; \
	fi; \
	wait; \
	passed=0; failed=0; \
	for name in function place flow early; do \
	  echo "== $$name"; cat $(CI_LOGS)/$$name.log; \
	  set -- $$(cat $(CI_LOGS)/$$name.result 2>/dev/null || echo FAIL 0); \
	  echo "== $$name: $$1, $$2 s"; \
	  if [ "$$1" = pass ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The whole flow from a clean checkout to GDS and its views, the sign-off command on every
# check, and the project's own checks on the final database and netlist. The own checks are
# single-threaded simulations and scripts, so they run beside the sign-off run on three of
# its cores. The run records its figures in runs/signoff.csv, which the record check holds
# later runs to. The target fails when an own check fails, and when the run's verdict is
# anything but SIGNOFF PASS: OPEN and PARTIAL exit 0 but are not signed off.
# `make release` is the same target with the release bars in place of recording: its
# sign-off run is `signoff run signoff/pfc.toml --release`, which also holds the figures to
# runs/signoff.csv and the project to its locked files, and fails on any open item.
SIGNOFF_ARGS := --record
SIGNOFF_OUT := build/signoff/pfc
release: SIGNOFF_ARGS := --release
release: SIGNOFF_OUT := build/signoff/release

.PHONY: release
signoff release: final views
	@mkdir -p $(LOGS)
	@$(SIGNOFF) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(LOGS)/$@_run.log 2>&1 & run=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 checks NETLIST=build/flow/6_final.v CHECK_DB=build/flow/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -k check-scan check-views check-integration || status=1; \
	wait $$run; run_status=$$?; \
	tail -n 40 $(LOGS)/$@_run.log; \
	$(MAKE) --no-print-directory check-integration-figures FIGURE_RUN=$(SIGNOFF_OUT) || status=1; \
	if [ $$run_status -ne 0 ] || ! tail -n 1 $(LOGS)/$@_run.log | grep -q "^SIGNOFF PASS "; then \
	  echo "$@: not signed off (sign-off run exit $$run_status)"; status=1; \
	fi; \
	exit $$status

# BUMP SOURCES
# Prints the [power] feed points of signoff/pfc.toml from the power grid.
.PHONY: bump-sources
bump-sources: $(STAMPS)/2_3_pdn.$(PDN_KEY)
	@DB=$(BUILD)/2_3_pdn.odb $(OPENROAD) scripts/bump_sources.tcl | sed -n '/^# BUMP SOURCES/,/^# END BUMP SOURCES/p'
