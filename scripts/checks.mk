CHECKS = $(BUILD)/checks
OWN_CHECKS = scan-sim-tsg_source scan-sim-kohala_tsg scan-sim-bad \
             xprop-tsg_source xprop-kohala_tsg xprop-bad xprop-phase-bad stop-at-end stop-at-end-bad flat-timing \
             tsg_source-check kohala_tsg-check floorplan-check-bad floorplan-gap-bad floorplan-partition-bad floorplan-idle-bad \
             final-check-tsg_source final-check-kohala_tsg \
             clock-tree-check clock-tree-check-bad enable-faults \
             spares-kept-tsg_source spares-kept-kohala_tsg floorplan-spares-bad floorplan-spares-bad-top spare-setup-bad \
             fill-bad fill-timing fill-timing-bad layer-record-check layer-record-bad
.PHONY: own-checks $(OWN_CHECKS) spare-figures spare-table

# MODELS
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(BUILD)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(BUILD)/kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODEL_DEFINES = FUNCTIONAL

# NETLISTS
# The final netlist of a level while its final stage is up to date, else the newest stitched one. A
# stale final netlist is passed over while a new layout is under way, because its chains need not
# match the new stitching log. Dates alone can't tell, since a stage that gives the same database
# again leaves the stages after it as they are.
final_current = $(shell $(MAKE) -q --no-print-directory $(BUILD)/$1/final/$1.def > /dev/null 2>&1 && echo yes)
layout_netlist = $(if $(call final_current,$1),$(BUILD)/$1/final/$1.v, \
                   $(or $(shell ls -t $(wildcard $(BUILD)/$1/final/$1.v $(BUILD)/$1/place/$1.v \
                   $(BUILD)/$1/place_global/$1.v) 2>/dev/null | head -1),$(BUILD)/$1/final/$1.v))
with_partition = $(if $(filter kohala_tsg,$1),$(call $2,tsg_source)) $(call $2,$1)
synth_netlist = $(BUILD)/$1/synth/$1.v
stitch_log = $(BUILD)/$1/place_global/place_global.log

# $(call file_list,LIST,FILES) fails on a file that is missing
define file_list
mkdir -p $(dir $1)
for file in $2; do test -f $$file || { echo "missing input $$file"; exit 1; }; echo $$file; done > $1
endef

# $(call expect_pass,LOG,WORD) needs the bench's own last word as well as the exit status
define expect_pass
grep -h 'FAIL' $1 | head -20; grep -q '$2 PASS' $1 || { tail -5 $1; echo "no $2 PASS in $1"; exit 1; }
endef

# SCAN SHIFT
# Every chain of the stitched netlist shifts a pattern from scan_in to scan_out, with the top's
# partitions simulated from their own netlist.
$(addprefix scan-sim-,$(LEVELS)): scan-sim-%:
	@echo "scan-sim-$*: $(call with_partition,$*,layout_netlist) at $$(git rev-parse --short HEAD)"
	@mkdir -p $(CHECKS)/scan-$*
	python3 scripts/scan_sim.py $* $(CHECKS)/scan-$*/scan_tb.sv --log $(call stitch_log,$*) \
	  $(if $(filter kohala_tsg,$*),--partition-log $(call stitch_log,tsg_source))
	@$(call file_list,$(CHECKS)/scan-$*/files.f,$(CELL_MODELS) $(SRAM_MODELS) \
	  $(call with_partition,$*,layout_netlist) $(CHECKS)/scan-$*/scan_tb.sv)
	$(call simulate,$(CHECKS)/scan-$*/files.f,scan_tb,$(CHECKS)/scan-$*/sim.log,$(MODEL_DEFINES)); \
	  status=$$?; grep -E '^chain|SCAN' $(CHECKS)/scan-$*/sim.log | tail -25; test $$status -eq 0
	@$(call expect_pass,$(CHECKS)/scan-$*/sim.log,SCAN)

