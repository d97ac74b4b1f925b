FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
KIT_DIR ?= $(BUILD)/kit
THREADS ?= 4
ROUTE_THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout

include $(FLOW_DIR)/spares.mk
include $(FLOW_DIR)/tsg_source.mk
include $(FLOW_DIR)/kohala_tsg.mk
include $(FLOW_DIR)/fill.mk

# LIBRARIES
PDK_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF = $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_GDS = $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
CELL_LEF = $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_LIBS = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_DIR)/$(SRAM)_slow_1p08V_125C.lib
TYP_LIBS = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(KIT_DIR)/$(SRAM)_typ_1p20V_25C.lib
FAST_LIBS = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT_DIR)/$(SRAM)_fast_1p32V_m55C.lib
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export TECH_LEF CELL_LEF FLOW_DIR THREADS RCX_RULES

# The layout tool runs each stage as one script with the level's settings in its environment.
level_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $(foreach v,$(filter $(1)_%,$(.VARIABLES)),$(v:$(1)_%=%)='$($(v))')
run_stage = env $(call level_env,$(1)) STAGE=$(2) $(PNR) -exit -no_init -threads $(THREADS) \
            $(FLOW_DIR)/$(3) 2>&1 | tee $(BUILD)/$(1)/$(2)/$(2).log; test $${PIPESTATUS[0]} -eq 0

# From the clock tree on, a stage reads the slow and the fast libraries as corners of their own. A level
# with hardened blocks adds their timing views to each corner.
run_corner_stage = env $(call level_env,$(1)) STAGE=$(2) LIBS= \
                   SLOW_LIBS='$(or $($(1)_SLOW_LIBS),$(SLOW_LIBS))' FAST_LIBS='$(or $($(1)_FAST_LIBS),$(FAST_LIBS))' \
                   $(PNR) -exit -no_init -threads $(or $(4),$(THREADS)) $(FLOW_DIR)/$(3) 2>&1 | tee $(BUILD)/$(1)/$(2)/$(2).log; \
                   test $${PIPESTATUS[0]} -eq 0

SHELL = /bin/bash
STAGES = floorplan pdn place-global place groute cts route eco finish
.PHONY: $(foreach s,$(STAGES) abstract early-def pictures picture-routed check,tsg_source-$(s)) \
        $(foreach s,$(STAGES) early-def pictures picture-routed check,kohala_tsg-$(s)) \
        $(foreach level,tsg_source kohala_tsg,$(level)-picture-spares)

# STAGE INPUTS
# Each stage's output depends on its stamp alone, and the stamp on the content of the stage's inputs:
# its script with every Tcl file and SDC that it sources, the level's settings and libraries, and the
# databases that it reads.
STAMPS ?= $(BUILD)/stamps
stage_files = $(shell env $(call level_env,$(1)) FLOW_DIR=$(FLOW_DIR) tclsh scripts/stage_files.tcl $(FLOW_DIR)/$(2)) \
              $(if $(filter-out 0,$(.SHELLSTATUS)),$(error no input list for $(FLOW_DIR)/$(2)))
stage_inputs = $(call stage_files,$(1),$(2)) $(FLOW_DIR)/$(1).mk $(FLOW_DIR)/spares.mk $($(1)_LEFS) $($(1)_LIBS)
corner_libs = $(or $($(1)_SLOW_LIBS),$(SLOW_LIBS)) $(or $($(1)_FAST_LIBS),$(FAST_LIBS))

LAYOUT_STAMPS = $(foreach level,tsg_source kohala_tsg, \
                  $(addprefix $(STAMPS)/$(level)-,floorplan pdn place_global place groute cts route eco final gds picture)) \
                $(STAMPS)/tsg_source-abstract

$(LAYOUT_STAMPS): FORCE
	$(content_stamp)

# PARTITION
PART = $(BUILD)/tsg_source
tsg_source-floorplan: $(PART)/floorplan/floorplan.odb
tsg_source-pdn: $(PART)/pdn/pdn.odb
tsg_source-place-global: $(PART)/place_global/place_global.odb
tsg_source-place: $(PART)/place/place.odb
tsg_source-groute: $(PART)/groute/groute.odb
tsg_source-cts: $(PART)/cts/cts.odb
tsg_source-route: $(PART)/route/route.odb
tsg_source-eco: $(PART)/eco/eco.odb
tsg_source-finish: $(PART)/final/tsg_source.gds
tsg_source-abstract: $(PART)/abstract/tsg_source.lef

