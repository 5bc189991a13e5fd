# ============================================================================
# pdn.tcl
# sf_top supply nets, bumps and power grid
# ============================================================================

source flow/sf_top/setup.tcl
load_top_stage 2_floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- supply nets
# Every slice sits on the switched rail, so its VDD pin joins VDD_SF. That
# rule comes first, because the first matching rule decides.
set slice_names [lmap inst [slice_insts] { $inst getName }]
set slice_pattern "^([join $slice_names |])\$"

add_global_connection -net VDD_SF -inst_pattern $slice_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD    -inst_pattern {.*}           -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern {.*}           -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- bands
set die    [$block getDieArea]
set die_w  [um [$die xMax]]
set die_h  [um [$die yMax]]

lassign [spine_band] spine_y0 spine_y1
set spine_mid [expr {($spine_y0 + $spine_y1) / 2.0}]

# A band is {y0 y1 power net}. VSS runs through all three.
set bands [list \
    [list 0.0       $spine_y0 VDD_SF] \
    [list $spine_y0 $spine_y1 VDD] \
    [list $spine_y1 $die_h    VDD_SF]]

proc band_power {y} {
    foreach band $::bands {
        lassign $band y0 y1 net
        if {$y >= $y0 && $y < $y1} {
            return $net
        }
    }
    return VDD_SF
}

# ---------------------------------------------------------------- bump grid
# Bumps stand on a 50 um grid centred on the die, with one row on the
# spine's centre line. VDD and VSS alternate on that row, and VDD_SF and VSS
# alternate in a checkerboard over the slice rows.
set bump_x0 [expr {$die_w / 2.0 - floor(($die_w / 2.0 - $bump_pad) / $bump_pitch) * $bump_pitch}]
set bump_y0 [expr {$spine_mid - floor(($spine_mid - $bump_pad) / $bump_pitch) * $bump_pitch}]

set bumps {}
for {set y $bump_y0} {$y <= $die_h - $bump_pad} {set y [expr {$y + $bump_pitch}]} {
    set row [expr {round(($y - $spine_mid) / $bump_pitch)}]
    for {set x $bump_x0} {$x <= $die_w - $bump_pad} {set x [expr {$x + $bump_pitch}]} {
        set column [expr {round(($x - $bump_x0) / $bump_pitch)}]
        if {($row + $column) % 2 == 0} {
            set net [band_power $y]
        } else {
            set net VSS
        }
        lappend bumps [list $net $x $y]
    }
}

