# ============================================================================
# floorplan.tcl: macro rows, keep-outs and pins of dpi_classifier
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Utilization counts standard cells and macros over the core. Eight macros of
# 479.78 x 397.50 um take 1.526 mm2. The first synthesis of the RTL gave
# 0.174 mm2 of cells after scan replacement (2_floorplan_util.rpt), so 46%
# needs a core of 3.696 mm2, about 3,604 x 1,025 um as a 3.5:1 strip. The
# first estimate of 0.40 mm2 of cells had given a die of 3,830 x 1,095 um.
#
# Each row of macros is flush with its core edge, and both core edges lie on
# the 2.72 um row grid. The router's grid is 6.9 um, and SRAM top edges route
# 0.7 to 1.5 um above one of its lines. Row lines 4 and 381 give both rows
# such an edge, a core 1,025.44 um high and a die of 3,624 x 1,047.2 um
# (3.46:1):
#   south top edge    4 x 2.72 + 397.50 =  408.38 =  59 x 6.9 + 1.28
#   north top edge  381 x 2.72          = 1036.32 = 150 x 6.9 + 1.32
# The channel between the rows is 230.4 um.

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set core       [$block getCoreArea]
set core_lx    [expr {double([$core xMin]) / $dbu}]
set core_ly    [expr {double([$core yMin]) / $dbu}]
set core_ux    [expr {double([$core xMax]) / $dbu}]
set core_uy    [expr {double([$core yMax]) / $dbu}]
set site_width 0.46