$(STAMPS)/tsg_source-floorplan: $(tsg_source_NETLIST) $(call stage_inputs,tsg_source,tsg_source/floorplan.tcl)
$(PART)/floorplan/floorplan.odb: $(STAMPS)/tsg_source-floorplan
	mkdir -p $(@D)
	$(call run_stage,tsg_source,floorplan,tsg_source/floorplan.tcl)

$(STAMPS)/tsg_source-pdn: $(PART)/floorplan/floorplan.odb $(call stage_inputs,tsg_source,tsg_source/pdn.tcl)
$(PART)/pdn/pdn.odb: $(STAMPS)/tsg_source-pdn
	mkdir -p $(@D)
	$(call run_stage,tsg_source,pdn,tsg_source/pdn.tcl)

$(STAMPS)/tsg_source-place_global: $(PART)/pdn/pdn.odb $(call stage_inputs,tsg_source,place_global.tcl)
$(PART)/place_global/place_global.odb: $(STAMPS)/tsg_source-place_global
	mkdir -p $(@D)
	$(call run_stage,tsg_source,place_global,place_global.tcl)

$(STAMPS)/tsg_source-place: $(PART)/place_global/place_global.odb $(call stage_inputs,tsg_source,place.tcl)
$(PART)/place/place.odb: $(STAMPS)/tsg_source-place
	mkdir -p $(@D)
	$(call run_stage,tsg_source,place,place.tcl)

$(STAMPS)/tsg_source-groute: $(PART)/place/place.odb $(call stage_inputs,tsg_source,groute.tcl)
$(PART)/groute/groute.odb: $(STAMPS)/tsg_source-groute
	mkdir -p $(@D)
	$(call run_stage,tsg_source,groute,groute.tcl)

$(STAMPS)/tsg_source-cts: $(PART)/place/place.odb $(call stage_inputs,tsg_source,cts.tcl) $(call corner_libs,tsg_source)
$(PART)/cts/cts.odb: $(STAMPS)/tsg_source-cts
	mkdir -p $(@D)
	$(call run_corner_stage,tsg_source,cts,cts.tcl)

$(STAMPS)/tsg_source-route: $(PART)/cts/cts.odb $(call stage_inputs,tsg_source,route.tcl) $(call corner_libs,tsg_source)
$(PART)/route/route.odb: $(STAMPS)/tsg_source-route
	mkdir -p $(@D)
	$(call run_corner_stage,tsg_source,route,route.tcl,$(ROUTE_THREADS))

# The ECO mends the last misses on the routed database, or passes it on unchanged.
$(STAMPS)/tsg_source-eco: $(PART)/route/route.odb $(call stage_inputs,tsg_source,eco.tcl) $(call corner_libs,tsg_source)
$(PART)/eco/eco.odb: $(STAMPS)/tsg_source-eco
	mkdir -p $(@D)
	$(call run_corner_stage,tsg_source,eco,eco.tcl,$(ROUTE_THREADS))

$(STAMPS)/tsg_source-final: $(PART)/eco/eco.odb $(call stage_inputs,tsg_source,finish.tcl) $(call corner_libs,tsg_source)
$(PART)/final/tsg_source.def: $(STAMPS)/tsg_source-final
	mkdir -p $(@D)
	$(call run_corner_stage,tsg_source,final,finish.tcl)

$(PART)/final/final.odb: $(PART)/final/tsg_source.def ;

# The GDS is streamed from the final DEF with the cells' and the SRAM's own layouts, and filled after.
$(STAMPS)/tsg_source-gds: $(PART)/final/tsg_source.def $(FLOW_DIR)/merge_gds.py $(tsg_source_LEFS) $(CELL_GDS) $(KIT_DIR)/$(SRAM).gds
$(PART)/final/tsg_source_unfilled.gds: $(STAMPS)/tsg_source-gds
	DEF=$(PART)/final/tsg_source.def GDS=$@.part TOP=tsg_source LEFS='$(tsg_source_LEFS)' CELL_GDS='$(CELL_GDS) $(KIT_DIR)/$(SRAM).gds' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py > $(PART)/final/merge_gds.log 2>&1 || { tail -20 $(PART)/final/merge_gds.log; exit 1; }
	mv $@.part $@

# ABSTRACT
# Each corner's timing view is written in a session of its own, so that no view takes another
# corner's delays. The views are timed without the input driving cell, which would otherwise be
# counted into every arc and again by the top's own drivers.
ABSTRACT_SDC = $(PART)/abstract/sdc/$(notdir $(tsg_source_SDC))
abstract_corner = env $(call level_env,tsg_source) STAGE=abstract SDC=$(ABSTRACT_SDC) CORNER=$(1) LIBS='$(2)' \
                  $(PNR) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/tsg_source/abstract.tcl > $(PART)/abstract/abstract_$(1).log 2>&1 \
                  || { tail -20 $(PART)/abstract/abstract_$(1).log; exit 1; }

