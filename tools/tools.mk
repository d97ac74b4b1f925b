# TOOLS
GATESYN = gatesyn
PNR = laypnr
SIMULATOR = poppy
EQCHECK = eqcheck

STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(BUILD)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version; $(PNR) -version)

# SYNTHESIS
# $(call synthesize,LEVEL,FOLDER,FILE_LIST)
# An SDC line that synthesis can't run is only a warning there (SDC-002), so the log is searched for it.
define synthesize
rm -rf $2/stages $2/hints
$(GATESYN) tools/synth.tcl $1 $2 $3 > $2/synth.log 2>&1 || { tail -20 $2/synth.log; exit 1; }
! grep -E 'SDC-002|ERROR' $2/synth.log
grep -E 'FLOW-040|SEQ-011' $2/synth.log
endef

# EQUIVALENCE
# $(call prove_equal,LEVEL,NETLIST,FOLDER,CLOCKS,BLACKBOXES[,SYNTHESIS[,RESETS]])
# eqcheck refuses links and inputs beside its job, so it runs in the real folder with its inputs in in/.
# The reference is the RTL of the level's synthesis folder, or of SYNTHESIS, whose file list it reads.
# With RESETS the run starts from those inputs held at 0 for a few ticks, which pairs registers that
# have other names in the two designs.
EQCHECK_BUDGET_S = 1200
define prove_equal
rm -rf $3
mkdir -p $3/in
$(GATESYN) ref --top $1 --lib $(STDCELL_LIB) --lib $(SRAM_SLOW_LIB) $(foreach box,$5,--blackbox $(box)) \
  --remove-port scan_out -o $3/in/reference.v --findings $3/in/findings.txt $$(cat $(or $6,$(BUILD)/$1/synth)/files.f) > $3/ref.log 2>&1 \
  || { cat $3/ref.log; exit 1; }
tclsh scripts/remove_port.tcl $2 $3/in/netlist.v $1 scan_out
cp -r $(or $6,$(BUILD)/$1/synth)/hints $3/in/hints
cp $(STDCELL_LIB) $(SRAM_SLOW_LIB) $3/in/
sed -e "s|@TOP@|$1|" -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$4)|" \
    -e "s|@CONTROL_RULE@|$(if $(word 2,$4),off,on)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
    -e "s|@LIBS@|'in/$(notdir $(STDCELL_LIB))', 'in/$(notdir $(SRAM_SLOW_LIB))'|" tools/eqcheck.yaml.in > $3/job.yaml
$(if $7,printf 'reset: {%s}\nreset_cycles: 4\n' "$$(for reset in $7; do printf '%s: 0, ' $$reset; done | sed 's/, $$//')" >> $3/job.yaml)
cd $$(realpath $3) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
  echo "eqcheck $1: exit $$status"; test $$status -eq 0
endef

# LAYOUT TOOL SETTINGS
# Settings of the layout tool's own, sourced by each stage of a level after its design is read.
kohala_tsg_TOOL_SETTINGS = tools/settings_kohala_tsg.tcl

# The layout tool's own extraction commands, which every stage that extracts sources
export TOOL_EXTRACTION = tools/extraction.tcl

# The layout tool's routing of a metal fix's nets, with per-net layers and antenna bridges
FIX_ROUTING = tools/route_fix.tcl

# PROJECT CHECKS
# $(call simulate,FILE_LIST,TOP,LOG,DEFINES)
# Four-state run with the cell models' timing blocks off. It exits 1 on $error or $fatal.
CHECK_THREADS ?= 4
simulate = $(SIMULATOR) sim -f $1 --top $2 $(addprefix -D,$4) -nospecify --threads $(CHECK_THREADS) > $3 2>&1

# $(call layout_script,SCRIPT,LOG,ENVIRONMENT)
layout_script = env $3 $(PNR) -exit -no_init -threads $(CHECK_THREADS) $1 > $2 2>&1