# One flop of the partition has its scan input tied low, so its chain must fail.
scan-sim-bad:
	@mkdir -p $(CHECKS)/scan-bad
	python3 tests/cases/cut_scan_chain.py $(call layout_netlist,tsg_source) $(CHECKS)/scan-bad/tsg_source.v
	python3 scripts/scan_sim.py tsg_source $(CHECKS)/scan-bad/scan_tb.sv --log $(call stitch_log,tsg_source)
	@$(call file_list,$(CHECKS)/scan-bad/files.f,$(CELL_MODELS) $(SRAM_MODELS) \
	  $(CHECKS)/scan-bad/tsg_source.v $(CHECKS)/scan-bad/scan_tb.sv)
	! $(call simulate,$(CHECKS)/scan-bad/files.f,scan_tb,$(CHECKS)/scan-bad/sim.log,$(MODEL_DEFINES))
	grep -m 3 'SCAN FAIL chain' $(CHECKS)/scan-bad/sim.log
	@echo "scan-sim-bad: the cut chain failed, as it must"

# RESET IN FOUR STATES
# The RTL, then the synthesized and the routed netlists with the PDK's cell models. The routed
# netlists hold the tree, the repair buffers and the spare clusters with their ties.
routed_netlist = $(BUILD)/$1/final/$1.v

$(addprefix xprop-,$(LEVELS)): xprop-%:
	@echo "xprop-$*: RTL, $(call with_partition,$*,synth_netlist) and $(call with_partition,$*,routed_netlist) at $$(git rev-parse --short HEAD)"
	@$(call file_list,$(CHECKS)/xprop-$*/rtl.f,$(CELL_MODELS) $$(tclsh scripts/design_files.tcl $*) $(SRAM_MODELS) \
	  tests/cases/xprop_$*_tb.sv)
	$(call simulate,$(CHECKS)/xprop-$*/rtl.f,xprop_$*_tb,$(CHECKS)/xprop-$*/rtl.log,$(MODEL_DEFINES))
	@$(call expect_pass,$(CHECKS)/xprop-$*/rtl.log,XPROP)
	@$(call file_list,$(CHECKS)/xprop-$*/netlist.f,$(CELL_MODELS) $(SRAM_MODELS) \
	  $(call with_partition,$*,synth_netlist) tests/cases/xprop_$*_tb.sv)
	$(call simulate,$(CHECKS)/xprop-$*/netlist.f,xprop_$*_tb,$(CHECKS)/xprop-$*/netlist.log,$(MODEL_DEFINES) NETLIST)
	@$(call expect_pass,$(CHECKS)/xprop-$*/netlist.log,XPROP)
	@$(call file_list,$(CHECKS)/xprop-$*/routed.f,$(CELL_MODELS) $(SRAM_MODELS) \
	  $(call with_partition,$*,routed_netlist) tests/cases/xprop_$*_tb.sv)
	$(call simulate,$(CHECKS)/xprop-$*/routed.f,xprop_$*_tb,$(CHECKS)/xprop-$*/routed.log,$(MODEL_DEFINES) NETLIST)
	@$(call expect_pass,$(CHECKS)/xprop-$*/routed.log,XPROP)

# A copy of the RTL in which one control register of the partition has no reset must fail.
xprop-bad:
	rm -rf $(CHECKS)/xprop-bad
	mkdir -p $(CHECKS)/xprop-bad
	cp -r rtl $(CHECKS)/xprop-bad/rtl
	patch -d $(CHECKS)/xprop-bad -p1 < tests/cases/xprop_no_reset.patch
	@$(call file_list,$(CHECKS)/xprop-bad/rtl.f,$(CELL_MODELS) $$(tclsh scripts/design_files.tcl tsg_source | \
	  sed 's|^|$(CHECKS)/xprop-bad/|') $(SRAM_MODELS) tests/cases/xprop_tsg_source_tb.sv)
	! $(call simulate,$(CHECKS)/xprop-bad/rtl.f,xprop_tsg_source_tb,$(CHECKS)/xprop-bad/rtl.log,$(MODEL_DEFINES))
	grep -m 3 'XPROP FAIL' $(CHECKS)/xprop-bad/rtl.log
	@echo "xprop-bad: the register without reset failed, as it must"

