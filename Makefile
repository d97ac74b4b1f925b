SHELL = /bin/bash
BUILD = build
STAMPS = $(BUILD)/stamps
LEVELS = tsg_source kohala_tsg

comma = ,
space = $(empty) $(empty)

.DEFAULT_GOAL = all
include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/fill_timing.mk
-include flow/handoff.mk

.PHONY: all kit synth ci signoff bench check-1024 check-1024-bad layer-record layer-record-check layer-record-bad FORCE \
        $(foreach level,$(LEVELS),synth-$(level) equiv-$(level) early-$(level) bench-$(level) signoff-$(level) drc-extra-$(level))

# Every level through the last layout stage that the flow provides.
all: synth $(if $(STAGES),$(foreach level,$(LEVELS),$(level)-$(lastword $(STAGES))))

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage that depends on it is redone
# for new content and never for a new date.
# The stamp lines also run under make -n and -q, so that these list only the stages whose inputs
# changed. The stage after one of those is listed only once it has run, because its input is that
# stage's new database.
# A stamp written for the first time has its stage redone, because nothing records the content that
# built an output already there.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp_inputs = $(filter-out FORCE,$^)

define content_stamp
@+set -o pipefail; \
  $(if $(dry_run),for input in $(stamp_inputs); do test -e $$input || exit 0; done;) \
  mkdir -p $(@D); \
  { echo '$(TOOL_VERSIONS)'; sha256sum $(stamp_inputs); } | sha256sum > $@.new || exit 1; \
  if cmp -s $@.new $@; then rm $@.new; exit 0; fi; \
  mv $@.new $@; echo "inputs of $(@F) changed"
endef

# KIT
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SOURCES = $(wildcard $(foreach kind,lef gds lib verilog,$(SRAM_VIEWS)/$(kind)/RM_IHPSG13_1P_512x64_c2_bm_bist*)) \
              $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_DONE = $(BUILD)/kit/.done
KIT_VIEWS = $(addprefix $(BUILD)/kit/,$(notdir $(KIT_SOURCES)))

kit: $(KIT_DONE)

$(KIT_VIEWS): $(KIT_DONE) ;

$(STAMPS)/kit: scripts/kit_setup.tcl $(KIT_SOURCES) FORCE
	$(content_stamp)

$(KIT_DONE): $(STAMPS)/kit
	tclsh scripts/kit_setup.tcl $(BUILD)/kit
	touch $@

# SYNTHESIS
synth: $(foreach level,$(LEVELS),synth-$(level))

define synth_rules
$(STAMPS)/synth-$1: $(shell tclsh scripts/design_files.tcl $1) $(wildcard designs/$1.json) \
                    $(wildcard constraints/$1_*.sdc) tools/synth.tcl tools/tools.mk $(STDCELL_LIB) $(KIT_VIEWS) FORCE
	$$(content_stamp)

$(BUILD)/$1/synth/$1.v: $(STAMPS)/synth-$1
	mkdir -p $$(@D)
	tclsh scripts/design_files.tcl $1 > $$(@D)/files.f
	$$(call synthesize,$1,$$(@D),$$(@D)/files.f)

synth-$1: $(BUILD)/$1/synth/$1.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# EQUIVALENCE
# The partition is proved on the last netlist of the CI flow, after global placement where the flow has run.
tsg_source_CLOCKS = clk
kohala_tsg_CLOCKS = clk_main clk_apb clk_cap
kohala_tsg_BOXES = tsg_source
placed = $(filter place-global,$(STAGES))
tsg_source_PROVED_NETLIST = $(BUILD)/tsg_source/$(if $(placed),place_global,synth)/tsg_source.v
kohala_tsg_PROVED_NETLIST = $(BUILD)/kohala_tsg/synth/kohala_tsg.v

equiv-tsg_source: $(if $(placed),tsg_source-place-global)

$(addprefix equiv-,$(LEVELS)): equiv-%: synth-%
	$(call prove_equal,$*,$($*_PROVED_NETLIST),$(BUILD)/$*/equiv,$($*_CLOCKS),$($*_BOXES))

# WITHDRAWN MEMORY SHAPE
check-1024: synth
	tclsh scripts/check_no_1024x64.tcl $(sort $(wildcard $(BUILD)/*/synth/*.v $(BUILD)/*/place*/*.v \
	  $(BUILD)/*/final/*.v $(BUILD)/signoff/*/layout/final.v))

check-1024-bad:
	! tclsh scripts/check_no_1024x64.tcl tests/cases/netlist_1024x64.v

# LAYER RECORD
# Shape count and digest of every layer of both levels' GDS, fill included, from which the next metal
# fix starts. The record of a release is committed with it.
LAYER_RECORD = runs/release_2.1_layers.csv

layer-record: all
	$(PYTHON_EXE) scripts/gds_layers.py record $(LAYER_RECORD) kohala_tsg=$(BUILD)/kohala_tsg/final/kohala_tsg.gds \
	  tsg_source=$(BUILD)/tsg_source/final/tsg_source.gds

