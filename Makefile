export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 6
# threads of the partition's stages; the partition's releases were built at 8
GROUP_NUM_CORES ?= $(NUM_CORES)

STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
GROUP_RTL := $(call rtl_files,designs/tsd_group.json)
TOP_RTL := $(call rtl_files,design.json)

GROUP := build/tsd_group
TOP := build/tsd_top
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: all synth floorplan place abstract group-synth group-floorplan group-place group-abstract \
  group-cts group-route group-final group-views group-picture top-synth top-floorplan top-place top-cts top-route top-eco top-fix top-skew top-final top-views ci_place check_floorplan check-group check-top early FORCE

all: place abstract

synth: group-synth top-synth
floorplan: group-floorplan top-floorplan
place: group-place top-place
abstract: group-abstract

# one own stage: $(1) build folder, $(2) script, $(3) log name, $(4) threads if not NUM_CORES
openroad_stage = env TSD_BUILD=$(1) openroad -exit -no_init -threads $(or $(4),$(NUM_CORES)) -log $(1)/logs/$(3).log $(2)

# partition stages, in $(1), through placement
GROUP_COMMON := flow/common.tcl flow/wire_rc.tcl constraints/tsd_group_func.sdc
define group_flow
$(1)/1_synth.v: FORCE
	$(STAGE) $$@ $(GROUP_RTL) flow/tsd_group/config.mk flow/synth.sh -- env NUM_CORES=$(GROUP_NUM_CORES) flow/synth.sh tsd_group $(1) $(GROUP_RTL)

$(1)/2_1_floorplan.odb: $(1)/1_synth.v FORCE
	$(STAGE) $$@ $$< flow/common.tcl flow/wire_rc.tcl flow/tsd_group/floorplan.tcl -- \
	  $$(call openroad_stage,$(1),flow/tsd_group/floorplan.tcl,2_1_floorplan,$(GROUP_NUM_CORES))

$(1)/2_2_scan.odb: $(1)/2_1_floorplan.odb FORCE
	$(STAGE) $$@ $$< flow/common.tcl flow/wire_rc.tcl flow/tsd_group/scan.tcl -- \
	  $$(call openroad_stage,$(1),flow/tsd_group/scan.tcl,2_2_scan,$(GROUP_NUM_CORES))

$(1)/2_3_pdn.odb: $(1)/2_2_scan.odb FORCE
	$(STAGE) $$@ $$< flow/common.tcl flow/wire_rc.tcl flow/tsd_group/pdn.tcl -- \
	  $$(call openroad_stage,$(1),flow/tsd_group/pdn.tcl,2_3_pdn,$(GROUP_NUM_CORES))

$(1)/3_place.odb: $(1)/2_3_pdn.odb FORCE
	$(STAGE) $$@ $$< $(GROUP_COMMON) flow/tsd_group/place.tcl flow/scan_chains.tcl flow/timing.tcl =$(2) -- \
	  env $(2) $$(call openroad_stage,$(1),flow/tsd_group/place.tcl,3_place,$(GROUP_NUM_CORES))
endef

$(eval $(call group_flow,$(GROUP),TSD_PLACE=full))
$(eval $(call group_flow,$(GROUP)/ci,TSD_PLACE=global))

group-synth: $(GROUP)/1_synth.v
group-floorplan: $(GROUP)/2_3_pdn.odb
group-place: $(GROUP)/3_place.odb

# partition clock tree, routing and final database
GROUP_LATE := $(GROUP_COMMON) flow/timing.tcl flow/clock_tree.tcl flow/tsd_group/shift_hold.tcl
$(GROUP)/4_cts.odb: $(GROUP)/3_place.odb FORCE
	$(STAGE) $@ $< $(GROUP_LATE) flow/tsd_group/cts.tcl -- \
	  $(call openroad_stage,$(GROUP),flow/tsd_group/cts.tcl,4_cts,$(GROUP_NUM_CORES))