# A copy of the RTL whose trigger phase registers have no reset, as in release 1.5's metal fix, must
# fail: with clk_main still, the main reset alone leaves them unknown.
xprop-phase-bad:
	rm -rf $(CHECKS)/xprop-phase-bad
	mkdir -p $(CHECKS)/xprop-phase-bad
	cp -r rtl $(CHECKS)/xprop-phase-bad/rtl
	patch -d $(CHECKS)/xprop-phase-bad -p1 < tests/cases/xprop_phase_no_reset.patch
	@$(call file_list,$(CHECKS)/xprop-phase-bad/rtl.f,$(CELL_MODELS) $$(tclsh scripts/design_files.tcl kohala_tsg | \
	  sed 's|^|$(CHECKS)/xprop-phase-bad/|') $(SRAM_MODELS) tests/cases/xprop_kohala_tsg_tb.sv)
	! $(call simulate,$(CHECKS)/xprop-phase-bad/rtl.f,xprop_kohala_tsg_tb,$(CHECKS)/xprop-phase-bad/rtl.log,$(MODEL_DEFINES))
	grep -m 3 'XPROP FAIL.*trigger phase' $(CHECKS)/xprop-phase-bad/rtl.log
	@echo "xprop-phase-bad: the phase registers without reset failed, as they must"

# STOP AT THE END OF PLAYBACK
# The directed bench's stop_at_end run in the four-state simulator: STOPs that reach a source in the last
# cycles of its playback must not lengthen the drain. A copy of the RTL with release 2.0's STOP order
# must fail it.
stop_at_end_files = { $(call bench_list,$1,tb/directed_tb.sv); echo +test=stop_at_end; echo +period_ns=8.68; } > $2/files.f

stop-at-end: kit
	@rm -rf $(CHECKS)/stop-at-end; mkdir -p $(CHECKS)/stop-at-end
	@$(call stop_at_end_files,.,$(CHECKS)/stop-at-end)
	@$(call simulate,$(CHECKS)/stop-at-end/files.f,directed_tb,$(CHECKS)/stop-at-end/sim.log,$(MODEL_DEFINES)) || { \
	  grep 'BENCH FAIL' $(CHECKS)/stop-at-end/sim.log | head -5; echo "stop-at-end: the run failed ($(CHECKS)/stop-at-end/sim.log)"; exit 1; }
	grep -q 'BENCH PASS' $(CHECKS)/stop-at-end/sim.log
	@echo "stop-at-end: passed"

stop-at-end-bad: kit
	@rm -rf $(CHECKS)/stop-at-end-bad; mkdir -p $(CHECKS)/stop-at-end-bad
	cp -r rtl $(CHECKS)/stop-at-end-bad/rtl
	patch -d $(CHECKS)/stop-at-end-bad -p1 < tests/faults/stop_drain.patch
	@$(call stop_at_end_files,$(CHECKS)/stop-at-end-bad,$(CHECKS)/stop-at-end-bad)
	! $(call simulate,$(CHECKS)/stop-at-end-bad/files.f,directed_tb,$(CHECKS)/stop-at-end-bad/sim.log,$(MODEL_DEFINES))
	grep -m 3 'BENCH FAIL' $(CHECKS)/stop-at-end-bad/sim.log
	@echo "stop-at-end-bad: release 2.0's STOP order failed, as it must"

# FLAT TIMING
# Until the top is routed, its parasitics are estimated from its placement.
FLAT = $(CHECKS)/flat
FLAT_ENV = BUILD=$(BUILD) LEFS='$(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/$(SRAM).lef' SLOW_LIBS='$(SLOW_LIBS)' \
           FAST_LIBS='$(FAST_LIBS)' ESTIMATE=$(FLAT)/kohala_tsg_estimate
ESTIMATE_ENV = SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
               DATABASE=$(BUILD)/kohala_tsg/place/place.odb SPEF=$(FLAT)/kohala_tsg_estimate.spef

