# ==============================================================================
# dunlin_ra.toml  Top-level sign-off configuration, revision A0
# ==============================================================================

include = "signoff/dunlin_ra.common.toml"

[vars]
RESULTS      = "build/dunlin_ra/results/asap7/dunlin_ra/base"
ENGINE_RUN   = "build/signoff/full-ra_engine"
ENGINE_VIEWS = "build/ra_engine/final"
