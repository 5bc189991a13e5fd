# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------- swap
# Replaces each flop by its scan twin under the same name, keeping D, CLK and
# QN, and ties SE to the scan enable. The router has no scan commands, so the
# swap works on the database.
proc swap_scan_flops {flop_map enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} [$old_master getName] -> kind flavour]} continue
        if {![dict exists $flop_map $kind]} continue

        set new_master [$db findMaster [dict get $flop_map $kind]_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $new_master $name]
        $scan_inst setLocation {*}$location
        $scan_inst setOrient $orient
        $scan_inst setPlacementStatus $status
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# ---------------------------------------------------------------- order
# Snake order over bands of the given height, west to east in even bands.
proc scan_order {flops band_height} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $units))}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 3 }]
}

# A synchroniser's first stage must feed its second stage alone, so the
# second stage follows it in the chain and no chain ends on it.
proc keep_sync_pairs {order first_stage_pattern} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst $order {
        if {![string match $first_stage_pattern [$inst getName]]} continue
        set net [[$inst findITerm QN] getNet]
        foreach load [$net getITerms] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                dict set moved [[$load getInst] getName] [$inst getName]
            }
        }
    }
    set result {}
    foreach inst $order {
        if {[dict exists $moved [$inst getName]]} continue
        lappend result $inst
        if {[string match $first_stage_pattern [$inst getName]]} {
            dict for {second first} $moved {
                if {$first eq [$inst getName]} {
                    lappend result [$block findInst $second]
                }
            }
        }
    }
    return $result
}

# ---------------------------------------------------------------- stitch
# One chain from scan_in to scan_out through every scan flop in the order
# given. The tie cell that held scan_out low is removed.
proc stitch_scan_chain {order in_port out_port} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $in_port] getNet]

    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_term [$block findBTerm $out_port]
    set old_net  [$out_term getNet]
    foreach driver [$old_net getITerms] {
        if {[$driver isOutputSignal]} {
            odb::dbInst_destroy [$driver getInst]
        }
    }
    $out_term disconnect
    $out_term connect $previous
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    puts "scan: one chain of [llength $order] flops from $in_port to $out_port"
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}