$(GROUP)/5_1_grt.odb: $(GROUP)/4_cts.odb FORCE
	$(STAGE) $@ $< $(GROUP_LATE) flow/tsd_group/grt.tcl -- \
	  $(call openroad_stage,$(GROUP),flow/tsd_group/grt.tcl,5_1_grt,$(GROUP_NUM_CORES))

$(GROUP)/5_2_route.odb: $(GROUP)/5_1_grt.odb FORCE
	$(STAGE) $@ $< $(GROUP_LATE) flow/tsd_group/route.tcl -- \
	  $(call openroad_stage,$(GROUP),flow/tsd_group/route.tcl,5_2_route,$(GROUP_NUM_CORES))

$(GROUP)/6_final.odb: $(GROUP)/5_2_route.odb FORCE
	$(STAGE) $@ $< $(GROUP_LATE) flow/tsd_group/final.tcl -- \
	  $(call openroad_stage,$(GROUP),flow/tsd_group/final.tcl,6_final,$(GROUP_NUM_CORES))
$(GROUP)/6_final.def $(GROUP)/6_final.v $(GROUP)/6_final.spef $(GROUP)/6_final_slow.spef $(GROUP)/6_final_fast.spef: $(GROUP)/6_final.odb

$(GROUP)/6_final.gds: $(GROUP)/6_final.odb FORCE
	$(STAGE) $@ $< flow/gds.sh -- flow/gds.sh $(GROUP) tsd_group

group-cts: $(GROUP)/4_cts.odb
group-route: $(GROUP)/5_2_route.odb
group-final: $(GROUP)/6_final.odb $(GROUP)/6_final.gds

# partition views for the top, from the routed database, each corner in its own session
GROUP_VIEWS := $(GROUP)/tsd_group.lef $(GROUP)/tsd_group_slow.lib $(GROUP)/tsd_group_typ.lib $(GROUP)/tsd_group_fast.lib
$(GROUP)/tsd_group_%.lib: $(GROUP)/6_final.odb FORCE
	$(STAGE) $@ $< flow/tsd_group/abstract.tcl constraints/tsd_group_func.sdc scripts/check_view_arcs.py -- \
	  env TSD_CORNER=$* $(call openroad_stage,$(GROUP),flow/tsd_group/abstract.tcl,7_abstract_$*,$(GROUP_NUM_CORES))
$(GROUP)/tsd_group.lef: $(GROUP)/tsd_group_typ.lib
group-abstract: $(GROUP_VIEWS)

# hand-off: layout, abstract, timing views, netlist, parasitics and both modes' constraints
$(GROUP)/tsd_group_func.sdc $(GROUP)/tsd_group_shift.sdc: $(GROUP)/%: constraints/%
	mkdir -p $(@D) && cp $< $@
group-views: $(GROUP_VIEWS) $(GROUP)/6_final.gds $(GROUP)/6_final.v $(GROUP)/6_final.spef \
  $(GROUP)/tsd_group_func.sdc $(GROUP)/tsd_group_shift.sdc

# the picture in the documents, from the routed partition
group-picture: $(GROUP)/6_final.gds
	klayout -zz -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd out=doc/images/tsd_group.png -rd width=300 -r scripts/layout_picture.py

# top stages, in $(1), through placement, on the partition's abstract
TOP_COMMON := flow/common.tcl flow/wire_rc.tcl constraints/tsd_top_func.sdc flow/tsd_top/flow_bounds.tcl
TOP_VIEWS := $(SRAM_DIR)/lef/$(SRAM).lef $(GROUP)/tsd_group.lef
TOP_ENV := TSD_LEFS="$(TOP_VIEWS)" \
  TSD_SLOW_LIBS="$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(GROUP)/tsd_group_slow.lib" \
  TSD_FAST_LIBS="$(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(GROUP)/tsd_group_fast.lib"
