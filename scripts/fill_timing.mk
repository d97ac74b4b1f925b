.PHONY: fill-timing fill-timing-bad

# FILL TIMING ESTIMATE
# Sign-off extracts the databases, which carry no fill. Each level is extracted again with the fill
# shapes of its own GDS as a grounded net, the difference per net is added to sign-off's parasitics,
# and both levels and the flat design are timed with it at both corners in both modes, against
# every bar that sign-off and the flat timing check hold.
FILL_TIMING = $(CHECKS)/fill-timing
DAC_HOLD_BAR = 0.05
FILL_GDS_tsg_source = $(BUILD)/tsg_source/final/tsg_source.gds
FILL_GDS_kohala_tsg = $(BUILD)/kohala_tsg/final/kohala_tsg.gds
FILLED_tsg_source = Metal1 Metal2 Metal3 Metal4 Metal5
FILLED_kohala_tsg = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal2

# A level is timed as sign-off times it, one corner to a session, with the flow platform's copy of the
# cell libraries, an older revision than the kit's, so that the unfilled column reads sign-off's
# figures. The flat design is timed as the flat timing check times it, both corners in one session
# with the project's libraries, which is where the flat bars are held.
SIGNOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LEVEL_SLOW_LIBS = $(SIGNOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/$(SRAM)_slow_1p08V_125C.lib
LEVEL_FAST_LIBS = $(SIGNOFF_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_DIR)/$(SRAM)_fast_1p32V_m55C.lib
FILL_TIMING_ENV = BUILD=$(BUILD) LEFS='$(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/$(SRAM).lef' \
                  PARTITION_LEF=$(BUILD)/tsg_source/abstract/tsg_source.lef \
                  PARTITION_SLOW_LIB=$(BUILD)/tsg_source/abstract/tsg_source_slow.lib \
                  PARTITION_FAST_LIB=$(BUILD)/tsg_source/abstract/tsg_source_fast.lib DAC_HOLD=$(DAC_HOLD_BAR)

# Netlist, slow and fast SPEF of a level, chosen as every timing check chooses them
fill_inputs = $(shell echo 'source scripts/level_inputs.tcl; puts [level_inputs $1]' | BUILD=$(BUILD) tclsh)

# $(call fill_capacitance,LEVEL,FOLDER[,OPTIONS])
# The fill must come from the layout in the database, so a GDS older than the database stops the run.
define fill_capacitance
test -f $(FILL_GDS_$1) || { echo "fill-timing: missing input $(FILL_GDS_$1)"; exit 1; }
test $(FILL_GDS_$1) -nt $(BUILD)/$1/final/final.odb || { echo "fill-timing: $(FILL_GDS_$1) is older than $(BUILD)/$1/final/final.odb"; exit 1; }
$(PYTHON_EXE) scripts/fill_spef.py shapes --gds $(FILL_GDS_$1) --top $1 --layers $(FILLED_$1) \
  --out $2/spef/$1_fill.txt --summary $2/spef/$1_fill_summary.txt
$(call layout_script,scripts/fill_wires.tcl,$2/log/extract-$1.log,DATABASE=$(BUILD)/$1/final/final.odb \
  FILL_LIST=$2/spef/$1_fill.txt OUT=$2/spef) || { tail -5 $2/log/extract-$1.log; exit 1; }
grep -h '^fill extraction:' $2/log/extract-$1.log
inputs="$(call fill_inputs,$1)"; test -n "$$inputs" || { echo "fill-timing: no inputs for $1"; exit 1; }; \
  set -- $$inputs; \
  python3 scripts/fill_spef.py add --level $1 --unfilled $2/spef/$1_unfilled.spef --filled $2/spef/$1_filled.spef \
    --nets $2/spef/$1_nets.tsv --spef slow=$$2 fast=$$3 $3 --out $2/spef \
    --table $2/spef/$1_added.tsv --summary $2/spef/$1_added.txt
endef

# $(call fill_run,FOLDER,SCOPE,MODE,CORNERS,VARIANT,LOG,SLOW_LIBS,FAST_LIBS,SDC) times one session
fill_run = $(call layout_script,scripts/fill_timing.tcl,$1/log/$6.log,$(FILL_TIMING_ENV) FILLED=$1/spef \
             RESULTS=$1/slack.txt RUNS=$1/runs.txt MISSES=$1/missed.txt SCOPE=$2 MODE=$3 CORNERS="$4" \
             VARIANT=$5 SLOW_LIBS="$7" FAST_LIBS="$8" SDC=$9)

# $(call fill_sessions,FOLDER) runs every session, whatever the ones before it gave. The partition
# alone takes its own constraints, the top and the flat design the top's.
define fill_sessions
for scope in tsg_source kohala_tsg flat; do \
  case $$scope in \
    flat) sessions=slow+fast; slow_libs='$(SLOW_LIBS)'; fast_libs='$(FAST_LIBS)'; sdc=kohala_tsg;; \
    *) sessions='slow fast'; slow_libs='$(LEVEL_SLOW_LIBS)'; fast_libs='$(LEVEL_FAST_LIBS)'; sdc=$$scope;; \
  esac; \
  for mode in func shift; do for corners in $$sessions; do for variant in unfilled filled; do \
    log=$$scope-$$mode-$$corners-$$variant; \
    $(call fill_run,$1,$$scope,$$mode,$${corners/+/ },$$variant,$$log,$$slow_libs,$$fast_libs,constraints/$${sdc}_$$mode.sdc) \
      || status=1; \
    grep -h -E '^fill timing: .*:|CHK-|Error' $1/log/$$log.log; \
  done; done; done; \