set sram       [[ord::get_db] findMaster $sram_master]
set sram_w     [expr {double([$sram getWidth]) / $dbu}]
set sram_h     [expr {double([$sram getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Port 0 has its pins on the macro's bottom edge and the lower part of its
# left edge. North macros stand R0 and south macros MX, so that every port-0
# edge faces the middle channel. In each cluster the low word is west and the
# high word east, 60 um apart.
proc find_sram {bank} {
    global block sram_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master
            && [string match "*$bank*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $sram_master instance for $bank, found [llength $found]"
    }
    return [lindex $found 0]
}

proc site_x {x} {
    global core_lx site_width
    return [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
}

set north_y [expr {$core_uy - $sram_h}]
set south_y $core_ly

set macro_rows {
    u_sess_b0 session north
    u_sess_b1 session south
    u_rule_b0 rule    north
    u_rule_b1 rule    south
}

set sram_boxes {}
foreach {bank cluster row} $macro_rows {
    set cluster_x [lindex [set region_$cluster] 0]
    set lo_x [site_x $cluster_x]
    set hi_x [site_x [expr {$cluster_x + $sram_w + $macro_gap}]]
    if {$row eq "north"} {
        set y      $north_y
        set orient R0
    } else {
        set y      $south_y
        set orient MX
    }
    foreach half {lo hi} x [list $lo_x $hi_x] {
        set inst [find_sram ${bank}_$half]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        dict set sram_boxes ${bank}_$half [list $x $y [expr {$x + $sram_w}] [expr {$y + $sram_h}]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
proc placement_blockage {lx ly ux uy {soft 0}} {
    global block dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
    return $blockage
}

# Halos on the sides that face logic; the core-edge side needs none.
dict for {name box} $sram_boxes {
    lassign $box lx ly ux uy
    set north [expr {$uy >= $core_uy - 0.01}]
    set halo_ly [expr {$north ? $ly - $macro_halo : $ly}]
    set halo_uy [expr {$north ? $uy : $uy + $macro_halo}]
    placement_blockage [expr {$lx - $macro_halo}] $halo_ly $lx $halo_uy
    placement_blockage $ux $halo_ly [expr {$ux + $macro_halo}] $halo_uy
    if {$north} {
        placement_blockage $lx $halo_ly $ux $ly
    } else {
        placement_blockage $lx $uy $ux $halo_uy
    }
}

# Rows are removed under the hard keep-outs of the gaps, so that no tap or
# filler lands there. Row ends stay on the site grid.
proc cut_rows {lx ly ux uy} {
    global block dbu site_width
    set site_dbu [expr {round($site_width * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= round($ly * $dbu) || [$box yMin] >= round($uy * $dbu)} continue
        if {[$box xMax] <= round($lx * $dbu) || [$box xMin] >= round($ux * $dbu)} continue
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set row_lx [$box xMin]
        set row_ux [$box xMax]
        set row_y  [$box yMin]
        set cut_lx [expr {$row_lx + (round($lx * $dbu) - $row_lx) / $site_dbu * $site_dbu}]
        set cut_ux [expr {$row_lx + (round($ux * $dbu) - $row_lx + $site_dbu - 1) / $site_dbu * $site_dbu}]
        odb::dbRow_destroy $row
        if {$cut_lx > $row_lx} {
            odb::dbRow_create $block ${name}_w $site $row_lx $row_y $orient HORIZONTAL \
                [expr {($cut_lx - $row_lx) / $site_dbu}] $site_dbu
        }
        if {$cut_ux < $row_ux} {
            odb::dbRow_create $block ${name}_e $site $cut_ux $row_y $orient HORIZONTAL \
                [expr {($row_ux - $cut_ux) / $site_dbu}] $site_dbu
        }
    }
}

proc gap_keepout {lx ly ux uy} {
    placement_blockage $lx $ly $ux $uy
    cut_rows $lx $ly $ux $uy
}

# The gap between the low and high macro stays empty, but for a column of
# address drivers beside the high macro's left-edge pins (addr0[7:1], csb0,
# web0), which lie up to 171 um from the channel.
foreach {bank cluster row} $macro_rows {
    lassign [dict get $sram_boxes ${bank}_lo] lo_lx lo_ly lo_ux lo_uy
    lassign [dict get $sram_boxes ${bank}_hi] hi_lx hi_ly hi_ux hi_uy
    set column_lx [expr {$hi_lx - $driver_column}]
    set column_ux [expr {$hi_lx - $macro_halo}]
    gap_keepout [expr {$lo_ux + $macro_halo}] $lo_ly $column_lx $lo_uy
    if {$row eq "north"} {
        gap_keepout $column_lx [expr {$lo_ly + $driver_reach}] $column_ux $lo_uy
    } else {
        gap_keepout $column_lx $lo_ly $column_ux [expr {$lo_uy - $driver_reach}]
    }
}

# Soft blockages keep the channel's mouths at each cluster end clear of logic,
# so that the wires into the channel have room; repair buffers may still go there.
set channel_ly [expr {$south_y + $sram_h + $macro_halo}]
set channel_uy [expr {$north_y - $macro_halo}]
foreach cluster {session rule} {
    lassign [set region_$cluster] cluster_lx cluster_ux
    set west_x [site_x $cluster_lx]
    set east_x [expr {[site_x [expr {$cluster_lx + 2 * $sram_w + $macro_gap}]] + $sram_w}]
    placement_blockage $west_x $channel_ly [expr {$west_x + $mouth_depth}] $channel_uy 1
    placement_blockage [expr {$east_x - $mouth_depth}] $channel_ly $east_x $channel_uy 1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The stream and the clock enter on the west edge, verdicts leave on the east
# edge, and AHB-Lite uses the north edge above the west region only, because
# the north macros block met1 to met4 up to the core edge from 700 um on.
# The south edge carries no pins.
proc port_names {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern || [string match $pattern $name]} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc place_pin_row {patterns edge from to} {
    global die_area pin_layer_h pin_layer_v
    lassign $die_area die_lx die_ly die_ux die_uy
    set names [port_names $patterns]
    set step [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list $die_lx $position]; set layer $pin_layer_h; set size {1.4 0.3} }
            east  { set location [list $die_ux $position]; set layer $pin_layer_h; set size {1.4 0.3} }
            north { set location [list $position $die_uy]; set layer $pin_layer_v; set size {0.14 1.4} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set channel_mid [expr {($channel_ly + $channel_uy) / 2}]

# West edge: test pins south, clock and reset at the channel, stream north
place_pin_row {scan_in* scan_en test_mode scan_out[7]}   west  20 220
place_pin_row {clk rst_n}                                  west  [expr {$channel_mid - 10}] [expr {$channel_mid + 10}]
place_pin_row {s_axis_*}                                   west  [expr {$channel_mid + 30}] [expr {[lindex $die_area 3] - 20}]

# East edge: the verdict link beside the channel, and each core chain's scan
# output at the height of its band of flops (see scan.tcl), so that every
# chain ends near its pin
place_pin_row {verdict_*}                                  east  [expr {$channel_mid + 12}] [expr {$channel_mid + 140}]
set band_height [expr {($core_uy - $core_ly) / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set y [expr {$core_ly + ($chain + 0.5) * $band_height}]
    if {$y > $channel_mid - 12 && $y < $channel_mid + 142} {
        set y [expr {$channel_mid - 24}]
    }
    place_pin_row [list "scan_out\[$chain\]"] east [expr {$y - 1}] [expr {$y + 1}]
}

# North edge: fabric clock, reset, AHB-Lite and interrupt, x below 680 um
place_pin_row {hclk hresetn ahb_* irq}                     north 20 [expr {$ahb_pin_limit - 10}]