define top_flow
$(1)/1_synth.v: FORCE
	$(STAGE) $$@ $(TOP_RTL) flow/tsd_top/config.mk flow/tsd_top/canonicalize.tcl flow/synth.sh -- \
	  flow/synth.sh tsd_top $(1) $(TOP_RTL)

$(1)/2_1_floorplan.odb: $(1)/1_synth.v $(GROUP_VIEWS) FORCE
	$(STAGE) $$@ $$< $(GROUP_VIEWS) flow/common.tcl flow/wire_rc.tcl flow/tsd_top/floorplan.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/floorplan.tcl,2_1_floorplan)

$(1)/2_2_scan.odb: $(1)/2_1_floorplan.odb FORCE
	$(STAGE) $$@ $$< flow/common.tcl flow/wire_rc.tcl flow/tsd_top/scan.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/scan.tcl,2_2_scan)

$(1)/2_3_pdn.odb: $(1)/2_2_scan.odb FORCE
	$(STAGE) $$@ $$< flow/common.tcl flow/wire_rc.tcl flow/tsd_top/pdn.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/pdn.tcl,2_3_pdn)

$(1)/3_place.odb: $(1)/2_3_pdn.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/place.tcl flow/scan_chains.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) TSD_PLACE=full $$(call openroad_stage,$(1),flow/tsd_top/place.tcl,3_place)

$(1)/4_cts.odb: $(1)/3_place.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/cts.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/cts.tcl,4_cts)

$(1)/4_2_shift.odb: $(1)/4_cts.odb FORCE
	$(STAGE) $$@ $$< flow/common.tcl flow/wire_rc.tcl constraints/tsd_top_shift.sdc flow/tsd_top/shift.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/shift.tcl,4_2_shift)

$(1)/5_1_grt.odb: $(1)/4_2_shift.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/grt.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/grt.tcl,5_1_grt)

$(1)/5_2_route.odb: $(1)/5_1_grt.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/routing.tcl flow/tsd_top/route.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/route.tcl,5_2_route)

$(1)/5_3_eco.odb: $(1)/5_2_route.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/routing.tcl flow/tsd_top/eco.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/eco.tcl,5_3_eco)

$(1)/5_4_fix.odb: $(1)/5_3_eco.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/routing.tcl flow/tsd_top/fix.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/fix.tcl,5_4_fix)

$(1)/5_5_skew.odb: $(1)/5_4_fix.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/routing.tcl flow/tsd_top/skew.tcl flow/timing.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/skew.tcl,5_5_skew)

$(1)/6_final.odb: $(1)/5_5_skew.odb FORCE
	$(STAGE) $$@ $$< $(TOP_COMMON) flow/tsd_top/routing.tcl flow/tsd_top/final.tcl -- \
	  env $(TOP_ENV) $$(call openroad_stage,$(1),flow/tsd_top/final.tcl,6_final)
$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef $(1)/6_final_slow.spef $(1)/6_final_fast.spef: $(1)/6_final.odb

$(1)/6_final.gds: $(1)/6_final.odb $(GROUP)/6_final.gds FORCE
	$(STAGE) $$@ $$< $(GROUP)/tsd_group.lef $(GROUP)/6_final.gds flow/tsd_top/gds.sh -- \
	  flow/tsd_top/gds.sh $(1) $(GROUP)/tsd_group.lef $(GROUP)/6_final.gds
endef

$(eval $(call top_flow,$(TOP)))

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
top-eco: $(TOP)/5_3_eco.odb
top-fix: $(TOP)/5_4_fix.odb
top-skew: $(TOP)/5_5_skew.odb

