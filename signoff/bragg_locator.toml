include = "signoff/bragg_locator.limits.toml"
design = "design.json"

[files]
synth = "build/bragg_locator/synth/synth.v"
odb = "build/bragg_locator/final/final.odb"
gds = "build/bragg_locator/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
