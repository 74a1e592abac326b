# ============================================================================
# top.mk : build targets of the top level ats_top
# ============================================================================
# Included by the project Makefile, run from the project root.  Partition
# views are read from build/ats_slice/views and build/ats_elig/views.

TOP_BUILD      ?= $(CURDIR)/build/ats_top
TOP_FLOW       := $(CURDIR)/flow/ats_top
# The top's stages run at a pinned thread count, so that a run repeats.
TOP_THREADS    ?= 8

# ------------------------------------------------------------ inputs
TOP_RTL        ?= $(wildcard $(CURDIR)/rtl/*.sv)
TOP_SDC        := $(CURDIR)/constraints/ats_top_func.sdc
TOP_VIEWS      ?= $(CURDIR)/build/ats_slice/views $(CURDIR)/build/ats_elig/views
TOP_BLOCK_LEFS ?= $(foreach dir,$(TOP_VIEWS),$(wildcard $(dir)/*.lef))
TOP_BLOCK_LIBS ?= $(foreach dir,$(TOP_VIEWS),$(wildcard $(dir)/*_slow.lib))
TOP_SYNTH_DIR  := $(TOP_BUILD)/orfs/results/asap7/ats_top/base

# ------------------------------------------------------------ synthesis
# The platform resets DONT_USE_CELLS, so the full list is given here.
# DFFHQx4 has no scan twin, and SLVT is kept for repair.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs \
	NUM_CORES=$(TOP_THREADS) \
	$(if $(TOP_LEVEL_RTL),LEVEL_RTL="$(TOP_LEVEL_RTL)") \
	TOP_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" \
	TOP_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: views-check-top

views-check-top:
	@test -n "$(filter %/ats_slice.lef,$(TOP_BLOCK_LEFS))" -a -n "$(filter %/ats_elig.lef,$(TOP_BLOCK_LEFS))" \
	  -a -n "$(filter %/ats_slice_slow.lib,$(TOP_BLOCK_LIBS))" -a -n "$(filter %/ats_elig_slow.lib,$(TOP_BLOCK_LIBS))" \
	  || { echo "top: partition views missing in $(TOP_VIEWS)"; exit 1; }

# Like the partitions' stages, each top stage reruns when the content of
# its inputs or its command changes (scripts/run_stage.sh), and a stage's
# stamp is an input of the next.  The ORFS results are cleared first, since
# ORFS itself goes by file dates.
TOP_STAGE = scripts/run_stage.sh

synth-top: views-check-top
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAGE) $(TOP_BUILD)/1_synth.stamp $(TOP_SYNTH_DIR)/1_synth.odb $(TOP_BUILD)/logs/1_synth.log \
	  $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk $(CURDIR)/flow/common/synth.mk $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) -- \
	  sh -c 'rm -rf $(TOP_BUILD)/orfs/results $(TOP_BUILD)/orfs/logs && $(TOP_ORFS) synth && cp $(TOP_SYNTH_DIR)/1_2_yosys.v $(TOP_BUILD)/1_synth.v'

# ------------------------------------------------------------ CI synthesis
# The partitions are black boxes with their RTL's ports, so a clean
# checkout synthesises the top without any partition view.  The stubs are
# the RTL's module headers, cut out at run time so that they never drift.
TOP_CI_BUILD ?= $(CURDIR)/build/ats_top_ci
TOP_CI_DIR   := $(TOP_CI_BUILD)/orfs/results/asap7/ats_top/base
TOP_CI_STUBS := $(TOP_CI_BUILD)/partition_stubs.sv

.PHONY: synth-top-ci
synth-top-ci:
	@mkdir -p $(TOP_CI_BUILD)
	@for file in $(CURDIR)/rtl/ats_elig.sv $(CURDIR)/rtl/ats_slice.sv; do \
	  awk '/^module /{keep=1} keep{print} keep&&/^\);/{print "endmodule"; exit}' $$file; \
	done > $(TOP_CI_STUBS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(TOP_CI_BUILD)/orfs NUM_CORES=$(TOP_THREADS) TOP_CI_STUBS=$(TOP_CI_STUBS) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_CI_DIR)/1_2_yosys.v \
	  > $(TOP_CI_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_CI_BUILD)/synth.log; exit 1; }
	cp $(TOP_CI_DIR)/1_2_yosys.v $(TOP_CI_BUILD)/1_synth.v

# ------------------------------------------------------------ stages
# Each stage reads the database of the one before and writes its own.
TOP_RUN = env TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_SYNTH_DIR=$(TOP_SYNTH_DIR) \
	TOP_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" TOP_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" TOP_THREADS=$(TOP_THREADS) \
	$(if $(TOP_ROUTE_ITERATIONS),TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# $(1) stage, $(2) make target before it, $(3) stamp before it, $(4) script,
# $(5) more inputs
define top_stage
top-$(1): $(2)
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAGE) $(TOP_BUILD)/$(1).stamp $(TOP_BUILD)/$(1).odb $(TOP_BUILD)/logs/$(1).log \
	  $(3) $(TOP_FLOW)/$(4).tcl $(TOP_FLOW)/common.tcl $(5) -- \
	  $(TOP_RUN) openroad -no_init -exit $(TOP_FLOW)/$(4).tcl
.PHONY: top-$(1)
endef

TOP_VIEW_FILES = $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)
$(eval $(call top_stage,2_1_floorplan,synth-top,$(TOP_BUILD)/1_synth.stamp,floorplan,$(TOP_VIEW_FILES)))
$(eval $(call top_stage,2_2_grid,top-2_1_floorplan,$(TOP_BUILD)/2_1_floorplan.stamp,grid))
$(eval $(call top_stage,2_3_pins,top-2_2_grid,$(TOP_BUILD)/2_2_grid.stamp,pins))
$(eval $(call top_stage,2_4_taps,top-2_3_pins,$(TOP_BUILD)/2_3_pins.stamp,taps))
$(eval $(call top_stage,2_5_scan,top-2_4_taps,$(TOP_BUILD)/2_4_taps.stamp,scan))
$(eval $(call top_stage,3_3_detail_place,top-2_5_scan,$(TOP_BUILD)/2_5_scan.stamp,place,$(TOP_SDC) $(CURDIR)/flow/common/mirror.tcl))

# ------------------------------------------------------------ reports
top-timing-%: top-3_3_detail_place
	@$(TOP_STAGE) $(TOP_BUILD)/3_4_timing_$*.stamp $(TOP_BUILD)/reports/3_3_detail_place_$*.rpt \
	  $(TOP_BUILD)/logs/3_4_timing_$*.log \
	  $(TOP_BUILD)/3_3_detail_place.stamp $(TOP_FLOW)/timing.tcl $(CURDIR)/constraints/ats_top_$*.sdc -- \
	  $(TOP_RUN) TOP_MODE=$* TOP_STAGE=3_3_detail_place openroad -no_init -exit $(TOP_FLOW)/timing.tcl

image-top: top-3_3_detail_place
	@$(TOP_STAGE) $(TOP_BUILD)/3_5_image.stamp $(TOP_BUILD)/ats_top_placed.png $(TOP_BUILD)/logs/3_5_image.log \
	  $(TOP_BUILD)/3_3_detail_place.stamp $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image.py -- \
	  sh -c '$(TOP_RUN) openroad -no_init -exit $(TOP_FLOW)/image.tcl && \
	    $(PYTHON_EXE) $(TOP_FLOW)/image.py $(TOP_BUILD)/3_3_detail_place.shapes $(TOP_BUILD)/ats_top_placed.png'

# ------------------------------------------------------------ clock tree and routing
# Detailed routing starts only on a netlist that the sign-off command's
# equivalence check proves equal to synthesis (scan_en at 0).
$(eval $(call top_stage,4_2_cts_repair,top-3_3_detail_place,$(TOP_BUILD)/3_3_detail_place.stamp,cts,$(TOP_SDC) $(wildcard $(TOP_FLOW)/clock_*.tcl) $(CURDIR)/flow/common/mirror.tcl))
$(eval $(call top_stage,5_2_repair,top-4_2_cts_repair,$(TOP_BUILD)/4_2_cts_repair.stamp,grt,$(TOP_SDC)))

equiv-top: top-5_2_repair
	@$(TOP_STAGE) $(TOP_BUILD)/5_2_equiv.stamp $(TOP_BUILD)/equiv/report.json $(TOP_BUILD)/logs/5_2_equiv.log \
	  $(TOP_BUILD)/5_2_repair.stamp $(TOP_BUILD)/1_synth.stamp $(CURDIR)/signoff/ats_top.toml -- \
	  signoff run signoff/ats_top.toml --only equiv -D stage=5_2_repair --out $(TOP_BUILD)/equiv
.PHONY: equiv-top

$(eval $(call top_stage,5_3_route,equiv-top,$(TOP_BUILD)/5_2_repair.stamp,route))
# The last setup, hold and slew misses are repaired on the routed database
# with extracted parasitics, legalised and routed again incrementally.
# Each partition clock pin is first trimmed towards the partitions' source
# latency, and each early register tap of the top lifted into the
# partitions' sink window, by Vt swaps on their own branches (eco.tcl).
$(eval $(call top_stage,5_4_eco,top-5_3_route,$(TOP_BUILD)/5_3_route.stamp,eco,$(TOP_SDC) \
  $(TOP_FLOW)/clock_arrivals.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/extract.tcl \
  $(CURDIR)/constraints/ats_partition.sdc $(TOP_BLOCK_LIBS)))
$(eval $(call top_stage,6_final,top-5_4_eco,$(TOP_BUILD)/5_4_eco.stamp,pin_clearance))

top-final-timing-%: top-6_final
	@$(TOP_STAGE) $(TOP_BUILD)/6_timing_$*.stamp $(TOP_BUILD)/reports/6_final_$*.rpt $(TOP_BUILD)/logs/6_timing_$*.log \
	  $(TOP_BUILD)/6_final.stamp $(TOP_FLOW)/final_timing.tcl $(CURDIR)/constraints/ats_top_$*.sdc -- \
	  $(TOP_RUN) TOP_MODE=$* openroad -no_init -exit $(TOP_FLOW)/final_timing.tcl

# ------------------------------------------------------------ stream
# The partitions' own GDS is merged where it exists.  Without it their
# cells stay empty, which GDS_ALLOW_EMPTY lets through.
TOP_KIT_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TOP_KIT_GDS     = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
TOP_BLOCK_GDS   = $(wildcard $(CURDIR)/build/ats_slice/11_final.gds $(CURDIR)/build/ats_elig/11_final.gds)
TOP_EMPTY_CELLS = $(if $(filter %ats_slice/11_final.gds,$(TOP_BLOCK_GDS)),,ats_slice|)$(if $(filter %ats_elig/11_final.gds,$(TOP_BLOCK_GDS)),,ats_elig|)fake.*

gds-top: top-6_final
	@$(TOP_STAGE) $(TOP_BUILD)/6_gds.stamp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/logs/6_stream.log \
	  $(TOP_BUILD)/6_final.stamp $(TOP_BLOCK_GDS) $(TOP_BLOCK_LEFS) -- \
	  sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	    --lef-files $(TOP_KIT_LEFS) $(TOP_BLOCK_LEFS) --reference-dir $(TOP_BUILD) && \
	  GDS_ALLOW_EMPTY="$(TOP_EMPTY_CELLS)" klayout -zz -rd design_name=ats_top \
	    -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_KIT_GDS) $(TOP_BLOCK_GDS)" \
	    -rd seal_file="" -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py'
	@grep -h "GDS_ALLOW_EMPTY\|LEF Cell" $(TOP_BUILD)/logs/6_stream.log || true

final-image-top: top-6_final
	@$(TOP_STAGE) $(TOP_BUILD)/6_image.stamp $(TOP_BUILD)/ats_top_routed.png $(TOP_BUILD)/logs/6_image.log \
	  $(TOP_BUILD)/6_final.stamp $(TOP_FLOW)/image.tcl $(TOP_FLOW)/image.py -- \
	  sh -c '$(TOP_RUN) TOP_STAGE=6_final openroad -no_init -exit $(TOP_FLOW)/image.tcl && \
	    $(PYTHON_EXE) $(TOP_FLOW)/image.py $(TOP_BUILD)/6_final.shapes $(TOP_BUILD)/ats_top_routed.png'

floorplan-top: top-2_5_scan
place-top: top-3_3_detail_place
timing-top: top-timing-func top-timing-shift
cts-top: top-4_2_cts_repair
grt-top: top-5_2_repair
route-top: top-6_final
eco-top: top-5_4_eco
final-timing-top: top-final-timing-func top-final-timing-shift
.PHONY: synth-top floorplan-top place-top timing-top image-top cts-top grt-top eco-top route-top gds-top
.PHONY: final-timing-top final-image-top

# ------------------------------------------------------------ hand-off views
# One openroad session a corner, from the routed database and its SPEF
views-top: final-timing-top
	@mkdir -p $(TOP_BUILD)/views
	@$(TOP_STAGE) $(TOP_BUILD)/7_views.stamp $(TOP_BUILD)/views/ats_top_fast.lib $(TOP_BUILD)/logs/7_views.log \
	  $(TOP_BUILD)/6_final.stamp $(TOP_FLOW)/views.tcl \
	  $(CURDIR)/constraints/ats_top_func.sdc $(CURDIR)/constraints/ats_top_shift.sdc -- \
	  sh -c 'for corner in slow typical fast; do \
	    $(TOP_RUN) CORNER=$$corner openroad -no_init -exit $(TOP_FLOW)/views.tcl || exit 1; done'
.PHONY: views-top

# ------------------------------------------------------------ clock calibration
# The tree stage corrects its global-route clock arrivals by the errors
# of a routed top, for example the last release's:
#   make top-clock-calibration CALIBRATION_BUILD=build/ats_top \
#     CALIBRATION_RUN="the routed top of release 1.1 before its ECO stage (5_3_route)"
CALIBRATION_BUILD ?= $(TOP_BUILD)
CALIBRATION_DIR   ?= $(TOP_BUILD)/calibration

.PHONY: top-clock-calibration
top-clock-calibration:
	@mkdir -p $(CALIBRATION_DIR)
	@for mode in grt extracted; do \
	  $(TOP_RUN) TOP_BUILD=$(CALIBRATION_BUILD) MODE=$$mode CALIBRATION_DIR=$(CALIBRATION_DIR) \
	    openroad -no_init -exit $(TOP_FLOW)/clock_calibration.tcl > $(CALIBRATION_DIR)/$$mode.log 2>&1 || exit 1; \
	done
	@MODE=table CALIBRATION_DIR=$(CALIBRATION_DIR) CALIBRATION_RUN="$(CALIBRATION_RUN)" \
	  TABLE=$(TOP_FLOW)/clock_corrections.tcl tclsh $(TOP_FLOW)/clock_calibration.tcl
	@cat $(TOP_FLOW)/clock_corrections.tcl
