# ============================================================================
# ime_array.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/ime_array.limits.toml", "signoff/ime_array.power.toml",
           "signoff/ime_array.common.toml"]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"
