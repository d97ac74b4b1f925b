# HAND-OFF VIEWS
# Written from the final databases of both levels into build/handoff/LEVEL. Every level gets its GDS,
# LEF abstract, netlist with scan and with supply pins, and for each corner a Liberty, a SPEF and an
# SDC of each mode that reads without the sign-off install.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
PYTHON_EXE ?= python3
.PHONY: handoff $(addprefix handoff-,$(LEVELS))

handoff_modes = $(filter-out common,$(patsubst constraints/$1_%.sdc,%,$(wildcard constraints/$1_*.sdc)))
handoff_main_mode = $(patsubst constraints/$1_%.sdc,%,$($1_SDC))
handoff_block = $($1_PARTITION_MASTER)

final_dir = $(BUILD)/$1/final

# A level with hardened blocks reads their timing views at the same corner.
corner_libs = $(if $(filter slow,$2),$(SLOW_LIBS),$(if $(filter typ,$2),$(TYP_LIBS),$(FAST_LIBS))) \
              $(if $(call handoff_block,$1),$(BUILD)/$(call handoff_block,$1)/abstract/$(call handoff_block,$1)_$2.lib)
block_views = $(if $(call handoff_block,$1),$(BUILD)/$(call handoff_block,$1)/abstract/$(call handoff_block,$1).lef)

# $(call handoff_session,LEVEL,CORNER,SDC,ENVIRONMENT,LOG)
handoff_session = env DESIGN=$1 CORNER=$2 DATABASE=$(call final_dir,$1)/final.odb LIBS='$(call corner_libs,$1,$2)' SDC=$3 $4 \
                  $(PNR) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/handoff_corner.tcl > $(HANDOFF)/$1/work/$5.log 2>&1 \
                  || { tail -20 $(HANDOFF)/$1/work/$5.log; exit 1; }

define handoff_rules
HANDOFF_VIEWS_$1 = $(addprefix $(HANDOFF)/$1/$1,.gds .lef .v _power.v \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
                       $(foreach mode,$(call handoff_modes,$1),_$(mode)_$(corner).sdc)))
HANDOFF_ARRIVALS_$1 = $(foreach mode,$(call handoff_modes,$1),$(foreach corner,$(HANDOFF_CORNERS), \
                        $(HANDOFF)/$1/work/arrivals_$(mode)_$(corner).txt))
.SECONDARY: $$(HANDOFF_ARRIVALS_$1) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$1/work/$1_views_$(corner).sdc)
handoff-$1: $$(HANDOFF_VIEWS_$1)

# Netlists and layout, as the final stage wrote them
$(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_power.v: $(HANDOFF)/$1/%: $(call final_dir,$1)/$1.def
	mkdir -p $$(@D)
	cp $(call final_dir,$1)/$$* $$@

$(HANDOFF)/$1/$1.gds: $(call final_dir,$1)/$1.gds
	mkdir -p $$(@D)
	cp $$< $$@

# SDC BY MODE AND CORNER
# The mode's constraints are first written with no clock arrival, to time the routed clock trees at
# each corner, and then again with that corner's mean arrivals as numbers. The arrivals differ by
# about 1 ns between the slow and the fast corner, more than any one number could cover.
$(HANDOFF)/$1/work/$1_%_ideal.sdc: constraints/$1_%.sdc $(wildcard constraints/$1_common.sdc) $(FLOW_DIR)/handoff_sdc.tcl
	mkdir -p $$(@D)
	tclsh $(FLOW_DIR)/handoff_sdc.tcl $$< $$@

$(HANDOFF)/$1/work/arrivals_%.txt: $(call final_dir,$1)/$1.def $(call block_views,$1) $(FLOW_DIR)/handoff_corner.tcl \
                                   $(foreach mode,$(call handoff_modes,$1),$(HANDOFF)/$1/work/$1_$(mode)_ideal.sdc)
	$$(call handoff_session,$1,$$(lastword $$(subst _, ,$$*)),$(HANDOFF)/$1/work/$1_$$(firstword $$(subst _, ,$$*))_ideal.sdc,ARRIVALS=$$@,arrivals_$$*)

$(HANDOFF)/$1/$1_%.sdc: $(HANDOFF)/$1/work/arrivals_%.txt $(wildcard constraints/$1_*.sdc) $(FLOW_DIR)/handoff_sdc.tcl
	tclsh $(FLOW_DIR)/handoff_sdc.tcl constraints/$1_$$(firstword $$(subst _, ,$$*)).sdc $$@ $$<

# The timing views are written from the main mode's hand-off SDC without its driving cells, which
# would otherwise be counted into every arc and again by the chip's own drivers.
$(HANDOFF)/$1/work/$1_views_%.sdc: $(HANDOFF)/$1/$1_$(call handoff_main_mode,$1)_%.sdc
	grep -v '^set_driving_cell' $$< > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(addprefix handoff-,$(LEVELS))
	@echo "handoff: views of $(LEVELS) in $(HANDOFF) at $$(git rev-parse --short HEAD)"
	@ls -l $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(level)))

