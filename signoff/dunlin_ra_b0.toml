# ==============================================================================
# dunlin_ra_b0.toml  Top-level sign-off configuration, revision B0
# ==============================================================================

include = "signoff/dunlin_ra.common.toml"

[vars]
RESULTS      = "build/dunlin_ra/results/asap7/dunlin_ra/b0"
ENGINE_RUN   = "build/signoff/full-ra_engine_b0"
ENGINE_VIEWS = "build/ra_engine/final_b0"

# B0 gives the north 9 um of the A0 outline to the host-side encoder.
[[goal]]
figure = "die_area_um2"
max    = 59220
