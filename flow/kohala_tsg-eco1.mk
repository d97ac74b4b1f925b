# RELEASE 1.2 FUNCTIONAL ECO: SOFTWARE START TRIGGER
# The frozen RTL, testbench and model stay as they are. The patches in eco/ are applied to a copy,
# which the ECO's design file names, and the ECO stage works on release 1.1's final top.
ECO1 = $(BUILD)/kohala_tsg-eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED = rtl tb model
ECO1_FILES = $(shell tclsh scripts/design_files.tcl kohala_tsg-eco1)

.PHONY: kohala_tsg-eco1-src synth-kohala_tsg-eco1

# PATCHED COPY
$(STAMPS)/kohala_tsg-eco1-src: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f) FORCE
	$(content_stamp)

$(ECO1_SRC)/.done: $(STAMPS)/kohala_tsg-eco1-src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

$(filter $(ECO1_SRC)/%,$(ECO1_FILES)): $(ECO1_SRC)/.done ;

kohala_tsg-eco1-src: $(ECO1_SRC)/.done

# SYNTHESIS OF THE PATCHED TOP
# The same script as the top's, on the patched copy's file list.
$(STAMPS)/synth-kohala_tsg-eco1: $(ECO1_SRC)/.done $(ECO1_FILES) designs/kohala_tsg-eco1.json \
                                 $(wildcard constraints/kohala_tsg_*.sdc) tools/synth.tcl tools/tools.mk $(STDCELL_LIB) $(KIT_VIEWS) FORCE
	$(content_stamp)

$(ECO1)/synth/kohala_tsg.v: $(STAMPS)/synth-kohala_tsg-eco1
	mkdir -p $(@D)
	tclsh scripts/design_files.tcl kohala_tsg-eco1 > $(@D)/files.f
	$(call synthesize,kohala_tsg,$(@D),$(@D)/files.f)

synth-kohala_tsg-eco1: $(ECO1)/synth/kohala_tsg.v

# SCAN VIEW OF THE NEW NETLIST
# The start database's chains are read out and the new netlist is given the same scan flops and
# chain order, so that only the changed logic differs from the start.
ECO1_START = $(TOP)/final/final.odb
eco1_env = $(call level_env,kohala_tsg) BUILD_DIR=$(ECO1) LIBS='$(kohala_tsg_SLOW_LIBS)' \
           ECO_START=$(ECO1_START) ECO_CHAINS=$(ECO1)/scan/chains.tcl ECO_NETLIST=$(ECO1)/synth/kohala_tsg.v \
           ECO_SCAN_NETLIST=$(ECO1)/scan/kohala_tsg.v $(foreach v,$(ECO1_SETTINGS),$(v)=$($(v)))

$(STAMPS)/kohala_tsg-eco1-scan: $(ECO1_START) $(ECO1)/synth/kohala_tsg.v flow/kohala_tsg/eco_chains.tcl flow/kohala_tsg/eco_scan.tcl \
                                $(FLOW_DIR)/scan_insert.tcl $(FLOW_DIR)/fanout_trees.tcl $(kohala_tsg_LEFS) $(kohala_tsg_SLOW_LIBS) FORCE
	$(content_stamp)

$(ECO1)/scan/kohala_tsg.v: $(STAMPS)/kohala_tsg-eco1-scan
	mkdir -p $(@D)
	env $(eco1_env) $(PNR) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/kohala_tsg/eco_chains.tcl > $(@D)/chains.log 2>&1 \
	  || { tail -20 $(@D)/chains.log; exit 1; }
	env $(eco1_env) $(PNR) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/kohala_tsg/eco_scan.tcl > $(@D)/scan.log 2>&1 \
	  || { tail -20 $(@D)/scan.log; exit 1; }
	grep -E 'FLW-009[14]' $(@D)/chains.log $(@D)/scan.log

# ECO STAGE
# Reads the start database, writes its own final database, DEF, netlist and GDS, and leaves the top's
# final folder as it is.
.PHONY: kohala_tsg-eco1
kohala_tsg-eco1: $(ECO1)/final/kohala_tsg.gds

$(STAMPS)/kohala_tsg-eco1-final: $(ECO1_START) $(ECO1)/scan/kohala_tsg.v $(ECO_NETLIST_TOOL) \
                                 $(call stage_inputs,kohala_tsg,kohala_tsg/eco1.tcl) $(call corner_libs,kohala_tsg) FORCE
	$(content_stamp)

$(ECO1)/final/kohala_tsg.def: $(STAMPS)/kohala_tsg-eco1-final
	mkdir -p $(@D)
	env $(eco1_env) STAGE=final LIBS= SLOW_LIBS='$(kohala_tsg_SLOW_LIBS)' FAST_LIBS='$(kohala_tsg_FAST_LIBS)' \
	  ECO_NETLIST_TOOL=$(ECO_NETLIST_TOOL) $(PNR) -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/kohala_tsg/eco1.tcl \
	  2>&1 | tee $(@D)/final.log; test $${PIPESTATUS[0]} -eq 0

$(ECO1)/final/final.odb: $(ECO1)/final/kohala_tsg.def ;

$(STAMPS)/kohala_tsg-eco1-gds: $(ECO1)/final/kohala_tsg.def $(PART)/final/tsg_source.gds $(FLOW_DIR)/merge_gds.py $(kohala_tsg_LEFS) \
                               $(CELL_GDS) $(KIT_DIR)/$(SRAM).gds FORCE
	$(content_stamp)

$(ECO1)/final/kohala_tsg.gds: $(STAMPS)/kohala_tsg-eco1-gds
	DEF=$(ECO1)/final/kohala_tsg.def GDS=$@.part TOP=kohala_tsg LEFS='$(kohala_tsg_LEFS)' CELL_GDS='$(CELL_GDS) $(KIT_DIR)/$(SRAM).gds $(PART)/final/tsg_source.gds' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py > $(ECO1)/final/merge_gds.log 2>&1 || { tail -20 $(ECO1)/final/merge_gds.log; exit 1; }
	mv $@.part $@

# Floorplan and scan targets, held on the ECO's final top
.PHONY: kohala_tsg-eco1-check
kohala_tsg-eco1-check: $(ECO1)/final/final.odb
	env $(call level_env,kohala_tsg) CHECK_DB=$< $(PNR) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# ECO SETTINGS
# A repair round runs only for a miss of these bars, so that the start's own paths keep their cells.
# The repairs aim a little beyond the bars, because they judge new wires by global routes.
ECO1_SETUP_MARGIN = 0.05
ECO1_HOLD_MARGIN = 0.02
ECO1_REPAIR_EXTRA = 0.02
ECO1_SETTINGS = ECO1_SETUP_MARGIN ECO1_HOLD_MARGIN ECO1_REPAIR_EXTRA
