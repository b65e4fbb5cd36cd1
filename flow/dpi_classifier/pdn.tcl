# ============================================================================
# pdn.tcl: power grid of dpi_classifier on met4 and met5
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid sizes
# ----------------------------------------------------------------------------
set rail_width      0.48
set stripe_width    1.60
set pair_spacing    1.16
set open_pitch      108.56
set strap_width     6.40
set strap_pitch     27.20
set strap_offset    13.60
set track_pitch     0.92

# Channel pairs stand only where the macro's channel edge has no pin (x 29.6
# to 77.5 um and 334.3 to 413.4 um in the macro's own frame), at the inner end
# of each gap and 4 to 6 um clear of the nearest pin. A stripe under a met4 pin
# would leave that pin no straight access from the channel.
set channel_pairs   {70.0 341.7}

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDefUnits]
set pdn_core  [$pdn_block getCoreArea]
set grid_lx   [expr {double([$pdn_core xMin]) / $pdn_dbu}]
set grid_ux   [expr {double([$pdn_core xMax]) / $pdn_dbu}]

set columns {}
foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend columns [list [expr {double([$box xMin]) / $pdn_dbu}] \
                              [expr {double([$box xMax]) / $pdn_dbu}]]
    }
}
set columns [lsort -unique -real -index 0 $columns]

# Stripe centres lie midway between met4 tracks, so that a stripe blocks two
# tracks and not three.
proc between_tracks {x} {
    global track_pitch
    return [expr {$track_pitch * round($x / $track_pitch)}]
}

proc add_stripe_pairs {first pitch count} {
    global grid_lx stripe_width pair_spacing
    add_pdn_stripe -grid core_grid -layer met4 -width $stripe_width -spacing $pair_spacing \
        -offset [expr {[between_tracks $first] - $grid_lx}] \
        -pitch  [between_tracks $pitch] -number_of_straps $count
}

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# met5 straps run to the die edges, where the chip's straps abut them; they
# are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer met5 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary

# Open areas west of, between and east of the macro clusters
set edges [list $grid_lx]
foreach column $columns {
    lassign $column lx ux
    lappend edges [expr {$lx - $macro_halo}] [expr {$ux + $macro_halo}]
}
lappend edges $grid_ux
foreach {lx ux} $edges {
    if {$ux - $lx < $open_pitch} {
        continue
    }
    set count [expr {round(($ux - $lx) / $open_pitch)}]
    set pitch [expr {($ux - $lx) / $count}]
    add_stripe_pairs [expr {$lx + $pitch / 2}] $pitch $count
}

# Channel pairs under each macro column
foreach column $columns {
    set lx [lindex $column 0]
    set first [lindex $channel_pairs 0]
    set pitch [expr {[lindex $channel_pairs 1] - $first}]
    add_stripe_pairs [expr {$lx + $first}] $pitch [llength $channel_pairs]
}

# A pair in each driver column beside a high-word macro, whose rows no other
# stripe reaches
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set gap_lx [lindex $west 1]
    set gap_ux [lindex $east 0]
    if {$gap_ux - $gap_lx < $open_pitch} {
        add_stripe_pairs [expr {$gap_ux - ($driver_column + $macro_halo) / 2}] $open_pitch 1
    }
}

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supply pins are met4 stripes along their left and right edges.
# The core grid's met5 straps cross every macro and drop onto them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