$(STAMPS)/tsg_source-abstract: $(PART)/final/final.odb $(call stage_inputs,tsg_source,tsg_source/abstract.tcl) $(TYP_LIBS) $(FAST_LIBS)
$(PART)/abstract/tsg_source.lef: $(STAMPS)/tsg_source-abstract
	mkdir -p $(dir $(ABSTRACT_SDC))
	for sdc in $(wildcard constraints/tsg_source_*.sdc); do grep -v '^set_driving_cell' $$sdc > $(dir $(ABSTRACT_SDC))$$(basename $$sdc); done
	$(call abstract_corner,slow,$(SLOW_LIBS))
	$(call abstract_corner,typ,$(TYP_LIBS))
	$(call abstract_corner,fast,$(FAST_LIBS))

$(addprefix $(PART)/abstract/tsg_source_,slow.lib typ.lib fast.lib): $(PART)/abstract/tsg_source.lef ;

# Routed picture for the README
$(STAMPS)/tsg_source-picture: $(PART)/final/tsg_source.def $(call stage_files,tsg_source,tsg_source/picture_routed.tcl) $(tsg_source_LEFS)
$(PART)/pictures/tsg_source_routed.png: $(STAMPS)/tsg_source-picture
	mkdir -p $(@D)
	env $(call level_env,tsg_source) PICTURE_DEF=$(PART)/final/tsg_source.def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/tsg_source/picture_routed.tcl > $(@D)/picture_routed.log 2>&1

tsg_source-picture-routed: $(PART)/pictures/tsg_source_routed.png

# TOP
# The partition comes in through its abstract and timing views, and its GDS at the merge.
TOP = $(BUILD)/kohala_tsg
kohala_tsg-floorplan: $(TOP)/floorplan/floorplan.odb
kohala_tsg-pdn: $(TOP)/pdn/pdn.odb
kohala_tsg-place-global: $(TOP)/place_global/place_global.odb
kohala_tsg-place: $(TOP)/place/place.odb
kohala_tsg-groute: $(TOP)/groute/groute.odb
kohala_tsg-cts: $(TOP)/cts/cts.odb
kohala_tsg-route: $(TOP)/route/route.odb
kohala_tsg-eco: $(TOP)/eco/eco.odb
kohala_tsg-finish: $(TOP)/final/kohala_tsg.gds

$(STAMPS)/kohala_tsg-floorplan: $(kohala_tsg_NETLIST) $(call stage_inputs,kohala_tsg,kohala_tsg/floorplan.tcl)
$(TOP)/floorplan/floorplan.odb: $(STAMPS)/kohala_tsg-floorplan
	mkdir -p $(@D)
	$(call run_stage,kohala_tsg,floorplan,kohala_tsg/floorplan.tcl)

$(STAMPS)/kohala_tsg-pdn: $(TOP)/floorplan/floorplan.odb $(call stage_inputs,kohala_tsg,kohala_tsg/pdn.tcl)
$(TOP)/pdn/pdn.odb: $(STAMPS)/kohala_tsg-pdn
	mkdir -p $(@D)
	$(call run_stage,kohala_tsg,pdn,kohala_tsg/pdn.tcl)

$(STAMPS)/kohala_tsg-place_global: $(TOP)/pdn/pdn.odb $(call stage_inputs,kohala_tsg,place_global.tcl)
$(TOP)/place_global/place_global.odb: $(STAMPS)/kohala_tsg-place_global
	mkdir -p $(@D)
	$(call run_stage,kohala_tsg,place_global,place_global.tcl)

$(STAMPS)/kohala_tsg-place: $(TOP)/place_global/place_global.odb $(call stage_inputs,kohala_tsg,place.tcl)
$(TOP)/place/place.odb: $(STAMPS)/kohala_tsg-place
	mkdir -p $(@D)
	$(call run_stage,kohala_tsg,place,place.tcl)

$(STAMPS)/kohala_tsg-groute: $(TOP)/place/place.odb $(call stage_inputs,kohala_tsg,groute.tcl)
$(TOP)/groute/groute.odb: $(STAMPS)/kohala_tsg-groute
	mkdir -p $(@D)
	$(call run_stage,kohala_tsg,groute,groute.tcl)

