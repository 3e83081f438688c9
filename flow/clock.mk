# CLOCK REPORT
# Clock figures of every level on its routed database, one openroad session a corner on one thread,
# both corners of a level at once. The partitions run first, because the top reads their insertion.
CLOCK_VARIANT ?= repair
CLOCK_TOP_VARIANT ?= timing
CLOCK_REPORTS ?= build/clock_report
CLOCK_VIEWS ?= build/views

.PHONY: clock-report

clock-report:
	rm -rf $(CLOCK_REPORTS)
	mkdir -p $(CLOCK_REPORTS)
	@status=0; \
	for level in fbd_slice fbd_header fbd_top; do \
	  variant=$(CLOCK_VARIANT); \
	  if [ $$level = fbd_top ]; then variant=$(CLOCK_TOP_VARIANT); fi; \
	  sessions=; \
	  for corner in SS FF; do \
	    CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_REPORTS=$(CLOCK_REPORTS) CLOCK_VIEWS=$(CLOCK_VIEWS) \
	      CLOCK_ODB=build/flow/$$level/results/asap7/$$level/$$variant/6_final.odb \
	      nice -n 10 openroad -threads 1 -no_init -no_splash -exit flow/scripts/clock_report.tcl \
	      > $(CLOCK_REPORTS)/$$level.$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || status=1; done; \
	done; \
	for level in fbd_slice fbd_header fbd_top; do \
	  for corner in SS FF; do \
	    log=$(CLOCK_REPORTS)/$$level.$$corner.log; \
	    grep -h -e '^CLOCK ' -e '^CLOCKS ' $$log; \
	    grep -q '^CLOCKS ' $$log || echo "CLOCKS $$level $$corner FAIL: $$(grep -m 1 -i '^\[\?error' $$log || tail -n 1 $$log)"; \
	  done; \
	done; \
	exit $$status