done
endef

# Unfilled and filled slack side by side, with the change that the fill gives. A row is marked where a
# figure is missing or under its bar.
define fill_table
{ echo "Fill timing estimate of $(BUILD) at $$(git rev-parse --short HEAD), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
  echo "fill from $(FILL_GDS_tsg_source) and $(FILL_GDS_kohala_tsg)"; echo; \
  cat $1/spef/tsg_source_fill_summary.txt $1/spef/kohala_tsg_fill_summary.txt; echo; \
  cat $1/spef/tsg_source_added.txt $1/spef/kohala_tsg_added.txt; echo; \
  awk -v dac_bar=$(DAC_HOLD_BAR) ' \
    function cell(key, variant) { return ((key, variant) in slack) ? sprintf("%9.3f", slack[key, variant]) : sprintf("%9s", "-") } \
    { key = sprintf("%-10s %-5s %-4s %-8s", $$1, $$2, $$3, $$4); if (!(key in seen)) { seen[key] = 1; order[++count] = key } \
      slack[key, $$5] = $$6 } \
    END { printf "%-30s %9s %9s %9s %6s\n", "scope mode corner check", "unfilled", "filled", "change", "bar"; \
      for (row = 1; row <= count; row++) { key = order[row]; bar = (key ~ /dac_hold/) ? dac_bar : 0; mark = ""; \
        for (variant in wanted) if (!((key, variant) in slack) || slack[key, variant] < bar) mark = "  MISSED"; \
        change = ((key, "unfilled") in slack && (key, "filled") in slack) ? \
          sprintf("%+9.3f", slack[key, "filled"] - slack[key, "unfilled"]) : sprintf("%9s", "-"); \
        printf "%-30s %s %s %s %6.3f%s\n", key, cell(key, "unfilled"), cell(key, "filled"), change, bar, mark } } \
    BEGIN { wanted["unfilled"]; wanted["filled"] }' $1/slack.txt; \
  echo; if [ -s $1/missed.txt ]; then echo "Missed bars, with the fill on the nets of their worst paths (nominal):"; \
    cat $1/missed.txt; else echo "Every bar is met."; fi; \
  echo; echo "Sessions:"; cat $1/runs.txt; } > $1/fill_timing.txt
endef