flat-timing:
	@mkdir -p $(FLAT)
	$(if $(wildcard $(BUILD)/kohala_tsg/final/kohala_tsg.v),, \
	  $(call layout_script,scripts/estimate_spef.tcl,$(FLAT)/estimate.log,$(ESTIMATE_ENV)) \
	  || { tail -5 $(FLAT)/estimate.log; exit 1; })
	@status=0; for mode in func shift; do \
	  $(call layout_script,scripts/flat_timing.tcl,$(FLAT)/$$mode.log,$(FLAT_ENV) MODE=$$mode \
	    SDC=constraints/kohala_tsg_$$mode.sdc REPORT=$(FLAT)/$$mode.rpt) || status=1; \
	  grep -E '^(kohala_tsg|tsg_source): |^flat |ERROR' $(FLAT)/$$mode.log; \
	done; test $$status -eq 0

# OUTLINE
# The placed top with its die cut to a square of its own width must fail on the outline ratio. The
# floorplan check itself runs on every level as LEVEL-check.
FLOORPLAN_BAD = $(CHECKS)/floorplan-bad

floorplan-check-bad:
	@mkdir -p $(FLOORPLAN_BAD)
	$(call layout_script,tests/cases/square_die.tcl,$(FLOORPLAN_BAD)/square.log, \
	  INPUT_DB=$(BUILD)/kohala_tsg/place/place.odb OUTPUT_DB=$(FLOORPLAN_BAD)/square.odb) || { tail -5 $(FLOORPLAN_BAD)/square.log; exit 1; }
	! $(call layout_script,scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/check.log, \
	  $(call level_env,kohala_tsg) CHECK_DB=$(FLOORPLAN_BAD)/square.odb)
	grep -E 'FLW-0095|FLW-0099' $(FLOORPLAN_BAD)/check.log
	grep -q 'outline ratio .* is outside' $(FLOORPLAN_BAD)/check.log
	@echo "floorplan-check-bad: the square die failed, as it must"

# GAP BETWEEN THE COLUMNS
# The placed top with its east partitions moved 59.04 um further east must fail: the columns then
# stand more than 40 um apart, with no top logic between them.
floorplan-gap-bad: $(BUILD)/kohala_tsg/place/place.odb
	@mkdir -p $(FLOORPLAN_BAD)
	$(call layout_script,tests/cases/widen_gap.tcl,$(FLOORPLAN_BAD)/widen.log, \
	  INPUT_DB=$< OUTPUT_DB=$(FLOORPLAN_BAD)/widened.odb) || { tail -5 $(FLOORPLAN_BAD)/widen.log; exit 1; }
	grep 'widen_gap:' $(FLOORPLAN_BAD)/widen.log
	! $(call layout_script,scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/gap.log, \
	  $(call level_env,kohala_tsg) CHECK_DB=$(FLOORPLAN_BAD)/widened.odb)
	grep -E 'FLW-009[0679]' $(FLOORPLAN_BAD)/gap.log
	grep -q 'the west and east partitions stand .* um apart' $(FLOORPLAN_BAD)/gap.log
	grep -q 'column gap north holds no top logic over' $(FLOORPLAN_BAD)/gap.log
	@echo "floorplan-gap-bad: the widened gap failed, as it must"

# BANKS AND PINS OF THE PARTITION
# The placed partition with bank 1 turned to MX and two sample bits swapped must fail on both.
floorplan-partition-bad: $(BUILD)/tsg_source/place/place.odb
	@mkdir -p $(FLOORPLAN_BAD)
	$(call layout_script,tests/cases/misplace_bank_pins.tcl,$(FLOORPLAN_BAD)/misplace.log, \
	  INPUT_DB=$< OUTPUT_DB=$(FLOORPLAN_BAD)/misplaced.odb) || { tail -5 $(FLOORPLAN_BAD)/misplace.log; exit 1; }
	grep 'misplace_bank_pins:' $(FLOORPLAN_BAD)/misplace.log
	! $(call layout_script,scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/partition.log, \
	  $(call level_env,tsg_source) CHECK_DB=$(FLOORPLAN_BAD)/misplaced.odb)
	grep -E 'FLW-009[0279]' $(FLOORPLAN_BAD)/partition.log
	grep -q 'is MX, planned R0' $(FLOORPLAN_BAD)/partition.log
	grep -q 'smp_i.1. at x = .* is not east of smp_i.0.' $(FLOORPLAN_BAD)/partition.log
	@echo "floorplan-partition-bad: the turned bank and swapped bits failed, as they must"

