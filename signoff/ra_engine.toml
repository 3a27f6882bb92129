# ==============================================================================
# ra_engine.toml  Engine partition sign-off configuration, revision A0
# ==============================================================================

include = "signoff/ra_engine.common.toml"

# Results folder of the flow, which -D RESULTS=... can point elsewhere
[vars]
RESULTS = "build/ra_engine/results/asap7/ra_engine/base"
