# RELEASE 1.5 METAL FIX
# The patches apply to a copy of the RTL and bench, and the fix is made on release 1.4's final top.
ECO2 = $(BUILD)/kohala_tsg-eco2
ECO2_SRC = $(ECO2)/src
ECO2_DESIGN = eco/kohala_tsg-eco2.json
ECO2_SOURCES = $(sort $(shell find rtl -name '*.sv')) tb/tb.sv
ECO2_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO2_RECORD = eco/release_1.4_layers.csv
ECO2_METALS = Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

# ECO SETTINGS
# Routing stays below TopMetal1, whose shapes and vias are held with TopMetal2's.
ECO2_SIGNAL_LAYERS = Metal2-Metal5
ECO2_HELD_LAYERS = TopMetal1 TopMetal2
ECO2_FANOUT_LIMIT = 8
ECO2_CLOCK_WINDOW = 0.15
ECO2_MAX_REROUTED = 150

.PHONY: eco2-src eco2-synth eco2-start-check eco2-layout eco2-masks eco2-base-bad equiv-eco2 bench-eco2 eco2-picture

# PATCHED SOURCES
$(STAMPS)/eco2-src: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	$(content_stamp)

$(ECO2_SRC)/.done: $(STAMPS)/eco2-src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tb
	cp -r rtl $(ECO2_SRC)/rtl
	cp tb/tb.sv $(ECO2_SRC)/tb/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/.done

# PATCHED SYNTHESIS
# The equivalence reference of the fixed top.
$(STAMPS)/eco2-synth: $(ECO2_SOURCES) eco/rtl.patch $(ECO2_DESIGN) $(wildcard constraints/kohala_tsg_*.sdc) \
                      tools/synth.tcl tools/tools.mk $(STDCELL_LIB) $(KIT_VIEWS) FORCE
	$(content_stamp)

$(ECO2)/synth/kohala_tsg.v: $(STAMPS)/eco2-synth | $(ECO2_SRC)/.done
	mkdir -p $(@D)
	tclsh scripts/design_files.tcl $(ECO2_DESIGN) > $(@D)/files.f
	$(call synthesize,kohala_tsg,$(@D),$(@D)/files.f)

eco2-synth: $(ECO2)/synth/kohala_tsg.v

# START AGAINST THE RECORD
# The rebuilt start must equal release 1.4's GDS on every layer before anything is changed.
layer_levels = kohala_tsg=$1 tsg_source=$(PART)/final/tsg_source.gds

$(ECO2)/start/layers.txt: $(TOP)/final/kohala_tsg.gds $(PART)/final/tsg_source.gds $(ECO2_RECORD) scripts/gds_layers.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_layers.py compare $(ECO2_RECORD) $(call layer_levels,$(TOP)/final/kohala_tsg.gds) > $@.part \
	  || { cat $@.part; echo "the rebuilt start differs from release 1.4's GDS"; exit 1; }
	mv $@.part $@

eco2-start-check: $(ECO2)/start/layers.txt

# One base shape moved in a copy of the start must stop the comparison.
eco2-base-bad: $(TOP)/final/kohala_tsg.gds
	mkdir -p $(ECO2)/base_bad
	$(PYTHON_EXE) tests/cases/move_base_shape.py $< $(ECO2)/base_bad/kohala_tsg.gds
	! $(PYTHON_EXE) scripts/gds_layers.py compare $(ECO2_RECORD) $(call layer_levels,$(ECO2)/base_bad/kohala_tsg.gds)
	@echo "eco2-base-bad: the moved base shape stopped the comparison, as it must"

# FIX
$(STAMPS)/kohala_tsg-eco2: $(TOP)/final/final.odb $(TOP)/final/kohala_tsg.spef $(ECO2)/start/layers.txt \
                           eco/metal_fix.tcl eco/eco2.mk $(FLOW_DIR)/corners.tcl $(kohala_tsg_TOOL_SETTINGS) \
                           $(FIX_ROUTING) $(kohala_tsg_SDC) $(kohala_tsg_SLOW_LIBS) $(kohala_tsg_FAST_LIBS) FORCE
	$(content_stamp)