# FINAL DATABASES
# The floorplan, scan, spare and idle-cell rules again on each level's final database, after the tree,
# repair and routing. Utilization stays held at placement.
$(addprefix final-check-,$(LEVELS)): final-check-%: $(BUILD)/%/final/final.odb
	@mkdir -p $(CHECKS)/final
	$(call layout_script,scripts/check_floorplan.tcl,$(CHECKS)/final/$*.log,$(call level_env,$*) \
	  CHECK_DB=$< UTILIZATION_HELD_AT=$(BUILD)/$*/place/place.odb); \
	  status=$$?; grep -E 'FLW-009[0289]|FLW-0192|Error' $(CHECKS)/final/$*.log; test $$status -eq 0

# CELLS THAT DRIVE NOTHING
# The placed partition with a tie cell and a buffer behind it, whose output has no load, must fail.
floorplan-idle-bad: $(BUILD)/tsg_source/place/place.odb
	@mkdir -p $(FLOORPLAN_BAD)
	$(call layout_script,tests/cases/idle_cells.tcl,$(FLOORPLAN_BAD)/idle-make.log, \
	  INPUT_DB=$< OUTPUT_DB=$(FLOORPLAN_BAD)/idle.odb) || { tail -5 $(FLOORPLAN_BAD)/idle-make.log; exit 1; }
	grep 'idle_cells:' $(FLOORPLAN_BAD)/idle-make.log
	! $(call layout_script,scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/idle.log, \
	  $(call level_env,tsg_source) CHECK_DB=$(FLOORPLAN_BAD)/idle.odb)
	grep -E 'FLW-0090.*drives nothing|FLW-0192' $(FLOORPLAN_BAD)/idle.log
	grep -q 'idle_buffer (sg13g2_buf_1) drives nothing' $(FLOORPLAN_BAD)/idle.log
	@echo "floorplan-idle-bad: the buffer that drives nothing failed, as it must"

# SPARE CELLS
# The final database of each level holds every spare as the global placement stage left it.
$(addprefix spares-kept-,$(LEVELS)): spares-kept-%:
	@mkdir -p $(CHECKS)/spares
	$(call layout_script,scripts/check_spares_kept.tcl,$(CHECKS)/spares/kept-$*.log,$(call level_env,$*) \
	  CHECK_DB=$(dir $(call routed_netlist,$*))final.odb SPARE_LIST=$(BUILD)/$*/place_global/spares.txt); \
	  status=$$?; grep -E 'FLW-014|Error' $(CHECKS)/spares/kept-$*.log; test $$status -eq 0

# Bad inputs of the spare checks, each of which must fail the floorplan check: in the placed partition
# one cluster removed (a grid point without its cluster), one spare input moved off its tie onto logic
# (a spare in use that no fix lists, and a cluster no longer full), one spare left unfixed, and the
# unchanged partition held to a bound just under its largest distance; in the placed top one output
# register moved into the north margin.
SPARE_BAD = $(CHECKS)/spares/bad
SPARE_BAD_CLUSTER = c14
SPARE_BAD_REACH = 150

