# HAND-OFF VIEWS
# Keys follow the same rule as the flow stages.
VIEWS := build/views
VIEWS_KEY := $(call digest,flow/views.tcl $(FLOW_SDC) constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc /opt/signoff/sdc.tcl,$(FINAL_KEY))
TEST_MODES := shift capture bist
VIEW_CORNERS := slow fast
# The final stage extracts once, with the single rule set of the platform, so both
# corners read the same SPEF.
VIEW_ENV := VIEWS_DIR=$(VIEWS) VIEW_DB=$(BUILD)/6_final.odb VIEW_SPEF=$(BUILD)/6_final.spef

.PHONY: views check-views check-views-bad check-integration check-integration-bad update-views

views: $(STAMPS)/7_views.$(VIEWS_KEY)

$(STAMPS)/7_views_slow.$(VIEWS_KEY): $(STAMPS)/6_final.$(FINAL_KEY)
	$(call stage,7_views_slow,env $(VIEW_ENV) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)

# The fast session waits for the slow one, so that make -j keeps the two within NUM_THREADS.
$(STAMPS)/7_views_fast.$(VIEWS_KEY): $(STAMPS)/7_views_slow.$(VIEWS_KEY)
	$(call stage,7_views_fast,env $(VIEW_ENV) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)

$(STAMPS)/7_views.$(VIEWS_KEY): $(STAMPS)/7_views_fast.$(VIEWS_KEY)
	@rm -f $(STAMPS)/7_views.*
	@for mode in $(TEST_MODES); do \
	  echo "7_views_$$mode: $(OPENROAD) flow/views.tcl"; \
	  env $(VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/7_views_$$mode.log 2>&1 || { tail -n 30 $(LOGS)/7_views_$$mode.log; exit 1; }; \
	done
	cp $(BUILD)/6_final.odb $(VIEWS)/pfc_top.odb
	cp $(BUILD)/6_final.gds $(VIEWS)/pfc_top.gds
	cp $(BUILD)/6_final.v $(VIEWS)/pfc_top.v
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/6_final.spef $(VIEWS)/pfc_top_$$corner.spef; done
	cp $(BUILD)/scan_chains.txt $(VIEWS)/scan_chains.txt
	@touch $@

# Sign-off compares the committed abstract and models with these.
signoff release: views

# COMMITTED VIEWS
# The abstract and the models of a new routed run are copied into views/ for the next commit.
update-views: $(STAMPS)/7_views.$(VIEWS_KEY)
	cp $(VIEWS)/pfc_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pfc_top_$(corner).lib) views/

# VIEW CHECK
check-views: $(STAMPS)/7_views.$(VIEWS_KEY)
	@python3 scripts/check_views.py $(VIEWS) > $(LOGS)/check_views.log 2>&1; status=$$?; \
	cat $(LOGS)/check_views.log; \
	grep -q "^views: all well formed" $(LOGS)/check_views.log && exit $$status || exit 1

# The check must reject the views with the faults of tests/cases/view_faults.py.
check-views-bad: $(STAMPS)/7_views.$(VIEWS_KEY)
	@python3 tests/cases/view_faults.py $(VIEWS) $(BUILD)/faults/views > $(LOGS)/view_faults.log 2>&1 || { tail -n 20 $(LOGS)/view_faults.log; exit 1; }
	@python3 scripts/check_views.py $(BUILD)/faults/views > $(LOGS)/check_views_bad.log 2>&1; status=$$?; \
	grep -h "^FAIL" $(LOGS)/check_views_bad.log | cut -c1-160; \
	for expected in "netlist ports (missing fill_ready" "lacks netlist ports: 1, such as tdo" \
	    "clock-to-output is not below the slow view's" "does not create clock ring_clk" "instances that the netlist lacks"; do \
	  grep -q -F "$$expected" $(LOGS)/check_views_bad.log || { echo "check-views-bad: not caught: $$expected"; exit 1; }; \
	done; \
	test $$status -ne 0 || { echo "check-views-bad: the check passed faulty views"; exit 1; }; \
	echo "check-views-bad: every fault caught"

# INTEGRATION READ-BACK
# Two blocks placed from the abstract at a small chip top, and timed with the model against
# the block's own figures, at each corner.
check-integration: $(STAMPS)/7_views.$(VIEWS_KEY)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_DIR=$(VIEWS) INTEGRATION_CORNER=$$corner $(OPENROAD) scripts/check_integration.tcl \
	    > $(LOGS)/check_integration_$$corner.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^note\|^pins\|^placed\|^global route\|^port\|latency\|^integration" $(LOGS)/check_integration_$$corner.log; \
	  grep -q "^integration $$corner: 0 failures" $(LOGS)/check_integration_$$corner.log || status=1; \
	done; \
	exit $$status

