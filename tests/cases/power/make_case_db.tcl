# ============================================================================
# make_case_db.tcl: database of the power group test cases
# ============================================================================
source flow/dpi_classifier/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_kit_dir/lef/$sram_master.lef
read_def tests/cases/power/case.def
write_db $::env(CASE_DB)
