# HAND-OFF VIEWS
# Keys follow the same rule as the flow stages.
VIEWS := build/views
VIEWS_KEY := $(call digest,flow/views.tcl $(FLOW_SDC) constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc /opt/signoff/sdc.tcl,$(FINAL_KEY))
TEST_MODES := shift capture bist
# The final stage extracts once, with the single rule set of the platform, so both
# corners read the same SPEF.
VIEW_ENV := VIEWS_DIR=$(VIEWS) VIEW_DB=$(BUILD)/6_final.odb VIEW_SPEF=$(BUILD)/6_final.spef

.PHONY: views check-views check-views-bad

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
	cp $(BUILD)/6_final.v $(VIEWS)/pfc_top.v
	cp $(BUILD)/6_final.spef $(VIEWS)/pfc_top.spef
	cp $(BUILD)/scan_chains.txt $(VIEWS)/scan_chains.txt
	@touch $@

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
