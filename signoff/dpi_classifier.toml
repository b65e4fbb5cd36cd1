# ============================================================================
# dpi_classifier.toml: sign-off configuration of the hardened block
# ============================================================================

include = "signoff/dpi_classifier.limits.toml"
design  = "design.json"

[files]
synth = "build/dpi_classifier/1_synth.v"
odb   = "build/dpi_classifier/6_final.odb"
gds   = "build/dpi_classifier/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
