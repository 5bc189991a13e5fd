# ============================================================================
# write_pins.tcl
# sf_slice pin order file from a placed layout
# ============================================================================

source flow/sf_slice/setup.tcl

set def_file $build_dir/4_place.def
if {[info exists ::env(PINS_DEF)]} {
    set def_file $::env(PINS_DEF)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- interfaces
set interfaces {
    clock    {clk_sf}
    power    {slice_rst_n bi_idle sweep_done}
    request  {req_valid req_data}
    credit   {req_credit rsp_credit}
    response {rsp_valid rsp_data}
    victim   {bi_valid bi_data bi_take bi_ack_valid bi_ack_entry}
    status   {ev_merge perr_valid perr_info}
    scan     {scan_en scan_in scan_out}
}

proc interface_of {port} {
    regsub {\[\d+\]$} $port {} base
    foreach {name bases} $::interfaces {
        if {$base in $bases} {
            return $name
        }
    }
    error "write_pins: port $port belongs to no interface"
}

# ---------------------------------------------------------------- pins by edge
# Offsets count from the clock port, which stands on the middle track of
# the port edge.
set clock_x ""
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$term getName] eq $clock_port} {
        set clock_x $x
    }
    lappend pins [list [$term getName] $x [[$box getTechLayer] getName]]
}
set pins [lsort -integer -index 1 $pins]

set order 0
set rows {}
foreach pin $pins {
    lassign $pin name x layer
    incr order
    dict lappend rows [interface_of $name] [format "%-10s %-18s %-7s %-6s %4d %9.3f" \
        [interface_of $name] $name $port_edge $layer $order [expr {double($x - $clock_x) / $units}]]
}

# ---------------------------------------------------------------- file
set out [open flow/sf_slice/pins.txt w]
puts $out "# ============================================================================"
puts $out "# pins.txt"
puts $out "# sf_slice pin order, written by flow/sf_slice/write_pins.tcl"
puts $out "# ============================================================================"
puts $out "#"
puts $out "# Order counts along the edge from its west end. The offset is the pin"
puts $out "# centre in um from the clock pin, which stands on the middle M5 track."
puts $out "#"
puts $out [format "# %-8s %-18s %-7s %-6s %4s %9s" interface port edge layer order offset]
foreach {name bases} $interfaces {
    puts $out ""
    foreach row [dict get $rows $name] {
        puts $out $row
    }
}
close $out
puts "write_pins: [llength $pins] ports from $def_file"
