# ============================================================================
# 3_place.tcl: placement, scan stitching and electrical repair
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

set_thread_count $threads
set ::start [clock seconds]
read_stage $floorplan_db
read_flow_constraints
set_dont_use $dont_use_cells
set_dont_use $clock_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# One tie cell for each constant pin, placed at its load; a shared tie net
# across the strip breaks the slew limit at the SRAMs' tied pins.
repair_tie_fanout -separation 2 $tie_cell/LO
repair_tie_fanout -separation 2 $tie_cell/HI

# conb_1 abutting some cells breaks npc.2 in the GDS
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
# One timing-driven pass, late enough to see the real wire lengths; each pass
# runs a full repair_design, which takes minutes at this size.
global_placement -timing_driven -density $place_density \
    -timing_driven_net_reweight_overflow {30}
puts "elapsed [expr {[clock seconds] - $::start}] s: global placement"
stitch_scan_chains scan_en $scan_chains_clk $scan_chains_hclk $report_dir/3_scan_chains.rpt

# ----------------------------------------------------------------------------
# SRAM pin buffers
# ----------------------------------------------------------------------------
# Every read-data bit gets its first buffer at the macro pin, because
# dout0[11] of u_rule_b0_lo drove 31.9 fF against its 27.56 fF limit in
# run-5. Every address, chip-select and write-enable pin gets its own driver
# there (the block plan's address drive), and on the high macros those land
# in the driver column beside the left edge. The write-data pins share the
# bottom edge with the read data and take no buffer: with one on every din0
# and dout0 pin, global route ended with an overflow of 21 in the gcells
# along the session macros' pin edge on run-5's placement. Setup repair in later
# stages runs without buffer removal, so that they stay. They are not marked
# do-not-touch: repair_design then stops when it buffers the net in front of
# one (RSZ-3006, run-6's first route).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set pin_buffer_cell  sky130_fd_sc_hd__buf_4
set read_buffer_cell sky130_fd_sc_hd__buf_8
set pin_offsets      [list [expr {$macro_halo + 8.0}] [expr {$macro_halo + 20.0}]]
set pin_buffers      {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro [$inst getBBox]
    set count 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|csb0|web0|dout0)} $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # Outside the macro edge that carries the pin, at two distances by
        # turns, so that the buffers fill two rows in front of the pins
        set pin_offset [lindex $pin_offsets [expr {[incr count] % 2}]]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] - [$macro xMin] < [$box yMin] - [$macro yMin]
            && [$box xMin] - [$macro xMin] < [$macro yMax] - [$box yMax]} {
            set x [expr {[$macro xMin] / double($dbu) - $pin_offset}]
        } elseif {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
            set y [expr {[$macro yMin] / double($dbu) - $pin_offset}]
        } else {
            set y [expr {[$macro yMax] / double($dbu) + $pin_offset}]
        }

        set pin [sta::find_pin "[$inst getName]/$name"]
        set buffer_name "[lindex [split [$inst getName] .] end-1]_[string map {[ _ ] {}} $name]_buffer"
        if {[string match dout0* $name]} {
            set buffer [insert_buffer -buffer_cell $read_buffer_cell -net [get_nets -of_objects $pin] \
                -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net]
        } else {
            set buffer [insert_buffer -buffer_cell $pin_buffer_cell -load_pins $pin \
                -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net]
        }
        if {$buffer eq "" || $buffer eq "NULL"} {
            error "no buffer inserted at [$inst getName]/$name"
        }
        lappend pin_buffers [sta::sta_to_db_inst $buffer]
    }
}
puts "[llength $pin_buffers] SRAM pin buffers"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# Port buffers are the flow's port_buffer cell, the cell that the SDC takes
# for the neighbours' drivers, at the inputs and outputs alike. Left to
# choose, buffer_ports took clkdlybuf4s15_1 delay cells for 162 inputs and
# 77 outputs in run-14, which put a delay cell in every port path.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $port_buffer
repair_design
puts "elapsed [expr {[clock seconds] - $::start}] s: repair"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The logic is legalized once before the islands are planned, because cells
# from global placement can sit on a macro and no island stands near them.
detailed_placement
source flow/dpi_classifier/spares.tcl
puts "elapsed [expr {[clock seconds] - $::start}] s: spares"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
puts "elapsed [expr {[clock seconds] - $::start}] s: legalized"

# Every design cell within the reach bound of an island, on the legal places
spare_reach_check $block $report_dir/3_place_spare_reach.rpt

write_db $place_db
exec env SPARE_DB=$place_db SPARE_LIST=$report_dir/3_place_spares.csv \
    openroad -exit -no_init -threads 1 -log $log_dir/3_place_spares.log \
    scripts/spare_list.tcl >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Reports in each mode
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_constraints $sdc_func
report_stage 3_place_func
read_constraints $sdc_shift
report_stage 3_place_shift