# ---------------------------------------------------------------- upper grid
proc strap {net layer x0 y0 x1 y1} {
    set db_net [$::block findNet $net]
    set swires [$db_net getSWires]
    if {[llength $swires] == 0} {
        set swire [odb::dbSWire_create $db_net ROUTED]
    } else {
        set swire [lindex $swires 0]
    }
    odb::dbSBox_create $swire [$::tech findLayer $layer] \
        [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# Vertical straps of a power net are cut at each band edge, so that no VDD
# metal lies over a slice. VSS runs the full height.
proc vertical_straps {layer width x net_kind} {
    set half [expr {$width / 2.0}]
    if {$net_kind eq "ground"} {
        strap VSS $layer [expr {$x - $half}] 0.0 [expr {$x + $half}] $::die_h
        return
    }
    foreach band $::bands {
        lassign $band y0 y1 net
        set bottom [expr {$y0 == 0.0 ? 0.0 : $y0 + $::band_gap}]
        set top    [expr {$y1 == $::die_h ? $::die_h : $y1 - $::band_gap}]
        strap $net $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
    }
}

# M9 pairs repeat every 10 um, five to a bump pitch. Power straps lie 5 um
# either side of each bump column, so a power bump covers two of them.
# Every fifth power strap carries VDD_SF across the spine to join the north
# and south rows into one net.
set m9_width $strap9_width
set m9_pair  $strap9_pair

for {set x [expr {$bump_x0 - floor($bump_x0 / $m9_pair) * $m9_pair}]} {$x < $die_w} {set x [expr {$x + $m9_pair}]} {
    if {$x - $m9_width / 2.0 > 0.0 && $x + $m9_width / 2.0 < $die_w} {
        vertical_straps M9 $m9_width $x ground
    }

    set power_x [expr {$x + $m9_pair / 2.0}]
    if {$power_x + $m9_width / 2.0 >= $die_w} continue
    set phase [expr {fmod($power_x - $bump_x0 + 100 * $bump_pitch, $bump_pitch)}]
    if {abs($phase - $bridge_offset) < 1e-6} {
        strap VDD_SF M9 [expr {$power_x - $m9_width / 2.0}] 0.0 \
            [expr {$power_x + $m9_width / 2.0}] $die_h
    } else {
        vertical_straps M9 $m9_width $power_x power
    }
}

# M8 pairs follow the bump rows, and each strap lies wholly in one band.
set m8_width $strap8_width
set m8_pair  $strap8_pair

for {set y [expr {$spine_mid - floor($spine_mid / $m8_pair) * $m8_pair}]} {$y < $die_h} {set y [expr {$y + $m8_pair / 2.0}]} {
    set y0 [expr {$y - $m8_width / 2.0}]
    set y1 [expr {$y + $m8_width / 2.0}]
    set net [band_power $y]
    if {[band_power $y0] ne [band_power $y1] || $y0 < 0.0 || $y1 > $die_h} continue
    if {abs(fmod($y - $spine_mid + 100 * $m8_pair, $m8_pair)) < 1e-6} {
        set net VSS
    }
    strap $net M8 0.0 $y0 $die_w $y1
}

# M7 straps take the grid down to the slices' M6 pins and to the spine's M6
# straps. They sit on M7 tracks, and at 0.288 um they block six tracks each,
# about 7% of M7, so the fabric wires keep their way over the north row.
foreach centre [m7_strap_centres $die_w] {
    lassign $centre x kind
    vertical_straps M7 $strap7_width $x $kind
}

# ---------------------------------------------------------------- lower grid and vias
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SF

define_pdn_grid -existing

# Rails and straps in the spine, and vias through the upper grid. The M6
# straps are counted to end within the spine, since they would run on over
# the slices' M6 pins.
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid spine -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid spine -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset $strap5_offset -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width $strap6_width -spacing $strap6_spacing \
    -pitch $strap6_pitch -offset [expr {$spine_y0 + $strap6_offset}] \
    -number_of_straps [expr {int(($spine_y1 - $spine_y0 - 2 * $strap6_offset) / $strap6_pitch) + 1}] \
    -nets {VDD VSS}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch $cut_pitch_6_7
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch $cut_pitch_8_9

# The slices' M6 pins join the M7 straps above them.
define_pdn_grid -name slices -macro -instances $slice_pattern -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_6_7

pdngen -dont_add_pins

# ---------------------------------------------------------------- bump pins
# Each bump is a pin of its net on the M9 straps under its pad.
set m9 [$tech findLayer M9]
set pad_half [expr {$bump_pad / 2.0}]
foreach net_name $grid_nets {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
}

set bump_count [dict create]
foreach bump $bumps {
    lassign $bump net_name x y
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus FIRM
    set pieces 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set x0 [expr {max([um [$box xMin]], $x - $pad_half)}]
            set x1 [expr {min([um [$box xMax]], $x + $pad_half)}]
            set y0 [expr {max([um [$box yMin]], $y - $pad_half)}]
            set y1 [expr {min([um [$box yMax]], $y + $pad_half)}]
            if {$x1 - $x0 >= $m9_width - 1e-6 && $y1 > $y0} {
                odb::dbBox_create $pin $m9 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
                incr pieces
            }
        }
    }
    if {$pieces == 0} {
        error [format "bump %s at (%.1f, %.1f) lies on no strap of its net" $net_name $x $y]
    }
    dict incr bump_count $net_name
}
dict for {net_name count} $bump_count {
    puts [format "bumps: %-6s %d" $net_name $count]
}

# ---------------------------------------------------------------- checks
foreach net_name $grid_nets {
    check_power_grid -net $net_name -floorplanning
}

run_hook after_pdn
save_stage 3_pdn