# PARTITION
# Its abstract stage already writes the LEF and one timing view a corner, each in a session of its
# own, and the top's layout reads those same files.
$(HANDOFF)/tsg_source/tsg_source.lef: $(PART)/abstract/tsg_source.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tsg_source/tsg_source_%.lib: $(PART)/abstract/tsg_source.lef
	mkdir -p $(@D)
	cp $(PART)/abstract/tsg_source_$*.lib $@

# The kit has one set of extraction rules, so each corner's SPEF comes from the same extraction and
# names its corner.
$(HANDOFF)/tsg_source/tsg_source_%.spef: $(PART)/final/tsg_source.def $(HANDOFF)/tsg_source/work/tsg_source_views_%.sdc \
                                         $(FLOW_DIR)/handoff_corner.tcl
	$(call handoff_session,tsg_source,$*,$(HANDOFF)/tsg_source/work/tsg_source_views_$*.sdc,SPEF=$@,views_$*)

# TOP
$(HANDOFF)/kohala_tsg/kohala_tsg.lef: $(BUILD)/kohala_tsg/final/kohala_tsg.def $(FLOW_DIR)/handoff_lef.tcl
	mkdir -p $(@D)/work
	env $(call level_env,kohala_tsg) DATABASE=$(BUILD)/kohala_tsg/final/final.odb LEF=$@ $(PNR) -exit -no_init -threads $(THREADS) \
	  $(FLOW_DIR)/handoff_lef.tcl > $(@D)/work/lef.log 2>&1 || { tail -20 $(@D)/work/lef.log; exit 1; }

$(HANDOFF)/kohala_tsg/kohala_tsg_%.lib $(HANDOFF)/kohala_tsg/kohala_tsg_%.spef: $(BUILD)/kohala_tsg/final/kohala_tsg.def \
  $(HANDOFF)/kohala_tsg/work/kohala_tsg_views_%.sdc $(PART)/abstract/tsg_source.lef $(FLOW_DIR)/handoff_corner.tcl
	$(call handoff_session,kohala_tsg,$*,$(HANDOFF)/kohala_tsg/work/kohala_tsg_views_$*.sdc, \
	  SPEF=$(HANDOFF)/kohala_tsg/kohala_tsg_$*.spef LIBERTY=$(HANDOFF)/kohala_tsg/kohala_tsg_$*.lib,views_$*)

# CHECKS ON THE VIEWS
HANDOFF_CHECKS = $(BUILD)/checks/handoff
VIEW_CHECKS = check-lef-pins check-lef-pins-bad check-lef-pins-partition check-liberty check-liberty-bad check-1024-views check-1024-views-bad
.PHONY: handoff-checks $(VIEW_CHECKS)

# The top's abstract against the planned pin edges of the top's settings and the planned layers.
LEF_WEST_LAYERS = Metal2 Metal3 Metal4 Metal5
LEF_EAST_LAYERS = Metal2 Metal3 Metal4 Metal5
LEF_SOUTH_LAYERS = TopMetal1
LEF_NORTH_LAYERS = TopMetal1
LEF_SUPPLY_LAYERS = TopMetal2
LEF_PINS_ENV = DATABASE=$(BUILD)/kohala_tsg/final/final.odb WEST_PINS='$(kohala_tsg_WEST_PINS)' EAST_PINS='$(kohala_tsg_EAST_PINS)' \
               SOUTH_PINS='$(kohala_tsg_SOUTH_PINS)' NORTH_PINS='$(kohala_tsg_NORTH_PINS)' \
               WEST_LAYERS='$(LEF_WEST_LAYERS)' EAST_LAYERS='$(LEF_EAST_LAYERS)' SOUTH_LAYERS='$(LEF_SOUTH_LAYERS)' \
               NORTH_LAYERS='$(LEF_NORTH_LAYERS)' SUPPLY_LAYERS='$(LEF_SUPPLY_LAYERS)'