# top hand-off: layout, abstract, timing views, netlist, parasitics and both modes' constraints
TOP_HANDOFF := $(TOP)/tsd_top.lef $(TOP)/tsd_top_slow.lib $(TOP)/tsd_top_typ.lib $(TOP)/tsd_top_fast.lib
$(TOP)/tsd_top_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/6_final_slow.spef $(TOP)/6_final_fast.spef FORCE
	$(STAGE) $@ $< flow/tsd_top/views.tcl constraints/tsd_top_func.sdc scripts/check_view_arcs.py $(GROUP_VIEWS) \
	  $(TOP)/6_final.spef $(TOP)/6_final_slow.spef $(TOP)/6_final_fast.spef -- \
	  env $(TOP_ENV) TSD_GROUP_VIEWS=$(GROUP) TSD_CORNER=$* \
	  $(call openroad_stage,$(TOP),flow/tsd_top/views.tcl,7_views_$*)
$(TOP)/tsd_top.lef: $(TOP)/tsd_top_typ.lib
$(TOP)/tsd_top_func.sdc $(TOP)/tsd_top_shift.sdc: $(TOP)/%: constraints/%
	mkdir -p $(@D) && cp $< $@
top-views: $(TOP_HANDOFF) $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef \
  $(TOP)/tsd_top_func.sdc $(TOP)/tsd_top_shift.sdc

$(TOP)/ci/1_synth.v: FORCE
	$(STAGE) $@ $(TOP_RTL) flow/tsd_top/config.mk flow/tsd_top/canonicalize.tcl flow/synth.sh -- \
	  flow/synth.sh tsd_top $(TOP)/ci $(TOP_RTL)

# continuous integration: partition through global placement, top synthesis
ci_place: $(GROUP)/ci/3_place.odb $(TOP)/ci/1_synth.v
	for mode in func shift; do \
	  TSD_BUILD=$(GROUP)/ci TSD_SDC=constraints/tsd_group_$$mode.sdc \
	    $(OPENROAD) -log $(GROUP)/ci/logs/ci_checks_$$mode.log flow/ci_checks.tcl || exit 1; \
	done

check_floorplan: $(GROUP)/ci/3_place.odb
	TSD_BUILD=$(GROUP)/ci $(OPENROAD) -log $(GROUP)/ci/logs/check_floorplan.log scripts/check_floorplan.tcl

# the same checks on the main builds of both levels
check-group: $(GROUP)/3_place.odb
	TSD_BUILD=$(GROUP) $(OPENROAD) -log $(GROUP)/logs/check_floorplan.log scripts/check_floorplan.tcl
