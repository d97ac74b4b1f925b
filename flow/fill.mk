# FILL
# The merge writes each level's GDS unfilled, and the fill makes the level's final GDS from it. The top
# merges the partition's filled GDS, so its own fill keeps clear of the partition's.
tsg_source_FILL_LAYERS = Activ Metal1 Metal2 Metal3 Metal4 Metal5
kohala_tsg_FILL_LAYERS = Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal2
FILL_SCRIPT = scripts/gds_fill.py

# $(call fill_gds,LEVEL,INPUT,OUTPUT,LOG[,SETTINGS])
fill_gds = env INPUT_GDS=$2 OUTPUT_GDS=$3 TOP=$1 FILL_LAYERS='$($1_FILL_LAYERS)' $5 \
           $(KLAYOUT) -zz -r $(FILL_SCRIPT) > $4 2>&1

define fill_rules
$(STAMPS)/$1-fill: $(BUILD)/$1/final/$1_unfilled.gds $(FILL_SCRIPT) FORCE
	$$(content_stamp)

$(BUILD)/$1/final/$1.gds: $(STAMPS)/$1-fill
	$$(call fill_gds,$1,$(BUILD)/$1/final/$1_unfilled.gds,$$@.part,$(BUILD)/$1/final/fill.log) \
	  || { tail -20 $(BUILD)/$1/final/fill.log; exit 1; }
	sed -n '/^fill of/,$$$$p' $(BUILD)/$1/final/fill.log
	mv $$@.part $$@
endef
$(foreach level,tsg_source kohala_tsg,$(eval $(call fill_rules,$(level))))

# The kit's own fillers take their region from the seal ring, which no level draws. Given that region,
# the fill must stop and write nothing.
FILL_BAD = $(BUILD)/checks/fill-bad

fill-bad: $(BUILD)/tsg_source/final/tsg_source_unfilled.gds
	rm -rf $(FILL_BAD)
	mkdir -p $(FILL_BAD)
	! $(call fill_gds,tsg_source,$<,$(FILL_BAD)/tsg_source.gds,$(FILL_BAD)/fill.log,REGION_LAYER=EdgeSeal.drawing)
	grep 'FILL ERROR: tsg_source gets no fill on $(tsg_source_FILL_LAYERS),' $(FILL_BAD)/fill.log
	test ! -e $(FILL_BAD)/tsg_source.gds
	@echo "fill-bad: the fill stopped on a level given no region, as it must"

# DENSITY
# The kit's density rules over a level's GDS, filled or not, as a table. A layer without its line in the
# kit's report, or a run that ends early, fails the target. Missed rules are listed, not failed, because
# only the top's run covers the whole die, and sign-off judges it.
DENSITY_RUN = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_LAYERS = Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# $(call density_table,GDS,TOP,FOLDER)
define density_table
rm -rf $3
mkdir -p $3
start=$$(date +%s); \
  $(PYTHON_EXE) $(DENSITY_RUN) --path=$1 --topcell=$2 --run_dir=$3/run --density_only --density_thr=$(THREADS) \
  > $3/density.log 2>&1; \
  echo "kit density run: exit $$?, $$(( $$(date +%s) - start )) s" >> $3/density.log
grep -q 'density table completed' $3/density.log || { tail -20 $3/density.log; echo "density run of $1 did not finish"; exit 1; }
ls $3/run/*_density.lyrdb > /dev/null || { echo "density run of $1 left no report"; exit 1; }
{ echo "density of $1 ($2), kit density rules"; \
  grep -o 'Total Area *= .*' $3/density.log; \
  printf '%-10s %12s %8s  %s\n' layer 'area um2' density limits; \
  for layer in $(DENSITY_LAYERS); do \
    area=$$(grep -oP ": $$layer +Area += +\K[0-9.]+" $3/density.log) && \
    density=$$(grep -oP ": $$layer +Density % = +\K[0-9.]+%" $3/density.log) && \
    limits=$$(grep -oP ": $$layer +Density % = +[0-9.]+% +\K.*" $3/density.log) \
    || { echo "no $$layer line in $3/density.log" >&2; exit 1; }; \
    printf '%-10s %12s %8s  %s\n' $$layer $$area $$density "$$limits"; \
  done; \
  echo "rules missed (markers):"; \
  grep -ho "<category>'[^']*'</category>" $3/run/*_density.lyrdb | sed "s/<category>'\(.*\)'<\/category>/\1/" | sort | uniq -c \
    | awk '{ printf "  %s (%s)\n", $$2, $$1; found = 1 } END { if (!found) print "  none" }'; \
  grep -o 'kit density run: .*' $3/density.log; \
} > $3/density.txt
cat $3/density.txt
endef

define density_rules
density-$1: $(BUILD)/$1/final/$1.gds
	$$(call density_table,$$<,$1,$(BUILD)/checks/density-$1)

density-$1-unfilled: $(BUILD)/$1/final/$1_unfilled.gds
	$$(call density_table,$$<,$1,$(BUILD)/checks/density-$1-unfilled)
endef
$(foreach level,tsg_source kohala_tsg,$(eval $(call density_rules,$(level))))
.PHONY: fill-bad $(foreach level,tsg_source kohala_tsg,density-$(level) density-$(level)-unfilled)

# The whole die with no fill at either level, merged from the top's DEF and the partition's unfilled GDS,
# for the specification's table before fill
$(BUILD)/checks/die_unfilled/kohala_tsg.gds: $(BUILD)/kohala_tsg/final/kohala_tsg.def $(BUILD)/tsg_source/final/tsg_source_unfilled.gds
	mkdir -p $(@D)
	DEF=$< GDS=$@.part TOP=kohala_tsg LEFS='$(kohala_tsg_LEFS)' \
	  CELL_GDS='$(CELL_GDS) $(KIT_DIR)/$(SRAM).gds $(BUILD)/tsg_source/final/tsg_source_unfilled.gds' \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	mv $@.part $@

.PHONY: density-die-unfilled
density-die-unfilled: $(BUILD)/checks/die_unfilled/kohala_tsg.gds
	$(call density_table,$<,kohala_tsg,$(BUILD)/checks/density-die-unfilled)