$(STAMPS)/kohala_tsg-cts: $(TOP)/place/place.odb $(call stage_inputs,kohala_tsg,cts.tcl) $(call corner_libs,kohala_tsg)
$(TOP)/cts/cts.odb: $(STAMPS)/kohala_tsg-cts
	mkdir -p $(@D)
	$(call run_corner_stage,kohala_tsg,cts,cts.tcl)

$(STAMPS)/kohala_tsg-route: $(TOP)/cts/cts.odb $(call stage_inputs,kohala_tsg,route.tcl) $(call corner_libs,kohala_tsg)
$(TOP)/route/route.odb: $(STAMPS)/kohala_tsg-route
	mkdir -p $(@D)
	$(call run_corner_stage,kohala_tsg,route,route.tcl,$(ROUTE_THREADS))

$(STAMPS)/kohala_tsg-eco: $(TOP)/route/route.odb $(call stage_inputs,kohala_tsg,eco.tcl) $(call corner_libs,kohala_tsg)
$(TOP)/eco/eco.odb: $(STAMPS)/kohala_tsg-eco
	mkdir -p $(@D)
	$(call run_corner_stage,kohala_tsg,eco,eco.tcl,$(ROUTE_THREADS))

$(STAMPS)/kohala_tsg-final: $(TOP)/eco/eco.odb $(call stage_inputs,kohala_tsg,finish.tcl) $(call corner_libs,kohala_tsg)
$(TOP)/final/kohala_tsg.def: $(STAMPS)/kohala_tsg-final
	mkdir -p $(@D)
	$(call run_corner_stage,kohala_tsg,final,finish.tcl)

# The top's GDS takes the partition's own filled GDS beside the cells' and the SRAM's layouts.
$(STAMPS)/kohala_tsg-gds: $(TOP)/final/kohala_tsg.def $(PART)/final/tsg_source.gds $(FLOW_DIR)/merge_gds.py $(kohala_tsg_LEFS) \
                          $(CELL_GDS) $(KIT_DIR)/$(SRAM).gds
$(TOP)/final/kohala_tsg_unfilled.gds: $(STAMPS)/kohala_tsg-gds
	DEF=$(TOP)/final/kohala_tsg.def GDS=$@.part TOP=kohala_tsg LEFS='$(kohala_tsg_LEFS)' CELL_GDS='$(CELL_GDS) $(KIT_DIR)/$(SRAM).gds $(PART)/final/tsg_source.gds' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py > $(TOP)/final/merge_gds.log 2>&1 || { tail -20 $(TOP)/final/merge_gds.log; exit 1; }
	mv $@.part $@

# Routed picture for the README
$(STAMPS)/kohala_tsg-picture: $(TOP)/final/kohala_tsg.def $(call stage_files,kohala_tsg,kohala_tsg/picture_routed.tcl) $(kohala_tsg_LEFS)
$(TOP)/pictures/kohala_tsg_routed.png: $(STAMPS)/kohala_tsg-picture
	mkdir -p $(@D)
	env $(call level_env,kohala_tsg) PICTURE_DEF=$(TOP)/final/kohala_tsg.def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/kohala_tsg/picture_routed.tcl > $(@D)/picture_routed.log 2>&1

kohala_tsg-picture-routed: $(TOP)/pictures/kohala_tsg_routed.png

# VIEWS FOR SIGN-OFF AND REVIEW
# The early sign-off run and the pictures read DEF, because only the layout tool reads its own database.
define view_rules
$(1)-early-def: $(BUILD)/$(1)/place/place.odb
	mkdir -p $(BUILD)/$(1)/early
	$$(call run_stage,$(1),early,write_def.tcl)

$(1)-pictures: $(1)-early-def
	mkdir -p $(BUILD)/$(1)/pictures
	env $$(call level_env,$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  $(FLOW_DIR)/picture.tcl > $(BUILD)/$(1)/pictures/pictures.log 2>&1

$(1)-picture-spares: $(1)-early-def
	mkdir -p $(BUILD)/$(1)/pictures
	env $$(call level_env,$(1)) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$$(or $$($(1)_PICTURE_WIDTH),800) \
	  $(OPENROAD) -gui -exit -no_init -threads $(THREADS) $(FLOW_DIR)/picture_spares.tcl > $(BUILD)/$(1)/pictures/picture_spares.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/pictures/picture_spares.log; exit 1; }

# Floorplan and scan targets, held on the placed design
$(1)-check: $(BUILD)/$(1)/place/place.odb
	env $$(call level_env,$(1)) $(PNR) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
endef
$(foreach level,tsg_source kohala_tsg,$(eval $(call view_rules,$(level))))
