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
# must stay as they are, and so must the grid's layers above the signal
# routes (V7 to M9), so only M1 to M7 and the vias between them change.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change on the release's base layers"