spare_bad_case = $(call layout_script,tests/cases/break_spares.tcl,$(SPARE_BAD)/$2-make.log, \
                   INPUT_DB=$(BUILD)/$1/place/place.odb OUTPUT_DB=$(SPARE_BAD)/$2.odb FAULT=$2 CLUSTER=$(SPARE_BAD_CLUSTER)) \
                 || { tail -5 $(SPARE_BAD)/$2-make.log; exit 1; }; grep 'break_spares:' $(SPARE_BAD)/$2-make.log; \
                 if $(call layout_script,scripts/check_floorplan.tcl,$(SPARE_BAD)/$2.log, \
                      $(call level_env,$1) CHECK_DB=$(SPARE_BAD)/$2.odb); then echo "the $2 case passed"; exit 1; fi; \
                 grep -E 'FLW-0090.*spares|FLW-0099' $(SPARE_BAD)/$2.log

floorplan-spares-bad: $(BUILD)/tsg_source/place/place.odb
	@mkdir -p $(SPARE_BAD)
	@$(call spare_bad_case,tsg_source,removed)
	@$(call spare_bad_case,tsg_source,untied)
	@$(call spare_bad_case,tsg_source,unfixed)
	! $(call layout_script,scripts/check_floorplan.tcl,$(SPARE_BAD)/reach.log, \
	  $(call level_env,tsg_source) SPARE_REACH=$(SPARE_BAD_REACH))
	grep -E 'FLW-0090.*spares|FLW-0099' $(SPARE_BAD)/reach.log
	grep -q ' 1 unmatched' $(SPARE_BAD)/removed.log
	grep -q 'is in use by its connections, and no fix lists it' $(SPARE_BAD)/untied.log
	grep -q 'cluster $(SPARE_BAD_CLUSTER) is not full' $(SPARE_BAD)/untied.log
	grep -q 'spare_$(SPARE_BAD_CLUSTER)_sg13g2_inv_2_0 is not fixed' $(SPARE_BAD)/unfixed.log
	grep -q 'um from its nearest full cluster.s farthest cell, over $(SPARE_BAD_REACH) um' $(SPARE_BAD)/reach.log
	@echo "floorplan-spares-bad: the removed cluster, the untied and the unfixed spare and the short bound failed, as they must"

floorplan-spares-bad-top: $(BUILD)/kohala_tsg/place/place.odb
	@mkdir -p $(SPARE_BAD)
	@$(call spare_bad_case,kohala_tsg,margin)
	grep -q 'stands in a margin row left out of the spare grid' $(SPARE_BAD)/margin.log
	@echo "floorplan-spares-bad-top: the register in the margin failed, as it must"

# The flow's check on unclocked registers and unconstrained endpoints leaves out the tied spares
# alone: with one functional register's clock pin cut, the placed partition must fail it.
spare-setup-bad: $(BUILD)/tsg_source/place_global/place_global.odb
	@mkdir -p $(SPARE_BAD)
	! $(call layout_script,tests/cases/unclock_register.tcl,$(SPARE_BAD)/unclocked.log,$(call level_env,tsg_source) \
	  INPUT_DB=$< REGISTER='u_regs.count[0]$$_DFFE_PN0P_' LIBS='$(SLOW_LIBS)' SDC=constraints/tsg_source_func.sdc)
	grep -E 'unclock_register:|FLW-0131|FLW-0040' $(SPARE_BAD)/unclocked.log
	grep -q 'FLW-0040.*u_regs.count.0.*CLK' $(SPARE_BAD)/unclocked.log
	@echo "spare-setup-bad: the register without its clock failed, as it must"

# Figures for the specification's derivation of the spare pitch: the delay that a fix adds against its
# distance to a cluster, and the slack of the endpoints that a fix would most likely touch, both with
# sign-off's slow-corner extraction, so after the sign-off runs of both levels.
tsg_source_SPARE_GROUPS = {register decodes} {u_regs.*/D} {bank select, commands} {u_memory.command_*/D} \
                          {bank mux} {u_memory.read_data*/D} {read-ahead} {u_read_ahead.*/D} {drift} {u_drift.*/D} \
                          {window} {u_window.*/D} {interpolator} {u_interpolator.*/D} {multipath} {u_multipath.*/D} \
                          {clock gate enables} {*/GATE} {SRAM capture} {u_memory.capture*/D}