# The committed record must match the GDS that the flow rebuilds, and a copy of the top with one
# Activ shape moved by 5 nm must not.
layer-record-check: all
	$(PYTHON_EXE) scripts/gds_layers.py compare $(LAYER_RECORD) kohala_tsg=$(BUILD)/kohala_tsg/final/kohala_tsg.gds \
	  tsg_source=$(BUILD)/tsg_source/final/tsg_source.gds

layer-record-bad: all
	mkdir -p $(BUILD)/checks/layer-record-bad
	$(PYTHON_EXE) tests/cases/move_base_shape.py $(BUILD)/kohala_tsg/final/kohala_tsg.gds $(BUILD)/checks/layer-record-bad/kohala_tsg.gds
	! $(PYTHON_EXE) scripts/gds_layers.py compare $(LAYER_RECORD) kohala_tsg=$(BUILD)/checks/layer-record-bad/kohala_tsg.gds \
	  tsg_source=$(BUILD)/tsg_source/final/tsg_source.gds
	@echo "layer-record-bad: the moved Activ shape failed the comparison, as it must"

# SIGN-OFF
# The early run reads the placed DEF where the flow wrote one, else the synthesized netlist.
early_input = $(firstword $(wildcard $(BUILD)/$1/early/$1.def $(BUILD)/$1/place/place.def) $(BUILD)/$1/synth/$1.v)

# SIGNOFF_CORES caps the cores that one run takes, where several share the machine.
signoff_cores = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

$(addprefix early-,$(LEVELS)): early-%: synth-%
	signoff run signoff/$*.toml --early $(call early_input,$*) $(signoff_cores)

bench: $(addprefix bench-,$(LEVELS))

# The bench runs with its coverage and mutants, in a folder of its own so that a whole run keeps its results.
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench/$* $(signoff_cores)

$(addprefix signoff-,$(LEVELS)): signoff-%: all
	signoff run signoff/$*.toml

# DRC with every rule of the kit's deck on each level's filled GDS, which takes far longer than the
# main rules, so sign-off runs leave the extra rules out
$(addprefix drc-extra-,$(LEVELS)): drc-extra-%: all
	signoff run signoff/$*-drc_extra.toml --only drc --out $(BUILD)/signoff_drc_extra/$*

# Whole runs of both levels first, then the project's own checks; each part runs
# even if an earlier one fails.
signoff: all handoff
	status=0; \
	signoff run signoff/tsg_source.toml || status=1; \
	signoff run signoff/kohala_tsg.toml || status=1; \
	$(MAKE) -k check-1024 check-1024-bad handoff-checks own-checks || status=1; \
	exit $$status

# CI
# The kit comes first. Then three lanes run side by side, each with its steps in order: the partition's
# bench, the top's bench, and the flow from synthesis to the early sign-off runs and the short checks.
CI_FIRST = kit
CI_PARTITION_BENCH = bench-tsg_source
CI_TOP_BENCH = bench-kohala_tsg
CI_FLOW = check-1024-bad synth-tsg_source synth-kohala_tsg tsg_source-place-global equiv-tsg_source \
          spare-setup-bad tsg_source-place tsg_source-early-def early-tsg_source early-kohala_tsg tsg_source-check \
          floorplan-spares-bad floorplan-idle-bad xprop-phase-bad stop-at-end stop-at-end-bad check-1024
CI_STEPS = $(CI_FIRST) $(CI_PARTITION_BENCH) $(CI_TOP_BENCH) $(CI_FLOW)

# Cores of each lane
# A bench lane gets the 4 cores of one bench build and no more. With a fifth, the sign-off command starts
# a second build beside the first, and a build's largest compilers take over 6 GB each, so two benches
# that build two at a time can run the machine out of memory.
CI_PARTITION_BENCH_CORES = 4
CI_TOP_BENCH_CORES = 4
CI_FLOW_CORES = 4

# A check that makes nothing must still run, so a step that make finds nothing to do for fails here.
CI_MUST_RUN = tsg_source-early-def tsg_source-check

# Each step's output goes to its own log, which is printed in full when the step fails. A step that
# leaves no result, such as one of a lane that was killed, counts as failed.
ci:
	@begin=$$(date +%s); mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/*.log $(BUILD)/ci/results; \
	run_lane() { \
	  cores=$$1; shift; \
	  for step in "$$@"; do \
	    start=$$(date +%s); log=$(BUILD)/ci/$$step.log; \
	    $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$$cores > $$log 2>&1; status=$$?; \
	    if [[ " $(CI_MUST_RUN) " == *" $$step "* ]] && grep -q "Nothing to be done" $$log; then \
	      echo "$$step did not run" >> $$log; status=1; fi; \
	    if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	    echo "== $$step: $$result in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci/results; \
	  done; \
	}; \
	run_lane $(CI_FLOW_CORES) $(CI_FIRST); \
	run_lane $(CI_PARTITION_BENCH_CORES) $(CI_PARTITION_BENCH) & \
	run_lane $(CI_TOP_BENCH_CORES) $(CI_TOP_BENCH) & \
	run_lane $(CI_FLOW_CORES) $(CI_FLOW) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q "^== $$step: PASS" $(BUILD)/ci/results; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "==== $(BUILD)/ci/$$step.log"; cat $(BUILD)/ci/$$step.log 2>/dev/null || echo "$$step left no log"; \
	done; \
	echo "ci took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
