# ==============================================================================
# handoff.mk : hand-off views of every level
# ==============================================================================
# Included by the project Makefile. The views are taken from each level's
# final database, SPEF and GDS, which the level targets build first (the
# top's SPEF comes from make final-timing-top). Other databases can be
# named by folder, for example
#   make handoff ats_slice_HANDOFF_FROM=build/ats_slice_route3 HANDOFF_DIR=build/handoff_trial

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_LEVELS    ?= ats_slice ats_elig ats_top
HANDOFF_COMMITTED ?= handoff

# ------------------------------------------------------------------ final databases
ats_slice_HANDOFF_FROM ?= $(BUILD)/ats_slice
ats_elig_HANDOFF_FROM  ?= $(BUILD)/ats_elig
ats_top_HANDOFF_FROM   ?= $(BUILD)/ats_top

ats_slice_HANDOFF_STAGE = 11_final
ats_elig_HANDOFF_STAGE  = 11_final
ats_top_HANDOFF_STAGE   = 6_final

# ------------------------------------------------------------------ sessions
# The partitions' sessions take their level's flow environment. The top's
# timing model reads the partitions' hand-off models, not the views that
# the top was built on.
ats_slice_HANDOFF_ENV     = $(ats_slice_ENV)
ats_slice_HANDOFF_CLOCKED = $(ats_slice_CLOCKED_ENV)
ats_slice_HANDOFF_INPUTS  = $(COMMON_TCL) flow/common/views.tcl scripts/views.sh scripts/check_views.tcl $(ats_slice_SDC)

ats_elig_HANDOFF_ENV      = $(ats_elig_ENV)
ats_elig_HANDOFF_CLOCKED  = $(ats_elig_CLOCKED_ENV)
ats_elig_HANDOFF_INPUTS   = $(COMMON_TCL) flow/common/views.tcl scripts/views.sh scripts/check_views.tcl $(ats_elig_SDC)

HANDOFF_BLOCK_LIBS        = $(foreach level,ats_slice ats_elig,$(foreach corner,slow typical fast, \
	$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))
ats_top_HANDOFF_ENV       = env TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) \
	TOP_BLOCK_LIBS="$(HANDOFF_DIR)/ats_slice/ats_slice_slow.lib $(HANDOFF_DIR)/ats_elig/ats_elig_slow.lib"
ats_top_HANDOFF_CLOCKED   = $(ats_top_HANDOFF_ENV)
ats_top_HANDOFF_INPUTS    = $(TOP_FLOW)/common.tcl $(TOP_FLOW)/views.tcl scripts/check_views.tcl \
	constraints/ats_top_func.sdc constraints/ats_top_shift.sdc $(HANDOFF_BLOCK_LIBS)

# ------------------------------------------------------------------ clock tree paths
# Each timing model's clock tree paths must match the insertion that its
# views session measured, and the top's also the clock report (make
# clock-report) of the same build, within 5 ps. The check runs on every
# make handoff, and a missing report fails it.
ats_top_HANDOFF_REFERENCE = --report $(CLOCK_REPORT)

# ------------------------------------------------------------------ run and commit
# Every LEF, Liberty, SDC and Verilog view starts with a comment that names
# the run and the commit (scripts/handoff_header.sh): "#" lines in LEF and
# SDC, "/* */" in Liberty and "//" in Verilog. GDS and SPEF carry none.
# The two names reach the header through the environment. The commit
# named is the last one that changed the design's sources, flow or
# constraints, so that a checkout that only adds the committed views or
# documents rebuilds them with the same header.
# A partition's views name the last commit of the sources, the shared and
# own flow and the constraints that it is built from; the top's, of every
# level's flow as well. Scripts that build no view, and documents, are left
# out, so that a commit of those alone leaves a clean build's views equal
# to the committed ones.
HANDOFF_SOURCES           = rtl sram constraints designs flow/common scripts/run_stage.sh scripts/synth.sh \
	scripts/scan_chains.py scripts/views.sh scripts/write_netlist.tcl scripts/handoff_views.sh \
	scripts/handoff_sdc.tcl scripts/handoff_header.sh scripts/check_views.tcl