kohala_tsg_SPARE_GROUPS = {APB block} {u_bridge_apb.*/D} {bridge} {u_bridge_main.*/D} {trigger} {trig_q*/D} \
                          {pair sums} {u_pair_*/D} {final sum} {u_final_sum.*/D} {noise} {u_noise.*/D} \
                          {output registers} {u_output.*/D} {clock gate enables} {*/GATE}
SPARE_LIBERTY = $(word 1,$(SLOW_LIBS))
signoff_spef = $(BUILD)/signoff/$1/parasitics/slow_1p08V_125C.spef

spare-figures:
	@mkdir -p $(CHECKS)/spares
	python3 scripts/spare_reach.py --liberty $(SPARE_LIBERTY) --lef $(TECH_LEF) \
	  --spef $(call signoff_spef,tsg_source) --def $(BUILD)/tsg_source/final/tsg_source.def \
	  --cells $(filter-out sg13g2_sdf%,$(filter sg13g2_%,$(SPARE_CELLS))) --distances 50 100 125 150 175 200 250 300 \
	  | tee $(CHECKS)/spares/reach.txt
	@$(foreach level,$(LEVELS),$(call layout_script,scripts/spare_slack.tcl,$(CHECKS)/spares/slack-$(level).log, \
	  $(call level_env,$(level)) SPEF=$(call signoff_spef,$(level)) SPARE_GROUPS='$($(level)_SPARE_GROUPS)') \
	  || { tail -5 $(CHECKS)/spares/slack-$(level).log; exit 1; };)
	@grep -h 'endpoint' $(CHECKS)/spares/slack-*.log | tee $(CHECKS)/spares/slack.txt

# The integration notes' list of clusters, generated from both final databases.
spare-table:
	@mkdir -p $(CHECKS)/spares
	@{ echo ".. Generated by make spare-table (scripts/spare_table.tcl) from the final databases."; echo; \
	  echo "Each cluster's centre and spread (the largest Manhattan distance from the centre to one of its"; \
	  echo "cells) are in the level's own coordinates. Every cluster holds the cells of the specification's"; \
	  echo "Spare cells section, 17 with its 4 ties, and Used counts the spares that a fix has taken."; echo; } > doc/spare_clusters.rst
	@$(foreach level,$(LEVELS),$(call layout_script,scripts/spare_table.tcl,$(CHECKS)/spares/table-$(level).log, \
	  $(call level_env,$(level)) CHECK_DB=$(dir $(call routed_netlist,$(level)))final.odb TABLE=$(CHECKS)/spares/table-$(level).rst) \
	  || { tail -5 $(CHECKS)/spares/table-$(level).log; exit 1; }; cat $(CHECKS)/spares/table-$(level).rst >> doc/spare_clusters.rst;)

# CLOCK TREES
# Skew and insertion delay of every clock on the routed top with its four partitions, against the
# specification's limits (clock, skew in ns, insertion in ns at the slow corner).
CLOCK_TREE = $(CHECKS)/clock_tree
CLOCK_LIMITS = clk_main {0.5 2.5} clk_apb {0.3 -} clk_cap {0.3 -}
CLOCK_TREE_ENV = BUILD=$(BUILD) LEFS='$(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/$(SRAM).lef' SLOW_LIBS='$(SLOW_LIBS)' \
                 FAST_LIBS='$(FAST_LIBS)' SRAM=$(SRAM) SDC=constraints/kohala_tsg_func.sdc CLOCK_LIMITS='$(CLOCK_LIMITS)'
clock_tree_lines = grep -E '^(kohala_tsg|tsg_source): |^clock |CHK|^Error' $1

clock-tree-check:
	@mkdir -p $(CLOCK_TREE)
	@echo "clock-tree-check: $(BUILD) at $$(git rev-parse --short HEAD)"
	@$(call layout_script,scripts/check_clock_tree.tcl,$(CLOCK_TREE)/check.log,$(CLOCK_TREE_ENV) \
	  REPORT=$(CLOCK_TREE)/clock_tree.rpt); status=$$?; $(call clock_tree_lines,$(CLOCK_TREE)/check.log); test $$status -eq 0

