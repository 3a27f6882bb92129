# ==============================================================================
# ra_engine_b0.toml  Engine partition sign-off configuration, revision B0
# ==============================================================================

include = "signoff/ra_engine.common.toml"

# Results folder of the flow, which -D RESULTS=... can point elsewhere
[vars]
RESULTS = "build/ra_engine/results/asap7/ra_engine/b0"