ats_slice_HANDOFF_SOURCES = $(HANDOFF_SOURCES) flow/ats_slice
ats_elig_HANDOFF_SOURCES  = $(HANDOFF_SOURCES) flow/ats_elig
ats_top_HANDOFF_SOURCES   = $(HANDOFF_SOURCES) flow scripts/handoff_flat.tcl
HANDOFF_COMMIT = $(shell git log -1 --format=%h -- $($(1)_HANDOFF_SOURCES))
HANDOFF_NAMED  = $(or $(HANDOFF_RUN),$(call HANDOFF_COMMIT,$(1))) $(call HANDOFF_COMMIT,$(1))
HANDOFF_STAGE  = HANDOFF_RUN="$(firstword $(call HANDOFF_NAMED,$(1)))" \
	HANDOFF_COMMIT="$(lastword $(call HANDOFF_NAMED,$(1)))" $(RUN_STAGE)

# The names are also kept in a file of each level that its headed views
# take as an input, rewritten only when they change, so that a view is
# written again with new names rather than kept with old ones.
HANDOFF_NAMES = $(HANDOFF_DIR)/work/$(1)/names
$(foreach level,ats_slice ats_elig ats_top,$(shell mkdir -p $(HANDOFF_DIR)/work/$(level) && \
  { echo "$(call HANDOFF_NAMED,$(level))" | cmp -s - $(call HANDOFF_NAMES,$(level)) || \
    echo "$(call HANDOFF_NAMED,$(level))" > $(call HANDOFF_NAMES,$(level)); }))
HANDOFF_SCRIPTS = scripts/handoff_header.sh scripts/handoff_views.sh

.PHONY: handoff handoff-commit handoff-flat $(addprefix handoff-,ats_slice ats_elig ats_top)

# ------------------------------------------------------------------ level template
# $(1) level. Stamps, logs and the sessions' own output stay in the work
# folder, and only the views go to HANDOFF_DIR/LEVEL.
define HANDOFF_LEVEL
$(1)_HANDOFF_DB   = $$($(1)_HANDOFF_FROM)/$$($(1)_HANDOFF_STAGE)
$(1)_HANDOFF_OUT  = $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_WORK = $(HANDOFF_DIR)/work/$(1)

handoff-$(1):
	@mkdir -p $$($(1)_HANDOFF_OUT) $$($(1)_HANDOFF_WORK)
	@$$(call HANDOFF_STAGE,$(1)) $$($(1)_HANDOFF_WORK)/gds.stamp $$($(1)_HANDOFF_OUT)/$(1).gds $$($(1)_HANDOFF_WORK)/logs/gds.log \
	  $$($(1)_HANDOFF_DB).gds -- \
	  cp $$($(1)_HANDOFF_DB).gds $$($(1)_HANDOFF_OUT)/$(1).gds
	@$$(call HANDOFF_STAGE,$(1)) $$($(1)_HANDOFF_WORK)/spef.stamp $$($(1)_HANDOFF_OUT)/$(1)_fast.spef $$($(1)_HANDOFF_WORK)/logs/spef.log \
	  $$($(1)_HANDOFF_DB).spef -- \
	  sh -c 'for corner in slow typical fast; do cp $$($(1)_HANDOFF_DB).spef $$($(1)_HANDOFF_OUT)/$(1)_$$$$corner.spef || exit 1; done'
	@$$(call HANDOFF_STAGE,$(1)) $$($(1)_HANDOFF_WORK)/netlist.stamp $$($(1)_HANDOFF_OUT)/$(1).v $$($(1)_HANDOFF_WORK)/logs/netlist.log \
	  $$($(1)_HANDOFF_DB).odb scripts/write_netlist.tcl scripts/handoff_header.sh $$(call HANDOFF_NAMES,$(1)) -- \
	  sh -c 'DATABASE=$$($(1)_HANDOFF_DB).odb NETLIST=$$($(1)_HANDOFF_OUT)/$(1).v $(OPENROAD) -no_init -exit scripts/write_netlist.tcl && \
	    scripts/handoff_header.sh $$($(1)_HANDOFF_OUT)/$(1).v "netlist of $(1)"'
	@$$(call HANDOFF_STAGE,$(1)) $$($(1)_HANDOFF_WORK)/views.stamp $$($(1)_HANDOFF_OUT)/$(1)_fast.lib $$($(1)_HANDOFF_WORK)/logs/views.log \
	  $$($(1)_HANDOFF_DB).odb $$($(1)_HANDOFF_DB).spef $$($(1)_HANDOFF_INPUTS) $(HANDOFF_SCRIPTS) $$(call HANDOFF_NAMES,$(1)) -- \
	  $$($(1)_HANDOFF_ENV) scripts/handoff_views.sh views $(1) $$($(1)_HANDOFF_DB).odb $$($(1)_HANDOFF_DB).spef \
	    $$($(1)_HANDOFF_OUT) $$($(1)_HANDOFF_WORK)
	@scripts/check_views.py $(1) $$($(1)_HANDOFF_OUT) --figures $$($(1)_HANDOFF_WORK)/views \
	  $$($(1)_HANDOFF_REFERENCE) > $$($(1)_HANDOFF_WORK)/logs/views_check.log; status=$$$$?; \
	  cat $$($(1)_HANDOFF_WORK)/logs/views_check.log; exit $$$$status
	@$$(call HANDOFF_STAGE,$(1)) $$($(1)_HANDOFF_WORK)/constraints.stamp $$($(1)_HANDOFF_OUT)/$(1)_shift.sdc \
	  $$($(1)_HANDOFF_WORK)/logs/constraints.log \
	  $$($(1)_HANDOFF_DB).odb $$($(1)_HANDOFF_DB).spef $$($(1)_HANDOFF_INPUTS) $(HANDOFF_SCRIPTS) $$(call HANDOFF_NAMES,$(1)) \
	  scripts/handoff_sdc.tcl /opt/signoff/sdc.tcl -- \
	  $$($(1)_HANDOFF_CLOCKED) scripts/handoff_views.sh constraints $(1) $$($(1)_HANDOFF_DB).odb $$($(1)_HANDOFF_DB).spef \
	    $$($(1)_HANDOFF_OUT) $$($(1)_HANDOFF_WORK)
