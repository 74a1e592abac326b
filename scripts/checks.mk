# ==============================================================================
# checks.mk : own checks beside sign-off
# ==============================================================================
# Included by the project Makefile. Each check reads the final databases,
# netlists and parasitics unless others are named, for example
#   make scan-check SLICE_DB=build/ats_slice/7_detail_place.odb

CHECK_DIR   ?= $(BUILD)/checks
CHECK_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ------------------------------------------------------------------ databases
SLICE_DB    ?= $(BUILD)/ats_slice/11_final.odb
ELIG_DB     ?= $(BUILD)/ats_elig/11_final.odb
TOP_DB      ?= $(BUILD)/ats_top/6_final.odb

# ------------------------------------------------------------------ netlists and parasitics
# Final netlist and extracted SPEF of each level. ASAP7 has one set of
# extraction rules, so one SPEF serves both corners. A SPEF name may hold
# CORNER, which each session replaces with slow or fast.
SLICE_FLAT  ?= $(BUILD)/ats_slice/11_final.v $(BUILD)/ats_slice/11_final.spef
ELIG_FLAT   ?= $(BUILD)/ats_elig/11_final.v $(BUILD)/ats_elig/11_final.spef
TOP_FLAT    ?= $(BUILD)/ats_top/6_final.v $(BUILD)/ats_top/6_final.spef
FLAT_ENV     = FLOW_HOME=$(FLOW_HOME) FLAT_TOP="$(TOP_FLAT)" FLAT_SLICE="$(SLICE_FLAT)" FLAT_ELIG="$(ELIG_FLAT)"

.PHONY: scan-check flat-timing clock-report target-check own-checks

# ------------------------------------------------------------------ scan shift
# The top runs flat, with both partitions' netlists, through all its ports
scan-check:
	@status=0; \
	export CHECK_DIR=$(CHECK_DIR); \
	scripts/scan_check.sh ats_slice $(SLICE_DB) || status=1; \
	scripts/scan_check.sh ats_elig $(ELIG_DB) || status=1; \
	scripts/scan_check.sh ats_top $(TOP_DB) $(SLICE_DB) $(ELIG_DB) || status=1; \
	exit $$status

# ------------------------------------------------------------------ flat timing
flat-timing:
	@$(FLAT_ENV) scripts/flat_run.sh scripts/flat_timing.tcl $(CHECK_DIR)/flat \
	  func/slow func/fast shift/slow shift/fast

# ------------------------------------------------------------------ clock report
# Each corner's session leaves its figures, and the report written from
# them names the run (the commit unless CLOCK_REPORT_RUN is given). make
# handoff-commit copies the report into handoff/.
CLOCK_REPORT     ?= $(CHECK_DIR)/clock/clock_report.rst
CLOCK_REPORT_RUN ?= $(shell git rev-parse --short HEAD)

clock-report:
	@rm -f $(CHECK_DIR)/clock/clock_slow.data $(CHECK_DIR)/clock/clock_fast.data
	@$(FLAT_ENV) scripts/flat_run.sh scripts/clock_report.tcl $(CHECK_DIR)/clock func/slow func/fast; status=$$?; \
	CLOCK_REPORT_RUN="$(CLOCK_REPORT_RUN)" tclsh scripts/clock_report_document.tcl $(CHECK_DIR)/clock $(CLOCK_REPORT) \
	  || status=1; \
	exit $$status

# ------------------------------------------------------------------ targets
target-check:
	@mkdir -p $(CHECK_DIR)/targets
	@status=0; \
	for entry in ats_slice:$(SLICE_DB) ats_elig:$(ELIG_DB) ats_top:$(TOP_DB); do \
	  level=$${entry%%:*}; \
	  LEVEL=$$level DATABASE=$${entry#*:} $(OPENROAD) -no_init -exit scripts/targets.tcl \
	    > $(CHECK_DIR)/targets/$$level.log 2>&1 || status=1; \
	  grep "^targets:" $(CHECK_DIR)/targets/$$level.log || \
	    { echo "targets: FAIL $$level no verdict, see $(CHECK_DIR)/targets/$$level.log"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------ all
# Every check runs, and any failure fails the whole
own-checks:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	rm -f $(CHECK_DIR)/own_checks.log; \
	for check in scan-check flat-timing clock-report target-check; do \
	  $(CHECK_MAKE) $$check > $(CHECK_DIR)/own_check.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/own_check.log | tee -a $(CHECK_DIR)/own_checks.log; \
	done; \
	scripts/xprop.sh > $(CHECK_DIR)/xprop.log 2>&1 && echo "xprop: PASS four-state run after reset" || \
	  { echo "xprop: FAIL see $(CHECK_DIR)/xprop.log"; status=1; }; \
	if [ $$status -ne 0 ]; then verdict=FAIL; \
	elif grep -q ": OPEN " $(CHECK_DIR)/own_checks.log; then verdict="OPEN (every miss is listed in signoff/pending)"; \
	else verdict=PASS; fi; \
	echo "own-checks: $$verdict"; \
	exit $$status
