# ============================================================================
# ime_array_metal.toml : sign-off of a metal-only variant
# ============================================================================

include = ["signoff/ime_array.limits.toml", "signoff/ime_array.power.toml",
           "signoff/ime_array.common.toml"]

name = "ime_array-$variant"

[vars]
variant = "trial"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/metal_$variant/6_final.odb"
gds   = "build/metal_$variant/6_final.gds"

# The release's final database is the base. Cells, fill, pins and outline
# must stay as they are, and only the signal layers and their vias change.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "via"]
reason = "metal-only change on the release's base layers"