check-top: $(TOP)/3_place.odb
	env $(TOP_ENV) TSD_BUILD=$(TOP) $(OPENROAD) -log $(TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl

# constraints and taps before routing, each level into its own folder
early: $(GROUP)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/tsd_group.toml --early $(GROUP)/3_place.odb --out build/signoff_early_group
	signoff run signoff/tsd_top.toml --early $(TOP)/3_place.odb --out build/signoff_early_top

# scan shift through every chain of the placed netlists, and the reset in four states
.PHONY: scan_sim four_state
scan_sim:
	scripts/scan_shift_sim.sh
four_state:
	scripts/four_state_sim.sh

# every level to GDS, then the sign-off command on each level and the own checks;
# every step runs, and the target fails at the end if any failed. Each level's
# sign-off records its exit status, so that with make -j2 the partition's runs
# while the top is built, on cores of its own.
.PHONY: signoff signoff-group signoff-top
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
GROUP_SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
signoff-group: group-views
	rm -f build/signoff_group.rc; \
	signoff run signoff/tsd_group.toml -j $(GROUP_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff_group; echo $$? > build/signoff_group.rc
signoff-top: top-views
	rm -f build/signoff_top.rc; \
	signoff run signoff/tsd_top.toml $(SIGNOFF_FLAGS) --out build/signoff_top; echo $$? > build/signoff_top.rc
signoff: signoff-group signoff-top
	status=0; \
	for level in group top; do \
	  test "$$(cat build/signoff_$$level.rc 2>/dev/null)" = 0 || { echo "signoff: tsd_$$level did not pass"; status=1; }; \
	done; \
	scripts/scan_shift_sim.sh || status=1; \
	scripts/four_state_sim.sh || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  TSD_MODE=$$mode TSD_CORNER=$$corner sta -exit scripts/flat_timing.tcl \
	    > build/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	done; done; \
	for corner in slow fast; do \
	  TSD_CORNER=$$corner sta -exit scripts/clock_report.tcl > build/clock_$${corner}.log 2>&1 || status=1; \
	done; \
	exit $$status

# hand-off views of both levels in build/views/LEVEL: layout, abstract,
# Liberty per corner, netlist, parasitics, and stand-alone constraints per
# mode and corner, whose port budgets are plain numbers from the routed database
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
.PHONY: views views-table picture handoff-check

# $(1) level, $(2) its build folder, $(3) further inputs of its constraints
define level_views
$(VIEWS)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(@D) && cp $$< $$@
$(VIEWS)/$(1)/$(1).lef: $(2)/$(1).lef
	mkdir -p $$(@D) && cp $$< $$@
$(VIEWS)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	mkdir -p $$(@D) && cp $$< $$@
$(VIEWS)/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p $$(@D) && cp $$< $$@
$(VIEWS)/$(1)/$(1)_typ.spef: $(2)/6_final.spef
	mkdir -p $$(@D) && cp $$< $$@
$(VIEWS)/$(1)/$(1)_slow.spef: $(2)/6_final_slow.spef
	mkdir -p $$(@D) && cp $$< $$@
$(VIEWS)/$(1)/$(1)_fast.spef: $(2)/6_final_fast.spef
	mkdir -p $$(@D) && cp $$< $$@
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(1),$(2),$(mode),$(corner),$(3)))))
views: $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).sdc))
endef

corner_spef = $(if $(filter typ,$(1)),6_final.spef,6_final_$(1).spef)

# $(1) level, $(2) build folder, $(3) mode, $(4) corner, $(5) further inputs
define handoff_sdc
$(VIEWS)/$(1)/$(1)_$(3)_$(4).sdc: $(2)/6_final.odb $(2)/$(call corner_spef,$(4)) constraints/$(1)_$(3).sdc scripts/handoff_sdc.tcl $(5)
	mkdir -p $(VIEWS)/$(1)/logs
	env TSD_LEVEL=$(1) TSD_MODE=$(3) TSD_CORNER=$(4) TSD_BUILD=$(2) TSD_SPEF=$(2)/$(call corner_spef,$(4)) \
	  TSD_SDC=constraints/$(1)_$(3).sdc TSD_GROUP_VIEWS=$(GROUP) TSD_HANDOFF=$$@ \
	  $(OPENROAD) -log $(VIEWS)/$(1)/logs/sdc_$(3)_$(4).log scripts/handoff_sdc.tcl
endef

$(eval $(call level_views,tsd_group,$(GROUP),))
$(eval $(call level_views,tsd_top,$(TOP),$(GROUP)/tsd_group_slow.lib $(GROUP)/tsd_group_typ.lib $(GROUP)/tsd_group_fast.lib))

# the hand-off constraints timed against the levels' own at both corners
handoff-check: $(GROUP)/6_final.odb $(GROUP)/6_final.spef $(TOP)/6_final.odb $(TOP)/6_final.spef $(GROUP_VIEWS)
	scripts/handoff_check.py tsd_group $(GROUP) $(VIEWS)/check/tsd_group
	scripts/handoff_check.py tsd_top $(TOP) $(VIEWS)/check/tsd_top --group-views $(GROUP)

# sizes and checksums of the handed-over files
RELEASE ?= 1.1
views-table: views
	scripts/views_table.py $(VIEWS) "Hand-off views of release $(RELEASE)" runs/views_$(subst .,_,$(RELEASE)).rst

# the top's picture in the documents
picture: $(TOP)/6_final.gds
	klayout -zz -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd out=doc/images/tsd_top.png -rd height=640 -r scripts/top_picture.py
