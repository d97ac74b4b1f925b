include = "signoff/tsg_source.limits.toml"
design = "designs/tsg_source.json"

[files]
synth = "build/tsg_source/synth/tsg_source.v"
def = "build/tsg_source/final/tsg_source.def"
gds = "build/tsg_source/final/tsg_source.gds"

# Every rule of the kit's deck, run once on the closing database
[decks]
extra_rules = true

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/tsg_source_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