lef_pins_lines = grep -E '^LEF pins|CHK-005' $1

check-lef-pins: $(HANDOFF)/kohala_tsg/kohala_tsg.lef
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call layout_script,scripts/check_lef_pins.tcl,$(HANDOFF_CHECKS)/lef_pins.log,$(LEF_PINS_ENV) LEF=$<); \
	  status=$$?; $(call lef_pins_lines,$(HANDOFF_CHECKS)/lef_pins.log); test $$status -eq 0

# The top's abstract with dac_valid moved to the west edge and the ground pin dropped to TopMetal1.
check-lef-pins-bad: $(HANDOFF)/kohala_tsg/kohala_tsg.lef
	@mkdir -p $(HANDOFF_CHECKS)/bad
	python3 tests/cases/misplace_lef_pins.py $< $(HANDOFF_CHECKS)/bad/kohala_tsg.lef dac_valid VSS TopMetal1
	! $(call layout_script,scripts/check_lef_pins.tcl,$(HANDOFF_CHECKS)/bad/lef_pins.log,$(LEF_PINS_ENV) \
	  LEF=$(HANDOFF_CHECKS)/bad/kohala_tsg.lef)
	$(call lef_pins_lines,$(HANDOFF_CHECKS)/bad/lef_pins.log)
	grep -q 'pin dac_valid is on the west edge, planned east' $(HANDOFF_CHECKS)/bad/lef_pins.log
	grep -q 'supply pin VSS has a shape on TopMetal1' $(HANDOFF_CHECKS)/bad/lef_pins.log
	@echo "check-lef-pins-bad: the misplaced pins failed, as they must"

# The partition's abstract: every signal pin on the arm-facing edge (south in R0) in its pin layer,
# and the supply pins on TopMetal1.
LEF_PARTITION_ENV = DATABASE=$(PART)/final/final.odb WEST_PINS= EAST_PINS= SOUTH_PINS='*' NORTH_PINS= \
                    SOUTH_LAYERS='$(tsg_source_PIN_LAYER)' SUPPLY_LAYERS=TopMetal1

check-lef-pins-partition: $(HANDOFF)/tsg_source/tsg_source.lef
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call layout_script,scripts/check_lef_pins.tcl,$(HANDOFF_CHECKS)/lef_pins_partition.log,$(LEF_PARTITION_ENV) LEF=$<); \
	  status=$$?; $(call lef_pins_lines,$(HANDOFF_CHECKS)/lef_pins_partition.log); test $$status -eq 0

# The top's slow Liberty, instanced in a wrapper, against the routed top with its slow SPEF: the worst
# slack of every port check under the hand-off SDC of the main mode. The views' tables are linear
# between their index points, and they give each driver the pin's lumped capacitance in place of the
# routed net, so they can't match the layout exactly. At the SDC's drivers and loads the two differed
# by at most 9 ps. A tolerance of 20 ps leaves room for that, and is still well below what a view from
# another corner, another database or without parasitics moves.
LIBERTY_TOLERANCE = 0.020
LIBERTY_MODE = $(call handoff_main_mode,kohala_tsg)
LIBERTY_SDC = $(HANDOFF)/kohala_tsg/kohala_tsg_$(LIBERTY_MODE)_slow.sdc
LIBERTY_ENV = SDC=$(LIBERTY_SDC) WRAPPER=$(HANDOFF_CHECKS)/kohala_tsg_wrapper.v \
              TABLE=$(HANDOFF_CHECKS)/liberty_layout.txt TOLERANCE=$(LIBERTY_TOLERANCE) CELL_LIBS='$(SLOW_LIBS)'
liberty_lines = grep -E '^liberty check|CHK-004' $1