endef

$(foreach level,ats_slice ats_elig ats_top,$(eval $(call HANDOFF_LEVEL,$(level))))

handoff-ats_top: handoff-ats_slice handoff-ats_elig handoff-clock-figures

# The top's models are checked against the clock report of the same build.
# Its budget verdicts belong to the own checks, so a missed budget does not
# stop the views here, while a report that could not be written fails the
# views check that reads it.
.PHONY: handoff-clock-figures
handoff-clock-figures: handoff-ats_slice handoff-ats_elig
	-@$(CHECK_MAKE) clock-report

# ------------------------------------------------------------------ flat netlist
# The top's netlist followed by one netlist of each partition type, linked
# once to show that every instance resolves
HANDOFF_FLAT = $(HANDOFF_DIR)/ats_top/ats_top_flat.v

handoff-flat: handoff-ats_top
	@$(call HANDOFF_STAGE,ats_top) $(HANDOFF_DIR)/work/flat.stamp $(HANDOFF_FLAT) $(HANDOFF_DIR)/work/logs/flat.log \
	  $(foreach level,ats_top ats_slice ats_elig,$(HANDOFF_DIR)/$(level)/$(level).v) \
	  scripts/handoff_flat.tcl scripts/handoff_header.sh $(call HANDOFF_NAMES,ats_top) -- \
	  sh -c 'cat $(foreach level,ats_top ats_slice ats_elig,$(HANDOFF_DIR)/$(level)/$(level).v) > $(HANDOFF_FLAT) && \
	    scripts/handoff_header.sh $(HANDOFF_FLAT) "flat netlist of the block, ats_top with its partitions" && \
	    NETLIST=$(HANDOFF_FLAT) sta -no_init -exit scripts/handoff_flat.tcl'

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) $(if $(filter ats_top,$(HANDOFF_LEVELS)),handoff-flat)

# ------------------------------------------------------------------ committed views
# The abstracts, timing models and constraints of every level, and the
# clock report, are copied into handoff/ unchanged, so that each committed
# file equals the one just built.
HANDOFF_COMMITTED_FILES = $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1)_func.sdc $(1)_shift.sdc

# The clock report comes with the top, so that the partitions' views can
# be committed on their own (HANDOFF_LEVELS="ats_slice ats_elig").
HANDOFF_WITH_TOP = $(filter ats_top,$(HANDOFF_LEVELS))

handoff-commit: handoff
	@$(if $(HANDOFF_WITH_TOP),test -f $(CLOCK_REPORT) || { echo "handoff-commit: $(CLOCK_REPORT) is missing (make clock-report)"; exit 1; })
	@$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF_COMMITTED)/$(level) && \
	  cp $(addprefix $(HANDOFF_DIR)/$(level)/,$(call HANDOFF_COMMITTED_FILES,$(level))) $(HANDOFF_COMMITTED)/$(level)/ &&) true
	@$(if $(HANDOFF_WITH_TOP),cp $(CLOCK_REPORT) $(HANDOFF_COMMITTED)/clock_report.rst)
	@echo "handoff-commit: $(HANDOFF_LEVELS)$(if $(HANDOFF_WITH_TOP), and the clock report) copied into $(HANDOFF_COMMITTED)"
