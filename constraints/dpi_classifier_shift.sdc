# ============================================================================
# dpi_classifier_shift.sdc: scan shift constraints of dpi_classifier
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 50.00 [get_ports clk]
create_clock -name hclk -period 50.00 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode: scan_en 1 selects the scan input of every scan flop and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: test_mode 1 bypasses the reset synchronizer, so rst_n reaches
# the core registers directly.
set_case_analysis 1 [get_ports test_mode]

source constraints/dpi_classifier_ports.sdc
