# ============================================================================
# dpi_classifier.sdc: functional-mode constraints of dpi_classifier
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 13.33 [get_ports clk]
create_clock -name hclk -period 20.00 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode: scan_en 0 selects the functional D input of every scan
# flop and holds the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: test_mode 0 keeps the reset synchronizer in the rst_n path.
set_case_analysis 0 [get_ports test_mode]

source constraints/dpi_classifier_ports.sdc

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# Each scan_out is driven by the last flop of its chain, whose value nothing
# outside the block reads in functional mode. The outputs are timed against
# their budget in shift mode only, as the scan ports' limits state.
set_false_path -to [get_ports {scan_out[*]}]

# Each scan_in reaches only the scan-data input (SCD) of its chain's first
# flop, through buffers, and with scan_en at 0 the flop's mux does not
# select it. make scan-input-check proves this on the placed and the final
# database. The inputs are timed against their budget in shift mode only.
set_false_path -from [get_ports {scan_in[*]}]