$(ECO2)/final/kohala_tsg.def: $(STAMPS)/kohala_tsg-eco2
	mkdir -p $(@D)
	env $(call level_env,kohala_tsg) STAGE=eco2 START_DB=$(TOP)/final/final.odb START_SPEF=$(TOP)/final/kohala_tsg.spef \
	  ECO_DIR=$(@D) $(if $(FIX_ROUTING),FIX_ROUTING=$(FIX_ROUTING)) ECO_SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) ECO_HELD_LAYERS='$(ECO2_HELD_LAYERS)' \
	  ECO_FANOUT_LIMIT=$(ECO2_FANOUT_LIMIT) ECO_CLOCK_WINDOW=$(ECO2_CLOCK_WINDOW) ECO_MAX_REROUTED=$(ECO2_MAX_REROUTED) \
	  SLOW_LIBS='$(kohala_tsg_SLOW_LIBS)' FAST_LIBS='$(kohala_tsg_FAST_LIBS)' LIBS= \
	  $(PNR) -exit -no_init -threads $(ROUTE_THREADS) eco/metal_fix.tcl 2>&1 | tee $(@D)/metal_fix.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(addprefix $(ECO2)/final/,final.odb kohala_tsg.v kohala_tsg_power.v kohala_tsg.spef): $(ECO2)/final/kohala_tsg.def ;

$(ECO2)/final/kohala_tsg.gds: $(ECO2)/final/kohala_tsg.def $(PART)/final/tsg_source.gds $(FLOW_DIR)/merge_gds.py \
                              $(kohala_tsg_LEFS) $(CELL_GDS) $(KIT_DIR)/$(SRAM).gds
	DEF=$< GDS=$@.part TOP=kohala_tsg LEFS='$(kohala_tsg_LEFS)' CELL_GDS='$(CELL_GDS) $(KIT_DIR)/$(SRAM).gds $(PART)/final/tsg_source.gds' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	mv $@.part $@

# CHANGED MASKS
# Only the metal and via layers up to Metal5 may differ from release 1.4's GDS.
$(ECO2)/final/masks.csv: $(ECO2)/final/kohala_tsg.gds $(ECO2_RECORD) scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py compare $(ECO2_RECORD) $(call layer_levels,$<) \
	  --allow $(ECO2_METALS) --changed $@.part
	mv $@.part $@

eco2-layout: $(ECO2)/final/kohala_tsg.gds
eco2-masks: $(ECO2)/final/masks.csv

# EQUIVALENCE
# The fixed top's netlist against the patched RTL, with the partition at its pins. The phase registers
# are spares, whose names the RTL lacks, so the run starts from the resets.
equiv-eco2: $(ECO2)/final/kohala_tsg.v $(ECO2)/synth/kohala_tsg.v
	$(call prove_equal,kohala_tsg,$<,$(ECO2)/equiv,$(kohala_tsg_CLOCKS),$(kohala_tsg_BOXES),$(ECO2)/synth,rst_main_n rst_apb_n rst_cap_n)

# BENCH
# The lock, the ECO's design file and the patched bench on the patched RTL, in a folder of their own.
bench-eco2: $(ECO2_SRC)/.done
	signoff run signoff/kohala_tsg-eco2.toml --only lock,design,bench --out $(BUILD)/signoff_bench/kohala_tsg-eco2 $(signoff_cores)

# PICTURE
# The arm's west end, 720 um by 250 um, with the taken spares and the fix's nets marked
ECO2_PICTURE_AREA = 0 1150 720 1400

eco2-picture: $(ECO2)/final/kohala_tsg.def
	mkdir -p $(ECO2)/pictures
	env QT_QPA_PLATFORM=offscreen LEFS='$(kohala_tsg_LEFS)' FIX_DEF=$< TAKEN_SPARES=$(ECO2)/final/taken_spares.txt \
	  TOUCHED_NETS=$(ECO2)/final/touched_nets.txt PICTURE_AREA='$(ECO2_PICTURE_AREA)' PICTURE_WIDTH=1000 \
	  PICTURE=$(ECO2)/pictures/kohala_tsg_fix_west.png \
	  $(OPENROAD) -gui -exit -no_init -threads $(THREADS) eco/picture_fix.tcl > $(ECO2)/pictures/picture_fix.log 2>&1 \
	  || { tail -5 $(ECO2)/pictures/picture_fix.log; exit 1; }
	grep picture_fix: $(ECO2)/pictures/picture_fix.log