# One top register gets a delay cell in front of its clock pin, so clk_main must fail on skew.
clock-tree-check-bad:
	@mkdir -p $(CLOCK_TREE)/bad
	python3 tests/cases/delay_clock_pin.py $(BUILD)/kohala_tsg/final/kohala_tsg.v $(CLOCK_TREE)/bad/kohala_tsg.v
	! $(call layout_script,scripts/check_clock_tree.tcl,$(CLOCK_TREE)/bad/check.log,$(CLOCK_TREE_ENV) \
	  TOP_NETLIST=$(CLOCK_TREE)/bad/kohala_tsg.v REPORT=$(CLOCK_TREE)/bad/clock_tree.rpt)
	$(call clock_tree_lines,$(CLOCK_TREE)/bad/check.log)
	grep -q 'CHK-0025.*clk_main skew' $(CLOCK_TREE)/bad/check.log
	@echo "clock-tree-check-bad: the delayed clock pin failed, as it must"

# ALL OWN CHECKS
# Every check runs, whatever the ones before it gave.
own-checks:
	@failed=0; mkdir -p $(CHECKS); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "== $$check: $$result"; \
	done; \
	test $$failed -eq 0

# ENABLES HELD AT 0 AND 1
# Each clock gate of the power enables gets its enable held at 0 and at 1 in a copy of the RTL, and the
# locked and the directed benches run on the copy. Held at 1 is release 1.2's behaviour, which no run
# may tell apart; held at 0 must fail some run.
ENABLE = $(CHECKS)/enable
ENABLE_GATES = u_constant_gate u_reload_gate u_select_gate u_range_gate u_fifo_gate
DIRECTED_RUNS = arm_defaults write_then_arm refused_arm offset_last_idle reset_in_arming long_packet stop_at_end
LOCKED_RUNS = $(shell python3 -c "import json; print(' '.join(p.split('=', 1)[1] for p in \
                json.load(open('designs/kohala_tsg.json'))['bench']['plusargs']))")
bench_list = for file in $(CELL_MODELS) $$(tclsh scripts/design_files.tcl kohala_tsg | sed "s|^|$1/|") $(SRAM_MODELS) $2; \
             do echo $$file; done

.PHONY: enable-faults
enable-faults: kit
	@rm -rf $(ENABLE); mkdir -p $(ENABLE)
	@for gate in $(ENABLE_GATES); do for value in 0 1; do ( \
	  dir=$(ENABLE)/$$gate-$$value; \
	  python3 tests/cases/stick_enable.py $$gate $$value $$dir > $$dir.log || exit 1; \
	  for run in $(DIRECTED_RUNS) $(LOCKED_RUNS); do \
	    case " $(DIRECTED_RUNS) " in *" $$run "*) top=directed_tb; bench=tb/directed_tb.sv;; *) top=tb; bench=tb/tb.sv;; esac; \
	    { $(call bench_list,$$dir,$$bench); echo +test=$$run; echo +period_ns=8.68; } > $$dir/$$run.f; \
	    $(call simulate,$$dir/$$run.f,$$top,$$dir/$$run.log,$(MODEL_DEFINES)); \
	    if grep -q 'BENCH PASS' $$dir/$$run.log; then echo "$$run pass"; else echo "$$run FAIL"; fi >> $$dir.log; \
	  done ) & done; done; wait
	@status=0; for gate in $(ENABLE_GATES); do for value in 0 1; do \
	  failed=$$(grep -c ' FAIL$$' $(ENABLE)/$$gate-$$value.log); \
	  echo "$$gate held at $$value: $$failed runs fail: $$(grep ' FAIL$$' $(ENABLE)/$$gate-$$value.log | cut -d' ' -f1 | tr '\n' ' ')"; \
	  if [ $$value = 0 ] && [ $$failed -eq 0 ]; then status=1; fi; \
	  if [ $$value = 1 ] && [ $$failed -ne 0 ]; then status=1; fi; \
	done; done; exit $$status
