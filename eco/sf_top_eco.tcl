# ============================================================================
# sf_top_eco.tcl
# Release 1.2 broadcast ECO on the routed top
# ============================================================================

source flow/sf_top/setup.tcl
source tools/eco_hooks.tcl

set start     [setting SF_ECO_START $build_root/sf_top/7_final.odb]
set build_dir [file dirname $start]
load_top_stage [file rootname [file tail $start]] 1
set build_dir [setting SF_ECO_OUT $build_root/sf_top_eco]
file mkdir $build_dir/reports

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Every instance of the start, with its master and place, for the check at
# the end that only new cells and fill changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set start_nets [$net getName] [lsort $pins]
}

# The router records every change from here on, so that only the nets
# touched are routed again.
global_route -start_incremental

# ============================================================================
# Queries
# ============================================================================

# Names in the database keep the escapes of the netlist's brackets, so each
# is compared with them taken out.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc find_inst {name} {
    foreach inst [$::block getInsts] {
        if {[plain [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc find_register {base} {
    set found {}
    set prefix "$base\$_"
    foreach inst [$::block getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $base"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location_of $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The net behind a port's input buffer, which the logic reads
proc buffered_input {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![string match BUF* [master_of [lindex $loads 0]]]} {
        error "eco: $port does not feed one buffer"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

# A reset synchroniser's output in its true sense. Its last flop's QN and
# test_mode meet in a NOR2, whose output joins hresetn or rst_sf_n in an
# AO21 that drives the registers' reset.
proc reset_net {sync} {
    set last [find_register $sync.last_n]
    foreach load [loads_of [pin_net $last QN]] {
        if {![string match NOR2* [master_of $load]]} continue
        foreach next [loads_of [pin_net [$load getInst] Y]] {
            if {[string match AO21* [master_of $next]] && [[$next getMTerm] getName] eq "B"} {
                return [pin_net [$next getInst] Y]
            }
        }
    }
    error "eco: no reset output behind $sync"
}

# ============================================================================
# Objects of the change
# ============================================================================

# ---------------------------------------------------------------- hclk side
set data_phase [find_register u_ahb_regs.data_phase]
set data_write [find_register u_ahb_regs.data_write]
set cmd_req    [find_register u_ahb_regs.cmd_req]
set ack_sync   [find_register u_ahb_regs.u_cmd_ack_sync.q]
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address [find_register "u_ahb_regs.data_addr\[$bit\]"]
}
set hwdata {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend hwdata [buffered_input "ahb_hwdata\[$bit\]"]
}
set ahb_reset [reset_net u_ahb_reset]
set sf_reset  [reset_net u_sf_reset]

# hrdata[3] leaves through its port buffer, ahead of which the readback joins.
set readback_buffer [driver_of [[$block findBTerm "ahb_hrdata\[3\]"] getNet]]
if {$readback_buffer eq "NULL" || ![string match BUF* [master_of $readback_buffer]]} {
    error "eco: ahb_hrdata\[3\] has no port buffer"
}
set readback_buffer [$readback_buffer getInst]

# ---------------------------------------------------------------- clk_sf side
# Response word bits: [9:8] op, [7:6] status, [5:2] holders.
set ports 4
for {set port 0} {$port < $ports} {incr port} {
    for {set bit 2} {$bit <= 9} {incr bit} {
        set out_word($port,$bit) [find_register "u_rsp_xbar.g_port\[$port\].out_word\[$bit\]"]
    }
}

# The flops of a port's output register run on one gated leaf net.
set xbar_registers {}
for {set port 0} {$port < $ports} {incr port} {
    lappend xbar_registers $out_word($port,6)
}
lassign [centre_of $xbar_registers] xbar_x xbar_y
puts [format "eco: response output registers centred at (%.1f, %.1f)" $xbar_x $xbar_y]

# ============================================================================
# New cells
# ============================================================================

set new_cells {}

# Net names carry a suffix of their own, since a netlist may not give a cell
# and a net one name.
proc new_net {name} {
    set name ${name}_net
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

# Each new cell starts at its target, and legalization later moves it into
# the nearest gap that the fill removal opens.
proc new_cell {kind name location connections} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "eco: no master $kind"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    lassign $location x y
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc output_of {inst pin name} {
    set net [new_net $name]
    [$inst findITerm $pin] connect $net
    return $net
}

# Cuts a load pin from its net and drives it from a new net
proc take_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [new_net $name]
    $iterm connect $net
    return [list $old $net]
}

proc qn {inst} {
    return [pin_net $inst QN]
}

# ---------------------------------------------------------------- mode register and command decode
# Every register reached here drives its true value at D and its complement
# at QN, as synthesis left them. A CMD write is accepted when the data phase
# writes word 0 and no command is in flight; codes 5 and 6 are the two with
# bit 2 set and bits 1 and 0 unequal.
set regs_at [centre_of [list $cmd_req $data_phase [lindex $address 0]]]

set i [new_cell AND5x1 eco_address_high $regs_at [list \
    A [qn [lindex $address 1]] B [qn [lindex $address 2]] C [qn [lindex $address 3]] \
    D [qn [lindex $address 4]] E [qn [lindex $address 5]]]]
set address_high_zero [output_of $i Y eco_address_high_zero]

set i [new_cell NOR2x1 eco_write_phase $regs_at [list A [qn $data_phase] B [qn $data_write]]]
set write_phase [output_of $i Y eco_write_phase]

set i [new_cell AND2x2 eco_idle $regs_at [list A [qn $cmd_req] B [qn $ack_sync]]]
set idle [output_of $i Y eco_idle]

set i [new_cell AND5x1 eco_cmd_accept $regs_at [list \
    A $write_phase B [qn [lindex $address 0]] C $address_high_zero D $idle E [lindex $hwdata 2]]]
set accept_high [output_of $i Y eco_cmd_accept_high]

set i [new_cell XOR2x2 eco_code_split $regs_at [list A [lindex $hwdata 1] B [lindex $hwdata 0]]]
set code_split [output_of $i Y eco_code_split]

# accepted CMD 5 or 6, out of reset
set i [new_cell AND3x1 eco_broadcast_write $regs_at [list A $accept_high B $code_split C $ahb_reset]]
set broadcast_write [output_of $i Y eco_broadcast_write]

# CMD 5 and 6 raise the command request as codes 1 to 4 do
lassign [take_pin $cmd_req D eco_cmd_req_next] request_old request_new
new_cell OR2x2 eco_cmd_request $regs_at [list A $request_old B $broadcast_write Y $request_new]

# The mode register: set by CMD 5, cleared by CMD 6, held otherwise, and
# cleared by the hclk reset. Its next state is
#   write & reset & hwdata[0] | ~write & reset & mode
set broadcast_flop [new_cell SDFHx1 "u_ahb_regs.broadcast\$_SDFFE_PP0P_" $regs_at {}]
set mode_n [output_of $broadcast_flop QN eco_broadcast_mode_n]

set i [new_cell INVx1 eco_broadcast_mode $regs_at [list A $mode_n]]
set mode [output_of $i Y eco_broadcast_mode]

set i [new_cell NAND2x1 eco_broadcast_hold $regs_at [list A $accept_high B $code_split]]
set hold [output_of $i Y eco_broadcast_hold]

set broadcast_next [new_net eco_broadcast_next]
new_cell AO32x1 eco_broadcast_next $regs_at [list \
    A1 $hold A2 $ahb_reset A3 $mode B1 $broadcast_write B2 [lindex $hwdata 0] Y $broadcast_next]
[$broadcast_flop findITerm D] connect $broadcast_next

# ---------------------------------------------------------------- STATUS bit 3
# A read of word 1 returns the mode in bit 3, where the old read data has 0.
set readback_at [location_of $readback_buffer]
set i [new_cell NOR2x1 eco_status_phase $readback_at [list A [qn $data_phase] B [qn [lindex $address 0]]]]
set status_phase [output_of $i Y eco_status_phase]

set i [new_cell AND4x1 eco_status_mode $readback_at [list A $status_phase B [qn $data_write] C $address_high_zero D $mode]]
set status_mode [output_of $i Y eco_status_mode]

lassign [take_pin $readback_buffer A eco_hrdata_3] readback_old readback_new
new_cell OR2x2 eco_status_bit $readback_at [list A $readback_old B $status_mode Y $readback_new]

# ---------------------------------------------------------------- flag synchroniser
# Both stages are cleared by the clk_sf reset, and the first stage takes the
# mode bit's complement straight from the long wire:
#   meta = reset & mode,  flag = reset & meta
set i [new_cell INVx1 eco_sf_reset_n [list $xbar_x $xbar_y] [list A $sf_reset]]
set sf_reset_n [output_of $i Y eco_sf_reset_n]

set meta_flop [new_cell SDFHx1 "u_broadcast_sync.meta\$_SDFF_PP0_" [list $xbar_x $xbar_y] {}]
set flag_flop [new_cell SDFHx1 "u_broadcast_sync.q\$_DFF_P_" [list $xbar_x $xbar_y] {}]

set meta_next [new_net eco_broadcast_meta_next]
new_cell NOR2x1 eco_broadcast_meta [list $xbar_x $xbar_y] [list A $sf_reset_n B $mode_n Y $meta_next]
[$meta_flop findITerm D] connect $meta_next
set meta_n [output_of $meta_flop QN eco_broadcast_meta_n]

set flag_next [new_net eco_broadcast_flag_next]
new_cell NOR2x1 eco_broadcast_flag [list $xbar_x $xbar_y] [list A $sf_reset_n B $meta_n Y $flag_next]
[$flag_flop findITerm D] connect $flag_next
set flag_n [output_of $flag_flop QN eco_broadcast_flag_n]

# The flag, in its true sense, goes to each port's output register.
set i [new_cell INVx2 eco_broadcast_flag_true [list $xbar_x $xbar_y] [list A $flag_n]]
set flag [output_of $i Y eco_broadcast_flag]

# ---------------------------------------------------------------- response override
# Each port's output register takes the flag beside the word, and the word
# is changed on its way to the port: while the flag was set at the load, a
# slice's lookup answer leaves as HIT, or LOCKED, with every holder group.
# The top's own answers carry OFF and pass.
#   lookup    = op[1] == op[0]
#   holders  |= flag & lookup & ~(status == OFF)
#   status[0]|= flag & lookup & ~status[1]
# The decode reads the registers' QN, and the new term joins each bit ahead
# of the port's last driver: by OR where that is a buffer, by AND with the
# term's complement where it is an inverter.
set port_lsb 22
for {set port 0} {$port < $ports} {incr port} {
    set at [location_of $out_word($port,6)]
    puts [format "eco: port %d output register at (%.1f, %.1f)" $port {*}$at]
    set word_clock [pin_net $out_word($port,6) CLK]

    # The brackets keep the escapes that the start's names carry, so that
    # every tool reads the name as one identifier.
    set loaded [new_cell SDFHx1 "u_rsp_xbar.g_port\\\[$port\\\].out_broadcast\$_DFF_P_" $at [list D $flag CLK $word_clock]]
    set loaded_n [output_of $loaded QN eco_port${port}_broadcast_n]
    set port_flops($port) $loaded

    set i [new_cell XOR2x2 eco_port${port}_not_lookup $at [list A [qn $out_word($port,9)] B [qn $out_word($port,8)]]]
    set not_lookup [output_of $i Y eco_port${port}_not_lookup]

    set i [new_cell NOR2x1 eco_port${port}_lookup $at [list A $loaded_n B $not_lookup]]
    set lookup [output_of $i Y eco_port${port}_broadcast_lookup]

    # status is not OFF where either bit's QN is high
    set terms(holders) [list OA21x2 [list A1 [qn $out_word($port,7)] A2 [qn $out_word($port,6)] B $lookup] \
                             OAI21x1 [list A1 [qn $out_word($port,7)] A2 [qn $out_word($port,6)] B $lookup]]
    set terms(hit)     [list AND2x2 [list A $lookup B [qn $out_word($port,7)]] \
                             NAND2x1 [list A $lookup B [qn $out_word($port,7)]]]
    set made [dict create]
    foreach {bit term} {2 holders 3 holders 4 holders 5 holders 6 hit} {
        set port_name "fab${port}_rsp_data\[[expr {$bit + $port_lsb}]\]"
        set driver [driver_of [[$block findBTerm $port_name] getNet]]
        set driver_master [master_of $driver]
        if {[string match BUF* $driver_master]} {
            set sense true
            set gate OR2x2
        } elseif {[string match INV* $driver_master]} {
            set sense complement
            set gate AND2x2
        } else {
            error "eco: $port_name is driven by $driver_master"
        }
        if {![dict exists $made $term,$sense]} {
            lassign $terms($term) true_kind true_pins complement_kind complement_pins
            set kind [expr {$sense eq "true" ? $true_kind : $complement_kind}]
            set pins [expr {$sense eq "true" ? $true_pins : $complement_pins}]
            set i [new_cell $kind eco_port${port}_${term}_$sense $at $pins]
            dict set made $term,$sense [output_of $i Y eco_port${port}_${term}_$sense]
        }
        lassign [take_pin [$driver getInst] A eco_port${port}_bit_$bit] old new
        new_cell $gate eco_port${port}_bit_$bit $at [list A $old B [dict get $made $term,$sense] Y $new]
    }
}
puts "eco: [llength $new_cells] logic cells added"

# ============================================================================
# Clock and scan
# ============================================================================

# ---------------------------------------------------------------- chains
# A chain runs from its scan_in port through SI and QN, across any buffers,
# delay cells or inverters that repair left on the way, to its scan_out port.
proc chain_flops {in_port out_port} {
    set net [[$::block findBTerm $in_port] getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_link $net $out_port] kind item
        if {$kind eq "end"} {
            return $flops
        }
        lappend flops $item
        set net [pin_net $item QN]
    }
    error "eco: chain from $in_port does not end"
}

# The next flop's scan input or the chain's port, behind a net and any
# buffers, delay cells or inverters between them
proc next_link {net out_port} {
    set front [list $net]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out_port} {
                    return [list end $bterm]
                }
            }
            foreach load [loads_of $net] {
                if {[[$load getMTerm] getName] eq "SI"} {
                    return [list flop [$load getInst]]
                }
                if {[regexp {^(BUF|HB|INV)} [master_of $load]]} {
                    lappend next_front [pin_net [$load getInst] Y]
                }
            }
        }
        set front $next_front
    }
    error "eco: no scan link behind [$net getName]"
}

# The new flops go into a chain ahead of the flop nearest to them among
# those on the same clock net, whose scan input comes straight from the
# flop before it. The new flops then share their neighbours' clock and scan
# enable nets, and no link runs between a gated and an ungated branch.
proc insert_in_chain {flops in_port out_port clock_net} {
    set chain [chain_flops $in_port $out_port]
    lassign [centre_of $flops] x y
    set best "NULL"
    set best_distance 1e9
    foreach inst $chain {
        if {[pin_net $inst CLK] ne $clock_net} continue
        set si [pin_net $inst SI]
        set driver [driver_of $si]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
        lassign [location_of $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no link of the chain from $in_port on [$clock_net getName]"
    }
    set enable [pin_net $best SE]
    set previous [pin_net $best SI]
    [$best findITerm SI] disconnect
    foreach inst $flops {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            [$inst findITerm CLK] connect $clock_net
        }
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    [$best findITerm SI] connect $previous
    puts [format "eco: %d flops into the chain from %s ahead of %s, %.1f um away" \
        [llength $flops] $in_port [plain [$best getName]] $best_distance]
    return $best
}

# A clock net that no clock gate drives, near the given place
proc free_clock_net {registers} {
    foreach inst $registers {
        set net [pin_net $inst CLK]
        set driver [driver_of $net]
        if {$driver ne "NULL" && ![string match ICG* [master_of $driver]]} {
            return $net
        }
    }
    error "eco: no ungated clock net among [llength $registers] registers"
}

# The mode register takes the clock net of the command request register,
# which no gate enables. The synchroniser takes that of the ungated clk_sf
# register nearest to it.
set hclk_net [free_clock_net [list $cmd_req]]

set clk_sf_registers {}
foreach inst [chain_flops "scan_in\[8\]" "scan_out\[8\]"] {
    set driver [driver_of [pin_net $inst CLK]]
    if {$driver eq "NULL" || [string match ICG* [master_of $driver]]} continue
    lassign [location_of $inst] ix iy
    lappend clk_sf_registers [list [expr {abs($ix - $xbar_x) + abs($iy - $xbar_y)}] $inst]
}
set clk_sf_registers [lmap item [lsort -real -index 0 $clk_sf_registers] {lindex $item 1}]
set clk_sf_net [free_clock_net $clk_sf_registers]

set chain_8_before [llength [chain_flops "scan_in\[8\]" "scan_out\[8\]"]]
set chain_9_before [llength [chain_flops "scan_in\[9\]" "scan_out\[9\]"]]
insert_in_chain [list $meta_flop $flag_flop] "scan_in\[8\]" "scan_out\[8\]" $clk_sf_net
for {set port 0} {$port < $ports} {incr port} {
    insert_in_chain [list $port_flops($port)] "scan_in\[8\]" "scan_out\[8\]" [pin_net $port_flops($port) CLK]
}
insert_in_chain [list $broadcast_flop] "scan_in\[9\]" "scan_out\[9\]" $hclk_net
set chain_8_after [llength [chain_flops "scan_in\[8\]" "scan_out\[8\]"]]
set chain_9_after [llength [chain_flops "scan_in\[9\]" "scan_out\[9\]"]]
puts "scan: one chain of $chain_8_after flops from scan_in\[8\] to scan_out\[8\]"
puts "scan: one chain of $chain_9_after flops from scan_in\[9\] to scan_out\[9\]"

# Supply pins of the new cells
global_connect

# ============================================================================
# Placement
# ============================================================================

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

# A new cell goes into a run of abutting fill cells in one row, as near its
# target as such a run is wide enough. Only the fill under it is removed,
# and the cell takes the row's orientation, so nothing of the start moves.
set removed_fill {}
set site_width [[lindex [$block getRows] 0] getSpacing]

proc fill_runs {x y reach} {
    set box [odb::Rect [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![is_fill $inst]} continue
        set bbox [$inst getBBox]
        if {![$box overlaps [$bbox getBox]]} continue
        dict lappend rows [$bbox yMin] [list [$bbox xMin] [$bbox xMax] $inst]
    }
    set runs {}
    dict for {row_y cells} $rows {
        set run {}
        set end -1
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x_min x_max inst
            if {[llength $run] && $x_min != $end} {
                lappend runs [list $row_y $run]
                set run {}
            }
            lappend run $cell
            set end $x_max
        }
        if {[llength $run]} {
            lappend runs [list $row_y $run]
        }
    }
    return $runs
}

proc row_at {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "eco: no row at [expr {double($y) / $::units}] um"
}

proc place_in_fill {inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    foreach reach {10 30 80} {
        foreach run [fill_runs $x $y [expr {round($reach * $::units)}]] {
            lassign $run row_y cells
            set run_start [lindex $cells 0 0]
            set run_end [lindex $cells end 1]
            if {$run_end - $run_start < $width} continue
            set site $::site_width
            set origin [[row_at $row_y] getOrigin]
            set left [expr {$x - $width / 2}]
            set left [expr {max($run_start, min($run_end - $width, $left))}]
            set left [expr {[lindex $origin 0] + (($left - [lindex $origin 0] + $site - 1) / $site) * $site}]
            if {$left + $width > $run_end} continue
            set cost [expr {abs($left + $width / 2 - $x) + 2 * abs($row_y - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row_y $left $cells]
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} {
        error "eco: no run of fill near [plain [$inst getName]]"
    }
    lassign $best row_y left cells
    foreach cell $cells {
        lassign $cell x_min x_max fill
        if {$x_max <= $left || $x_min >= $left + $width} continue
        lappend ::removed_fill [$fill getName]
        $fill setDoNotTouch 0
        odb::dbInst_destroy $fill
    }
    $inst setOrient [[row_at $row_y] getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

proc place_new_cells {cells} {
    foreach inst $cells {
        place_in_fill $inst
    }
    check_placement
}

place_new_cells $new_cells

# ============================================================================
# Repair of the new nets
# ============================================================================

# Cells and nets of the start are left as they are: repair may size the new
# cells and put repeaters and delay cells on the new nets alone.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

proc added_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && ![is_fill $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc report_new_paths {label} {
    foreach corner $::corners {
        puts [format "eco: %-8s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts [format "eco: %-8s limits: slew %d, capacitance %d, fanout %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

proc report_worst {label} {
    set file $::build_dir/reports/8_eco.$label.paths.txt
    report_checks -path_delay max -corner slow -group_path_count 20 -format end > $file
    report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $file
    report_checks -path_delay min -corner fast -digits 1 -fields {slew cap fanout} >> $file
}

proc repair_cells {} {
    set cells {}
    foreach inst [added_cells] {
        if {$inst ni $::new_cells} {
            lappend cells $inst
        }
    }
    return $cells
}

# ---------------------------------------------------------------- routing
# A net is routed again where any of its pins changed since the start or
# since the last route.
proc net_pins {} {
    set records [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

proc route_changes {routed} {
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $routed $name] && [dict get $routed $name] eq $pins} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "eco: $changed nets to route"

    global_route -end_incremental
    set bottom_layer [lindex [split $::signal_layers -] 0]
    set top_layer [lindex [split $::signal_layers -] 1]
    set drc_report $::build_dir/reports/8_eco.drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 0
    set ::eco_markers -1
    run_hook eco_markers
    if {$::eco_markers < 0} {
        error "eco: no marker count after the route"
    }
    set markers [clear_markers $::eco_markers $drc_report $bottom_layer $top_layer 3]
    if {$markers > 0} {
        error "eco: $markers router markers left"
    }
    extract_parasitics -for_timing -ext_model_file $::kit_dir/rcx_patterns.rules
}

# The start's pins, with the new flops' records as they were before any
# cell was added, so that every net touched is routed again
set routed [dict create]
dict for {name pins} $start_nets {
    set placed {}
    foreach pin $pins {
        lassign $pin inst_name pin_name
        lappend placed [list $inst_name $pin_name [lindex [dict get $start_cells $inst_name] 1]]
    }
    dict set routed $name [lsort $placed]
}

# ---------------------------------------------------------------- first round
# The long wire from the mode register to the synchroniser takes repeaters
# at the flow's spacing, ahead of the first route. Timing repair waits for
# extracted wires, since the estimate of the routed start's wires is no
# guide to hold.
estimate_parasitics -placement
report_new_paths placed
report_worst placed
repair_design -max_wire_length $repeater_spacing
place_new_cells [repair_cells]
route_changes $routed
report_new_paths "round 1"
report_worst round_1

# ---------------------------------------------------------------- second round
# Setup and hold of the new paths on extracted wires, by sizing the new cells
# and by delay cells on the new nets
set before_round [dict create]
foreach inst [added_cells] {
    dict set before_round [$inst getName] [[$inst getMaster] getName]
}
set routed [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
set round_cells {}
foreach inst [added_cells] {
    set name [$inst getName]
    if {![dict exists $before_round $name] || [dict get $before_round $name] ne [[$inst getMaster] getName]} {
        lappend round_cells $inst
    }
}
puts "eco: [llength $round_cells] cells added or resized in the second round"
if {[llength $round_cells]} {
    place_new_cells $round_cells
}
route_changes $routed
report_new_paths "round 2"
report_worst round_2
set repair_cells [repair_cells]

# ---------------------------------------------------------------- fill
# The gaps left beside the new cells take fill of the ECO's own prefix.
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement

# ============================================================================
# Start kept
# ============================================================================

# Every cell of the start stays where it was, with its master, except the
# fill that the new cells displaced.
set moved 0
set resized 0
set gone 0
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed_fill} {
            puts "eco: start cell $name is gone"
            incr gone
        }
        continue
    }
    lassign $record master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set added_fill 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        incr added_fill
    }
}
if {$moved || $resized || $gone} {
    error "eco: $moved start cells moved, $resized resized, $gone removed"
}

# ---------------------------------------------------------------- names
# Repair names its cells by a running count. They take the ECO's prefix, so
# that the frozen check's exceptions name them whatever the count was.
set count 0
foreach inst $repair_cells {
    incr count
    set kind [expr {[string match HB* [[$inst getMaster] getName]] ? "delay" : "repeater"}]
    $inst rename eco_${kind}_$count
}

# ============================================================================
# Views
# ============================================================================

save_stage 8_eco 1
write_verilog -include_pwr_gnd $build_dir/8_eco.pg.v
write_sdc $build_dir/8_eco.sdc

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
read_spef $build_dir/8_eco.spef
report_new_paths routed
report_stage 8_eco

# ============================================================================
# Report
# ============================================================================

set report [open $build_dir/reports/eco.txt w]
puts $report "# Release 1.2 broadcast ECO on [file tail $start]"
puts $report ""
set logic 0
set repeaters 0
set delay 0
set added_area 0.0
foreach inst [added_cells] {
    set added_area [expr {$added_area + [area_of $inst]}]
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
        incr delay
    } elseif {$inst in $repair_cells} {
        incr repeaters
    } else {
        incr logic
    }
    lassign [location_of $inst] x y
    puts $report [format "cell  %-40s %-22s %8.2f %8.2f" [plain [$inst getName]] $master $x $y]
}
puts $report ""
puts $report [format "%-32s %d" logic_cells_added [expr {$logic + $repeaters + $delay}]]
puts $report [format "%-32s %d" "  of which logic" $logic]
puts $report [format "%-32s %d" "  of which repeaters" $repeaters]
puts $report [format "%-32s %d" "  of which delay cells" $delay]
puts $report [format "%-32s %.2f" logic_area_added_um2 $added_area]
puts $report [format "%-32s %d" fill_removed [llength $removed_fill]]
puts $report [format "%-32s %d" fill_added $added_fill]
puts $report [format "%-32s %d" start_cells_moved $moved]
puts $report [format "%-32s %d to %d" chain_8_flops $chain_8_before $chain_8_after]
puts $report [format "%-32s %d to %d" chain_9_flops $chain_9_before $chain_9_after]
foreach corner $corners {
    puts $report [format "%-32s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
    puts $report [format "%-32s %.1f" hold_${corner}_ps [worst_slack -min -corner $corner]]
}
close $report

# New nets over a limit
set violators $build_dir/reports/8_eco.limits.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators

# Paths through the new logic
report_checks -path_delay max -from [get_pins -of_objects [get_cells [plain [$flag_flop getName]]] -filter "direction == output"] \
    -corner slow -format full_clock_expanded -fields {slew cap} -digits 1 > $build_dir/reports/8_eco.flag_path.txt
# Each new scan link: into a new flop's SI, and from its QN into the SI of
# the flop that follows it in the chain
set link_file [open $build_dir/reports/8_eco.scan_links.txt w]
set new_flops [list $meta_flop $flag_flop $broadcast_flop]
for {set port 0} {$port < $ports} {incr port} {
    lappend new_flops $port_flops($port)
}
foreach inst $new_flops {
    set ends [list "[plain [$inst getName]]/SI"]
    foreach load [loads_of [pin_net $inst QN]] {
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend ends "[plain [[$load getInst] getName]]/SI"
        }
    }
    foreach end [lsort -unique $ends] {
        set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $end]] 0]
        puts $link_file [format "%-56s from %-56s hold %6.1f ps" $end \
            [get_full_name [$path startpoint]] [sta::time_sta_ui [$path slack]]]
    }
}
close $link_file
puts "eco: done"