fill-timing:
	@rm -rf $(FILL_TIMING)
	@mkdir -p $(FILL_TIMING)/spef $(FILL_TIMING)/log
	@echo "fill-timing: $(BUILD) at $$(git rev-parse --short HEAD)"
	$(call fill_capacitance,tsg_source,$(FILL_TIMING))
	$(call fill_capacitance,kohala_tsg,$(FILL_TIMING))
	@touch $(FILL_TIMING)/slack.txt $(FILL_TIMING)/missed.txt
	@status=0; $(call fill_sessions,$(FILL_TIMING)); \
	$(call fill_table,$(FILL_TIMING)); cat $(FILL_TIMING)/fill_timing.txt; \
	! grep -q MISSED $(FILL_TIMING)/fill_timing.txt && test $$status -eq 0

# BAD INPUTS
# Fill on the data nets adds hold margin, so the bad input puts ten times the fill's capacitance on
# the clock nets alone. The output registers' own clock branch, the longer one, then gains more delay
# than the branch of the registers that feed them, so the flat hold at dac_* must miss its bar and
# the misses must name their nets. Without its fill list a level's extraction must stop, and so must
# it with the partition's fill moved 2 um east, as the fill of another layout would lie.
FILL_TIMING_BAD = $(CHECKS)/fill-timing-bad
FILL_TIMING_BAD_OPTIONS = --clock-only --scale 10

fill-timing-bad:
	@rm -rf $(FILL_TIMING_BAD)
	@mkdir -p $(FILL_TIMING_BAD)/spef $(FILL_TIMING_BAD)/log
	$(call fill_capacitance,tsg_source,$(FILL_TIMING_BAD),$(FILL_TIMING_BAD_OPTIONS))
	$(call fill_capacitance,kohala_tsg,$(FILL_TIMING_BAD),$(FILL_TIMING_BAD_OPTIONS))
	! $(call fill_run,$(FILL_TIMING_BAD),flat,func,slow fast,filled,flat-func-filled,$(SLOW_LIBS),$(FAST_LIBS),constraints/kohala_tsg_func.sdc)
	grep -E 'fill timing: .*hold at dac_\* at (slow|fast) is .* under its bar of $(DAC_HOLD_BAR) ns' $(FILL_TIMING_BAD)/log/flat-func-filled.log
	grep -A3 'hold at dac_' $(FILL_TIMING_BAD)/missed.txt
	! $(call layout_script,scripts/fill_wires.tcl,$(FILL_TIMING_BAD)/log/extract-missing.log,DATABASE=$(BUILD)/tsg_source/final/final.odb \
	  FILL_LIST=$(FILL_TIMING_BAD)/spef/none.txt OUT=$(FILL_TIMING_BAD)/spef)
	grep -E 'CHK-0060.*missing input .*none.txt' $(FILL_TIMING_BAD)/log/extract-missing.log
	awk 'FNR == NR { if ($$1 == "UNITS") unit = $$4; if ($$1 == "DIEAREA") { right = $$7 / unit; nextfile } next } \
	  $$4 + 2 <= right { printf "%s %.3f %s %.3f %s\n", $$1, $$2 + 2, $$3, $$4 + 2, $$5 }' \
	  $(BUILD)/tsg_source/final/tsg_source.def $(FILL_TIMING_BAD)/spef/tsg_source_fill.txt > $(FILL_TIMING_BAD)/spef/moved.txt
	! $(call layout_script,scripts/fill_wires.tcl,$(FILL_TIMING_BAD)/log/extract-moved.log,DATABASE=$(BUILD)/tsg_source/final/final.odb \
	  FILL_LIST=$(FILL_TIMING_BAD)/spef/moved.txt OUT=$(FILL_TIMING_BAD)/spef)
	grep -E 'CHK-0062.*must then come from another layout' $(FILL_TIMING_BAD)/log/extract-moved.log
	@echo "fill-timing-bad: the fill's capacitance on the clock nets alone ($(FILL_TIMING_BAD_OPTIONS)) missed the dac_* hold bar, and the missing and the moved fill stopped the extraction, as they must"