$(HANDOFF_CHECKS)/liberty_layout.txt: $(LIBERTY_SDC) $(HANDOFF)/kohala_tsg/kohala_tsg_slow.spef \
                                      scripts/check_liberty.tcl
	@mkdir -p $(@D)
	$(call layout_script,scripts/check_liberty.tcl,$(HANDOFF_CHECKS)/liberty_layout.log,$(LIBERTY_ENV) STEP=layout \
	  LIBS='$(call corner_libs,kohala_tsg,slow)' DATABASE=$(BUILD)/kohala_tsg/final/final.odb SPEF=$(HANDOFF)/kohala_tsg/kohala_tsg_slow.spef) \
	  || { tail -5 $(HANDOFF_CHECKS)/liberty_layout.log; exit 1; }
	$(call liberty_lines,$(HANDOFF_CHECKS)/liberty_layout.log)

check-liberty: $(HANDOFF_CHECKS)/liberty_layout.txt $(HANDOFF)/kohala_tsg/kohala_tsg_slow.lib
	@$(call layout_script,scripts/check_liberty.tcl,$(HANDOFF_CHECKS)/liberty.log,$(LIBERTY_ENV) STEP=model \
	  LIBERTY=$(HANDOFF)/kohala_tsg/kohala_tsg_slow.lib); status=$$?; $(call liberty_lines,$(HANDOFF_CHECKS)/liberty.log); \
	  test $$status -eq 0

# The same Liberty with the late clock-to-output arc of dac_valid made 50 ps slower.
check-liberty-bad: $(HANDOFF_CHECKS)/liberty_layout.txt $(HANDOFF)/kohala_tsg/kohala_tsg_slow.lib
	@mkdir -p $(HANDOFF_CHECKS)/bad
	python3 tests/cases/shift_liberty_arc.py $(HANDOFF)/kohala_tsg/kohala_tsg_slow.lib $(HANDOFF_CHECKS)/bad/kohala_tsg_slow.lib \
	  dac_valid 0.050
	! $(call layout_script,scripts/check_liberty.tcl,$(HANDOFF_CHECKS)/bad/liberty.log,$(LIBERTY_ENV) STEP=model \
	  LIBERTY=$(HANDOFF_CHECKS)/bad/kohala_tsg_slow.lib)
	$(call liberty_lines,$(HANDOFF_CHECKS)/bad/liberty.log)
	grep -q 'dac_valid late: .* -0.05' $(HANDOFF_CHECKS)/bad/liberty.log
	@echo "check-liberty-bad: the changed arc failed, as it must"

# Cell names of the withdrawn memory in the hand-off views of both levels: netlists by the netlist
# check, LEF, Liberty and GDS by their own readers.
VIEW_NETLISTS = $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level)_power.v)
VIEW_FILES = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.lef .gds \
               $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))

check-1024-views: $(VIEW_NETLISTS) $(VIEW_FILES)
	tclsh scripts/check_no_1024x64.tcl $(VIEW_NETLISTS)
	$(PYTHON_EXE) scripts/check_views_1024x64.py $(VIEW_FILES)

# A LEF and a Liberty that name the withdrawn macro, and the partition's GDS with its SRAM renamed to it.
check-1024-views-bad: $(HANDOFF)/tsg_source/tsg_source.gds
	@mkdir -p $(HANDOFF_CHECKS)/bad
	$(PYTHON_EXE) tests/cases/rename_gds_cell.py $< $(HANDOFF_CHECKS)/bad/tsg_source.gds $(SRAM) RM_IHPSG13_1P_1024x64_c2_bm_bist
	for view in tests/cases/abstract_1024x64.lef tests/cases/timing_1024x64.lib $(HANDOFF_CHECKS)/bad/tsg_source.gds; do \
	  $(PYTHON_EXE) scripts/check_views_1024x64.py $$view > $(HANDOFF_CHECKS)/bad/views_1024x64.log 2>&1; status=$$?; \
	  cat $(HANDOFF_CHECKS)/bad/views_1024x64.log; \
	  test $$status -ne 0 && grep -q ': cell .*1024x64' $(HANDOFF_CHECKS)/bad/views_1024x64.log || exit 1; \
	done
	@echo "check-1024-views-bad: each view with the withdrawn macro failed, as it must"

# Every check runs, whatever the ones before it gave.
handoff-checks:
	@failed=0; mkdir -p $(HANDOFF_CHECKS); \
	for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(HANDOFF_CHECKS)/$$check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "== $$check: $$result"; \
	done; \
	test $$failed -eq 0
