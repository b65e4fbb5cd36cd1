# ============================================================================
# 7_views.tcl: hand-off views of the final block, one session
# ============================================================================
source flow/dpi_classifier/setup.tcl
source flow/lib/flow.tcl
source flow/dpi_classifier/backend.tcl

# ----------------------------------------------------------------------------
# One corner or one mode a session
# ----------------------------------------------------------------------------
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses above the block, so each corner has its own session.
# read_sdc adds to what is loaded and nothing clears it, so the shift SDC is
# written in a session of its own (MODE=shift) from the slow SPEF.
set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner_lib(typ) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set_thread_count $threads
set ::start [clock seconds]
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $final_db
source $rc_setup
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Shift mode constraints
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    read_spef $views_dir/${design}_$corner.spef
    read_constraints $sdc_shift
    write_sdc -no_timestamp $views_dir/${design}_shift.sdc
    elapsed "views shift"
    exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------
# Written before the driving cell is taken off below, so that the SDC keeps
# the port drivers of the block's own sign-off.
read_constraints $sdc_func
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views_dir/${design}_func.sdc
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model is written in functional mode. The ports' driving cell is taken
# off first, or it would be counted into every arc of the model. The SPEF is
# read again after the SDC, whose port loads are timed wrongly until then.
set_drive 0 [all_inputs]
read_spef $views_dir/${design}_$corner.spef
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# ----------------------------------------------------------------------------
# Supply pins of the model
# ----------------------------------------------------------------------------
# The writer gives the supply nets as input pins of no capacitance, which a
# chip netlist would have to drive. They are rewritten as supply pins, with
# the corner's voltage.
set stream [open $lib_file]
set model [read $stream]
close $stream

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "$lib_file: no nom_voltage"
}
set voltages {}
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    append voltages "  voltage_map ($name, $level);\n"
    set pin_text "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}"
    set supply "    pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    }"
    if {![regsub $pin_text $model $supply model]} {
        error "$lib_file: no pin $name to rewrite"
    }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $model "\\1$voltages" model
set stream [open $lib_file w]
puts -nonewline $stream $model
close $stream

if {$corner ne "slow"} {
    elapsed "views $corner"
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer's blockage covers only the occupied box (from y = 0.835 um in
# run-5) and met5 as well. It is replaced by one over the whole outline on
# li1 to met4, so that met5 above the block holds only the supply pins.
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set stream [open $lef_file]
set abstract [read $stream]
close $stream

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "%g %g %g %g" [expr {[$die xMin] / double($units)}] \
    [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] \
    [expr {[$die yMax] / double($units)}]]
set blockage "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
    append blockage "    LAYER $layer ;\n      RECT $outline ;\n"
}
append blockage "  END\nEND $design"
if {![regsub "  OBS\n.*?\n  END\nEND $design" $abstract $blockage abstract]} {
    error "$lef_file: no OBS section to replace"
}
set stream [open $lef_file w]
puts -nonewline $stream $abstract
close $stream

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# The netlist is the one that LVS compares: supply pins connected, and the
# fill and tap cells, which have no signal pin, left out.
file copy -force $final_gds $views_dir/$design.gds

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match "*__fill_*" [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/$design.v
elapsed "views $corner"
