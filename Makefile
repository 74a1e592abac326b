# ==============================================================================
# Makefile : Kalij-ATS implementation flow
# ==============================================================================
# Each stage reruns only when the content of its inputs changed (see
# scripts/run_stage.sh). Build output goes to build/LEVEL/.

ATS_ROOT   := $(CURDIR)
BUILD      ?= build
THREADS    ?= 6
export FLOW_HOME ?= /opt/orfs/flow
OPENROAD   ?= openroad
KIT_DIR     = $(FLOW_HOME)/platforms/asap7
RUN_STAGE   = scripts/run_stage.sh

# Platform list plus DFFHQx4, which has no scan twin. It must be given on
# make's command line because the platform overwrites it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMMON_RTL  = rtl/ats_pkg.sv rtl/ats_sram_1r1w.sv rtl/ats_sram_1rw.sv rtl/ats_clock_gate.sv
COMMON_TCL  = flow/common/setup.tcl

include $(wildcard flow/*/level.mk)
include flow/ats_top/top.mk
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: all
all: views-slice views-elig

# ------------------------------------------------------------------ level template
# $(1) level, $(2) short name used in target names
# A level's own flow/LEVEL/STAGE.tcl replaces flow/common/STAGE.tcl.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

define LEVEL_FLOW
$(1)_DIR  = $(BUILD)/$(1)
$(1)_SDC  = $(wildcard constraints/$(1)_*.sdc) constraints/ats_partition.sdc
$(1)_ENV  = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
              MACRO_LEFS="$(foreach m,$($(1)_MACROS),$(KIT_DIR)/lef/$(m).lef) $($(1)_BLOCK_LEFS)" \
              MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib) $($(1)_BLOCK_LIBS)"
$(1)_ORFS = $(BUILD)/$(1)/synth/results/asap7/$(1)/base

$(1)_CLOCKED_ENV = $$($(1)_ENV) CORNERS="slow fast"

.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) tap-$(2) scan-$(2) global-place-$(2) place-$(2)
.PHONY: cts-$(2) global-route-$(2) equiv-$(2) route-$(2) eco-$(2) final-$(2) views-$(2) images-$(2)

synth-$(2):
	@mkdir -p $(BUILD)/$(1)/reports
	@$(RUN_STAGE) $(BUILD)/$(1)/1_synth.stamp $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/logs/1_synth.log \
	  scripts/synth.sh flow/$(1)/config.mk flow/$(1)/level.mk flow/common/synth.mk $(COMMON_RTL) $($(1)_RTL) $$($(1)_SDC) -- \
	  scripts/synth.sh $(1) $(BUILD)/$(1) "$($(1)_RTL)" "$(DONT_USE_CELLS)"

floorplan-$(2): synth-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/2_floorplan.stamp $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/logs/2_floorplan.log \
	  $(BUILD)/$(1)/1_synth.stamp $(COMMON_TCL) flow/$(1)/floorplan.tcl $$($(1)_SDC) -- \
	  $$($(1)_ENV) $(OPENROAD) -no_init -exit flow/$(1)/floorplan.tcl

pdn-$(2): floorplan-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/3_pdn.stamp $(BUILD)/$(1)/3_pdn.odb $(BUILD)/$(1)/logs/3_pdn.log \
	  $(BUILD)/$(1)/2_floorplan.stamp $(COMMON_TCL) $(call stage_script,$(1),pdn) $$($(1)_SDC) -- \
	  $$($(1)_ENV) $(OPENROAD) -no_init -exit $(call stage_script,$(1),pdn)

tap-$(2): pdn-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/4_tap.stamp $(BUILD)/$(1)/4_tap.odb $(BUILD)/$(1)/logs/4_tap.log \
	  $(BUILD)/$(1)/3_pdn.stamp $(COMMON_TCL) $(call stage_script,$(1),tap) $$($(1)_SDC) -- \
	  $$($(1)_ENV) $(OPENROAD) -no_init -exit $(call stage_script,$(1),tap)

scan-$(2): tap-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/5_scan.stamp $(BUILD)/$(1)/5_scan.odb $(BUILD)/$(1)/logs/5_scan.log \
	  $(BUILD)/$(1)/4_tap.stamp $(COMMON_TCL) $(call stage_script,$(1),scan) $$($(1)_SDC) -- \
	  $$($(1)_ENV) $(OPENROAD) -no_init -exit $(call stage_script,$(1),scan)

global-place-$(2): scan-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/6_global_place.stamp $(BUILD)/$(1)/6_global_place.odb $(BUILD)/$(1)/logs/6_global_place.log \
	  $(BUILD)/$(1)/5_scan.stamp $(COMMON_TCL) $(call stage_script,$(1),global_place) $$($(1)_SDC) -- \
	  $$($(1)_ENV) $(OPENROAD) -no_init -exit $(call stage_script,$(1),global_place)

place-$(2): global-place-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/7_detail_place.stamp $(BUILD)/$(1)/7_detail_place.odb $(BUILD)/$(1)/logs/7_detail_place.log \
	  $(BUILD)/$(1)/6_global_place.stamp $(COMMON_TCL) $(call stage_script,$(1),detail_place) flow/common/mirror.tcl $$($(1)_SDC) -- \
	  $$($(1)_ENV) $(OPENROAD) -no_init -exit $(call stage_script,$(1),detail_place)
	@$(RUN_STAGE) $(BUILD)/$(1)/7_timing.stamp $(BUILD)/$(1)/reports/7_detail_place_timing.rpt $(BUILD)/$(1)/logs/7_timing.log \
	  $(BUILD)/$(1)/7_detail_place.stamp $(COMMON_TCL) flow/common/report_timing.tcl $$($(1)_SDC) -- \
	  $$($(1)_ENV) STAGE=7_detail_place $(OPENROAD) -no_init -exit flow/common/report_timing.tcl
	@cat $(BUILD)/$(1)/reports/7_detail_place_summary.txt

cts-$(2): place-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/8_cts.stamp $(BUILD)/$(1)/8_cts.odb $(BUILD)/$(1)/logs/8_cts.log \
	  $(BUILD)/$(1)/7_detail_place.stamp $(COMMON_TCL) flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/mirror.tcl $$($(1)_SDC) -- \
	  $$($(1)_CLOCKED_ENV) $(OPENROAD) -no_init -exit flow/common/cts.tcl

global-route-$(2): cts-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/9_global_route.stamp $(BUILD)/$(1)/9_global_route.odb $(BUILD)/$(1)/logs/9_global_route.log \
	  $(BUILD)/$(1)/8_cts.stamp $(COMMON_TCL) flow/common/global_route.tcl flow/common/scan_reorder.tcl $$($(1)_SDC) -- \
	  $$($(1)_CLOCKED_ENV) $(OPENROAD) -no_init -exit flow/common/global_route.tcl

# Detailed routing starts only on a netlist that the sign-off command's
# equivalence check proves equal to synthesis (scan_en at 0).
equiv-$(2): global-route-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/9_equiv.stamp $(BUILD)/$(1)/equiv/report.json $(BUILD)/$(1)/logs/9_equiv.log \
	  $(BUILD)/$(1)/9_global_route.stamp $(BUILD)/$(1)/1_synth.stamp signoff/$(1).toml -- \
	  signoff run signoff/$(1).toml --only equiv -D stage=9_global_route --out $(BUILD)/$(1)/equiv

route-$(2): global-route-$(2) equiv-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/10_detail_route.stamp $(BUILD)/$(1)/10_detail_route.odb $(BUILD)/$(1)/logs/10_detail_route.log \
	  $(BUILD)/$(1)/9_global_route.stamp $(COMMON_TCL) flow/common/detail_route.tcl $$($(1)_SDC) -- \
	  $$($(1)_CLOCKED_ENV) $(OPENROAD) -no_init -exit flow/common/detail_route.tcl

# The last setup, hold and slew misses are repaired on the routed layout
# with extracted parasitics; a layout that meets timing passes unchanged.
eco-$(2): route-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/10_eco.stamp $(BUILD)/$(1)/10_eco.odb $(BUILD)/$(1)/logs/10_eco.log \
	  $(BUILD)/$(1)/10_detail_route.stamp $(COMMON_TCL) flow/common/eco.tcl flow/common/clock_trim.tcl $$($(1)_SDC) -- \
	  $$($(1)_CLOCKED_ENV) $(OPENROAD) -no_init -exit flow/common/eco.tcl
	@grep -h "^eco:" $(BUILD)/$(1)/logs/10_eco.log

final-$(2): eco-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/11_final.stamp $(BUILD)/$(1)/11_final.odb $(BUILD)/$(1)/logs/11_final.log \
	  $(BUILD)/$(1)/10_eco.stamp $(COMMON_TCL) flow/common/final.tcl $$($(1)_SDC) -- \
	  $$($(1)_CLOCKED_ENV) $(OPENROAD) -no_init -exit flow/common/final.tcl
	@$(RUN_STAGE) $(BUILD)/$(1)/11_gds.stamp $(BUILD)/$(1)/11_final.gds $(BUILD)/$(1)/logs/11_gds.log \
	  $(BUILD)/$(1)/11_final.stamp flow/common/gds.sh flow/common/gds_prefix.py -- \
	  $$($(1)_ENV) flow/common/gds.sh
	@for corner in slow fast; do \
	  $(RUN_STAGE) $(BUILD)/$(1)/11_timing_$$$$corner.stamp $(BUILD)/$(1)/reports/11_final_$$$${corner}_timing.rpt \
	    $(BUILD)/$(1)/logs/11_timing_$$$$corner.log \
	    $(BUILD)/$(1)/11_final.stamp $(COMMON_TCL) flow/common/report_timing.tcl $$($(1)_SDC) -- \
	    $$($(1)_ENV) STAGE=11_final CORNER=$$$$corner $(OPENROAD) -no_init -exit flow/common/report_timing.tcl \
	  && cat $(BUILD)/$(1)/reports/11_final_$$$${corner}_summary.txt || exit 1; \
	done

views-$(2): final-$(2)
	@$(RUN_STAGE) $(BUILD)/$(1)/12_views.stamp $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/logs/12_views.log \
	  $(BUILD)/$(1)/11_final.stamp $(COMMON_TCL) flow/common/views.tcl scripts/views.sh $$($(1)_SDC) -- \
	  $$($(1)_ENV) scripts/views.sh $(OPENROAD)

images-$(2): final-$(2)
	@$$($(1)_ENV) STAGE=11_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/images.tcl \
	  > $(BUILD)/$(1)/logs/images.log 2>&1
	@ls $(BUILD)/$(1)/images/*.png
endef

$(eval $(call LEVEL_FLOW,ats_slice,slice))
$(eval $(call LEVEL_FLOW,ats_elig,elig))

# ------------------------------------------------------------------ continuous integration
# Synthesis of every partition, and the slice through global placement with
# its constraint, placement, grid and floorplan checks.
.PHONY: ci-flow
ci-flow: synth-slice synth-elig global-place-slice
	@for mode in func shift; do \
	  $(ats_slice_ENV) STAGE=6_global_place MODE=$$mode $(OPENROAD) -no_init -exit flow/common/ci_check.tcl \
	    > $(BUILD)/ats_slice/logs/ci_check_$$mode.log 2>&1; status=$$?; \
	  grep -h "^ci:" $(BUILD)/ats_slice/logs/ci_check_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(BUILD)/ats_slice/logs/ci_check_$$mode.log; exit 1; fi; \
	done
	@$(ats_slice_ENV) STAGE=6_global_place $(OPENROAD) -no_init -exit scripts/floorplan_check.tcl \
	  > $(BUILD)/ats_slice/logs/floorplan_check.log 2>&1; status=$$?; \
	  grep -h "^floorplan:" $(BUILD)/ats_slice/logs/floorplan_check.log; exit $$status

# ------------------------------------------------------------------ budget reference probe
# The port budgets' reference pin and the mean clock arrival of a routed
# partition, in both modes at both corners (scripts/budget_reference.tcl).
# SDC_DIR names another folder of constraints to compare.
SDC_DIR ?= constraints
.PHONY: budget-reference-slice budget-reference-elig
budget-reference-slice budget-reference-elig: budget-reference-%:
	@level=ats_$*; for mode in func shift; do for corner in slow fast; do \
	  $(if $(filter slice,$*),$(ats_slice_ENV),$(ats_elig_ENV)) CORNER=$$corner MODE=$$mode SDC_DIR=$(SDC_DIR) \
	    $(OPENROAD) -no_init -exit scripts/budget_reference.tcl > $(BUILD)/$$level/logs/budget_reference_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$$level/logs/budget_reference_$${mode}_$$corner.log; exit 1; }; \
	  grep -h "^reference:" $(BUILD)/$$level/logs/budget_reference_$${mode}_$$corner.log; \
	done; done

.PHONY: clean-slice clean-elig
clean-slice:
	rm -rf $(BUILD)/ats_slice
clean-elig:
	rm -rf $(BUILD)/ats_elig

# ------------------------------------------------------------------ project checks
.PHONY: ci xprop
ci:
	scripts/ci.sh

xprop:
	scripts/xprop.sh

# ------------------------------------------------------------------ sign-off of every level
# Whole runs of the sign-off command on the partitions, then the top, then
# the project's own checks. Failures listed in signoff/pending leave a
# level OPEN rather than failed. The partitions' whole runs go on while the
# top is built, each with PARTITION_SIGNOFF_JOBS jobs beside the top's
# TOP_THREADS; the top's whole run takes SIGNOFF_JOBS jobs.
SIGNOFF_JOBS           ?= $(THREADS)
PARTITION_SIGNOFF_JOBS ?= 3
.PHONY: signoff signoff-slice signoff-elig signoff-top top-handoff readme-image
.PHONY: release release-slice release-elig release-top
# The top's make rules read the partitions' views when make starts, so the
# top is made by a second make once the views exist.
signoff:
	$(MAKE) views-slice views-elig
	$(MAKE) -j3 signoff-slice signoff-elig top-handoff
	$(MAKE) signoff-top
	$(MAKE) own-checks

# A level's rebuilt check reads its hand-off views, so they are made first.
signoff-slice:
	$(MAKE) handoff-ats_slice
	signoff run signoff/ats_slice.toml --out $(BUILD)/signoff/ats_slice -j $(PARTITION_SIGNOFF_JOBS)

signoff-elig:
	$(MAKE) handoff-ats_elig
	signoff run signoff/ats_elig.toml --out $(BUILD)/signoff/ats_elig -j $(PARTITION_SIGNOFF_JOBS)

top-handoff:
	$(MAKE) gds-top final-timing-top views-top final-image-top
	$(MAKE) handoff

signoff-top:
	tail -n +5 signoff/ats_top.bumps.toml | cmp - $(BUILD)/ats_top/ats_top.bumps.toml || \
	  { echo "signoff: the grid stage moved the bumps, copy them into signoff/ats_top.bumps.toml"; exit 1; }
	signoff run signoff/ats_top.toml --out $(BUILD)/signoff/ats_top -j $(SIGNOFF_JOBS)

# The release bars, after make signoff: nothing may be open. The top's
# levels check reads the partitions' whole runs of make signoff.
release: release-slice release-elig release-top

release-slice:
	$(MAKE) handoff-ats_slice
	signoff run signoff/ats_slice.toml --release --out $(BUILD)/release/ats_slice -j $(PARTITION_SIGNOFF_JOBS)

release-elig:
	$(MAKE) handoff-ats_elig
	signoff run signoff/ats_elig.toml --release --out $(BUILD)/release/ats_elig -j $(PARTITION_SIGNOFF_JOBS)

release-top:
	signoff run signoff/ats_top.toml --release --out $(BUILD)/release/ats_top -j $(SIGNOFF_JOBS)

# README picture, reduced from the routed top's picture
README_IMAGE ?= doc/images/ats_top_routed.png
readme-image: final-image-top
	magick $(BUILD)/ats_top/ats_top_routed.png -resize 800x -colors 32 PNG8:$(README_IMAGE)

# Specification pictures, reduced from the routed partitions' pictures. Each
# fits a 600 px square, since u_elig stands 2.7 times as high as it is wide.
.PHONY: partition-images
partition-images: images-slice images-elig
	magick $(BUILD)/ats_slice/images/11_final.png -resize 600x600 -colors 32 PNG8:doc/images/ats_slice_routed.png
	magick $(BUILD)/ats_elig/images/11_final.png -resize 600x600 -colors 32 PNG8:doc/images/ats_elig_routed.png
