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

# Depth first over the built clock tree, so that the flops of one leaf net
# follow each other and the leaves of one buffer or clock gate stay
# together. Hold on a shift path then sees only the skew inside a leaf.
proc scan_order_by_tree {clock_port} {
    set block [ord::get_db_block]
    set order [clock_tree_order [[$block findBTerm $clock_port] getNet] {0 0}]
    set total [llength [scan_flops]]
    if {[llength $order] != $total} {
        error "scan: the clock tree reaches [llength $order] of $total scan flops"
    }
    return $order
}

proc clock_tree_order {net position} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm SI] ne "NULL"} {
            lappend flops $inst
            continue
        }
        # A register without a scan twin (one with an asynchronous reset)
        # ends the walk, which would otherwise follow its data.
        if {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend branches [list $inst [$out getNet]]
            }
        }
    }

    set order {}
    while {[llength $flops]} {
        set index [nearest_index [lmap inst $flops { $inst getLocation }] $position]
        set inst [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend order $inst
        set position [$inst getLocation]
    }
    while {[llength $branches]} {
        set index [nearest_index [lmap branch $branches { [lindex $branch 0] getLocation }] $position]
        set net [lindex $branches $index 1]
        set branches [lreplace $branches $index $index]
        set below [clock_tree_order $net $position]
        if {[llength $below]} {
            lappend order {*}$below
            set position [[lindex $below end] getLocation]
        }
    }
    return $order
}

proc nearest_index {locations position} {
    lassign $position x0 y0
    set best 0
    set best_distance inf
    set index 0
    foreach location $locations {
        lassign $location x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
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

# Rewires a stitched chain in a new order. The buffers that repair put
# behind scan_in and ahead of scan_out stay, and a buffer that the new order
# leaves without a load is removed.
proc restitch_scan_chain {order in_port out_port} {
    set block [ord::get_db_block]

    # chain start behind the port buffers
    set previous [[$block findBTerm $in_port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        set feeds_chain 0
        foreach iterm [$previous getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set feeds_chain 1
            } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$feeds_chain || $next eq ""} break
        set previous $next
    }

    # new order
    set candidates {}
    foreach inst $order {
        set si [$inst findITerm SI]
        foreach iterm [[$si getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend candidates [[$iterm getInst] getName]
            }
        }
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # chain end ahead of the port buffer
    set out_term [$block findBTerm $out_port]
    set driver ""
    foreach iterm [[$out_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm SI] ne "NULL"} {
        $out_term disconnect
        $out_term connect $previous
    } elseif {[llength [[$out_term getNet] getITerms]] == 1} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        # Repair may have buffered the old last flop's output for its
        # functional loads and the port together. That buffer stays with
        # them, and the port gets a buffer of its own.
        set name [regsub -all {\W} $out_port _]
        set net [odb::dbNet_create $block ${name}_net]
        $out_term disconnect
        $out_term connect $net
        set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        set box [[lindex [$out_term getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }

    # buffers left without a load
    set removed 0
    while {[llength $candidates]} {
        set candidates [lassign $candidates name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
        if {$input eq "NULL"} continue
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend candidates [[$iterm getInst] getName]
            }
        }
    }
    puts "scan: chain of [llength $order] flops stitched again, $removed unloaded buffers removed"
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
