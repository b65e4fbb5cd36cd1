# ============================================================================
# setup_kit.tcl: withdraw the 512x32 SRAM and copy run-time views
# ============================================================================
source flow/dpi_classifier/setup.tcl

# ----------------------------------------------------------------------------
# Withdrawn macro
# ----------------------------------------------------------------------------
# The memory release withdraws the 512x32 macro, so every view of it leaves
# the installed kit and any instance of it fails to link.
set views [glob -nocomplain -directory $sram_kit_dir */$withdrawn*]
foreach view $views {
    file delete -force $view
}
puts "removed [llength $views] views of $withdrawn"

set left [glob -nocomplain -directory $sram_kit_dir */$withdrawn*]
if {[llength $left]} {
    error "views of $withdrawn are still in the kit: $left"
}

file mkdir $kit_dir

# ----------------------------------------------------------------------------
# SRAM abstract with antenna gate area
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna values, so check_antennas would pass nets into
# the macro that break the rule in the GDS. Each input pin gets a gate area.
set stream [open $sram_kit_dir/lef/$sram_master.lef]
set lines [split [read $stream] \n]
close $stream

set output {}
set gate_pins 0
foreach line $lines {
    lappend output $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend output "      ANTENNAGATEAREA 0.06 ;"
        incr gate_pins
    }
}
if {$gate_pins != 57} {
    error "expected 57 input pins in $sram_master, found $gate_pins"
}
set stream [open $sram_lef w]
puts -nonewline $stream [join $output \n]
close $stream
puts "wrote $sram_lef ($gate_pins input pins)"

# ----------------------------------------------------------------------------
# SRAM Liberty without the pin slew limit
# ----------------------------------------------------------------------------
# addr0, wmask0 and addr1 carry max_transition 0.04, the top of the macro's
# slew index, which no sky130hd cell meets at the slow corner. The flow's copy
# drops it, and the SDC holds those pins to a limit of its own.
set stream [open $sram_kit_dir/lib/[file tail $sram_lib]]
set lines [split [read $stream] \n]
close $stream

set output {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    lappend output $line
}
if {$dropped != 3} {
    error "expected 3 pin slew limits in [file tail $sram_lib], found $dropped"
}
set stream [open $sram_lib w]
puts -nonewline $stream [join $output \n]
close $stream
puts "wrote $sram_lib ($dropped pin limits dropped)"