# The read-back must reject the views with the faults of tests/cases/integration_faults.py.
check-integration-bad: $(STAMPS)/7_views.$(VIEWS_KEY)
	@python3 tests/cases/integration_faults.py $(VIEWS) $(BUILD)/faults/integration > $(LOGS)/integration_faults.log 2>&1 || { tail -n 20 $(LOGS)/integration_faults.log; exit 1; }
	@VIEWS_DIR=$(BUILD)/faults/integration INTEGRATION_CORNER=slow $(OPENROAD) scripts/check_integration.tcl \
	  > $(LOGS)/check_integration_bad.log 2>&1; status=$$?; \
	grep -h "^FAIL" $(LOGS)/check_integration_bad.log | cut -c1-160; \
	for expected in "only in pfc_top_slow.lib (fill_ready)" "res0_valid max arrival rise: the model gives"; do \
	  grep -q -F "$$expected" $(LOGS)/check_integration_bad.log || { echo "check-integration-bad: not caught: $$expected"; exit 1; }; \
	done; \
	test $$status -ne 0 || { echo "check-integration-bad: the read-back passed faulty views"; exit 1; }; \
	echo "check-integration-bad: every fault caught"

# README PICTURE
# Placed cells by unit and the ten macros by function, from the final database.
.PHONY: picture
picture: $(STAMPS)/6_final.$(FINAL_KEY)
	$(OPENROAD) -python scripts/layout_picture.py $(BUILD)/6_final.odb $(BUILD)/layout_units.tsv
	python3 scripts/layout_render.py $(BUILD)/layout_units.tsv runs/pfc_routed.png

# INTEGRATION FIGURES
# The integration notes and the power-grid section of the specification include the tables of
# doc/integration_figures.rst, which are written from the final database, the built models and
# the make signoff run, together with the drop map. The targets read only what those wrote, so
# they rebuild nothing.
FIGURE_RUN ?= build/signoff/pfc
FIGURE_BUILD = --views $(VIEWS) --def $(BUILD)/6_final.def --config signoff/pfc.toml

.PHONY: integration-figures check-integration-figures check-integration-figures-bad

integration-figures:
	python3 scripts/integration_figures.py --run $(FIGURE_RUN) $(FIGURE_BUILD) --out doc/integration_figures.rst
	python3 scripts/drop_map.py $(FIGURE_RUN)/ir signoff/pfc.toml doc/drop_map.png

check-integration-figures:
	@scratch=$$(mktemp -d); status=0; \
	python3 scripts/integration_figures.py --run $(FIGURE_RUN) $(FIGURE_BUILD) --check doc/integration_figures.rst || status=1; \
	python3 scripts/drop_map.py $(FIGURE_RUN)/ir signoff/pfc.toml $$scratch/drop_map.png > $$scratch/drop_map.log 2>&1 || { cat $$scratch/drop_map.log; status=1; }; \
	cmp -s $$scratch/drop_map.png doc/drop_map.png || { echo "FAIL integration figures: doc/drop_map.png differs from the build"; status=1; }; \
	rm -rf $$scratch; \
	exit $$status

# The check must reject a stale figure in the committed file, a report item that it cannot
# parse, a missing current file and a worst pin that is not the analysis's, as made by
# tests/cases/integration_figure_faults.py.
check-integration-figures-bad:
	@scratch=$$(mktemp -d); faults=$$scratch/faults; status=0; \
	python3 tests/cases/integration_figure_faults.py doc/integration_figures.rst $(FIGURE_RUN) $$faults > $$scratch/faults.log 2>&1 || { tail -n 20 $$scratch/faults.log; rm -rf $$scratch; exit 1; }; \
	python3 scripts/integration_figures.py --run $(FIGURE_RUN) $(FIGURE_BUILD) --check $$faults/integration_figures.rst > $$scratch/stale.log 2>&1 && status=1; \
	python3 scripts/integration_figures.py --run $$faults/run_report $(FIGURE_BUILD) --check doc/integration_figures.rst > $$scratch/report.log 2>&1 && status=1; \
	python3 scripts/integration_figures.py --run $$faults/run_missing $(FIGURE_BUILD) --check doc/integration_figures.rst > $$scratch/missing.log 2>&1 && status=1; \
	python3 scripts/integration_figures.py --run $$faults/run_pin $(FIGURE_BUILD) --check doc/integration_figures.rst > $$scratch/pin.log 2>&1 && status=1; \
	grep -h "^FAIL\|^[-+]  " $$scratch/stale.log $$scratch/report.log $$scratch/missing.log $$scratch/pin.log | cut -c1-160; \
	grep -q -F -- "-     - 3.23% (22.6 mV)" $$scratch/stale.log || { echo "check-integration-figures-bad: not caught: stale figure"; status=1; }; \
	grep -q -F "unparsed ir item drop/VSS" $$scratch/report.log || { echo "check-integration-figures-bad: not caught: report item"; status=1; }; \
	grep -q -F "VSS.current.csv is missing or empty" $$scratch/missing.log || { echo "check-integration-figures-bad: not caught: missing file"; status=1; }; \
	grep -q -F "is not that of the ir check" $$scratch/pin.log || { echo "check-integration-figures-bad: not caught: worst pin"; status=1; }; \
	rm -rf $$scratch; \
	test $$status -eq 0 || { echo "check-integration-figures-bad: a fault passed or failed for another reason"; exit 1; }; \
	echo "check-integration-figures-bad: every fault caught"
