# ============================================================================
# upf_names.tcl
# Names in the power intent against the final layout
# ============================================================================

source checks/kit_views.tcl

set level    $::env(CHECK_LEVEL)
set upf_file $::env(CHECK_UPF)
set signoff  $::env(CHECK_SIGNOFF)
set check    "upf_names $level"
set def_file $signoff/layout/final.def
set netlist  $signoff/layout/final.v
set inputs   [list $upf_file $def_file $netlist]
if {$level eq "sf_top"} {
    lappend inputs $::env(SLICE_VIEWS)/sf_slice.lef
}
require_files $check $inputs

read_kit_lefs
if {$level eq "sf_top"} {
    read_lef $::env(SLICE_VIEWS)/sf_slice.lef
}
read_def $def_file
set block [ord::get_db_block]

# ---------------------------------------------------------------- netlist
# Ports with their direction, and each instance's connected pins
set channel [open $netlist]
set text [read $channel]
close $channel

set netlist_ports {}
foreach {line direction name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;} $text] {
    dict set netlist_ports $name $direction
}
set netlist_pins {}
foreach statement [split $text ";"] {
    if {![regexp {^\s*\S+\s+\\?(\S+)\s+\((.*)\)\s*$} $statement match name body]} continue
    set pins [regexp -all -inline {\.\w+\(} $body]
    if {![llength $pins]} continue
    dict set netlist_pins $name [lmap pin $pins { string range $pin 1 end-1 }]
}
if {![dict size $netlist_ports] || ![dict size $netlist_pins]} {
    puts "FAIL $check: no ports or instances read from $netlist"
    exit 1
}

# ---------------------------------------------------------------- lookups
set faults {}
set names_checked 0

proc fault {message} {
    lappend ::faults $message
}

proc scoped {scope name} {
    if {$scope eq ""} {
        return $name
    }
    return $scope/$name
}

proc instance {name} {
    incr ::names_checked
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fault "instance $name is not in the DEF"
        return NULL
    }
    if {![dict exists $::netlist_pins $name]} {
        fault "instance $name is not in the netlist"
    }
    return $inst
}

# Direction as the DEF gives it: INPUT, OUTPUT or INOUT
proc port_direction {name} {
    incr ::names_checked
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fault "port $name is not in the DEF"
        return ""
    }
    return [$bterm getIoType]
}

proc logic_port {name direction} {
    set found [port_direction $name]
    if {$found eq ""} return
    if {![dict exists $::netlist_ports $name]} {
        fault "port $name is not in the netlist"
    } elseif {[dict get $::netlist_ports $name] ne [string tolower $direction]} {
        fault "port $name is [dict get $::netlist_ports $name] in the netlist, $direction expected"
    }
    if {$found ne $direction} {
        fault "port $name is $found in the DEF, $direction expected"
    }
}

# A pin INSTANCE/PIN, with the direction of its master's terminal
proc instance_pin {path direction} {
    set name [file dirname $path]
    set pin  [file tail $path]
    set inst [instance $name]
    if {$inst eq "NULL"} return
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fault "pin $path is not in the DEF"
        return
    }
    if {[$iterm getSigType] ni {POWER GROUND} && $pin ni [dict get $::netlist_pins $name]} {
        fault "pin $path is not connected in the netlist"
    }
    set found [[$iterm getMTerm] getIoType]
    if {$direction ne "" && $found ne $direction} {
        fault "pin $path is $found, $direction expected"
    }
    return $iterm
}

proc supply_net {name} {
    incr ::names_checked
    set net [$::block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        fault "supply net $name is not in the DEF"
    }
}

# A supply port of the level itself is a power or ground pin of the DEF. One
# of a loaded scope is a power or ground pin of that instance.
proc supply_port {scope name} {
    if {$scope eq ""} {
        set direction [port_direction $name]
        if {$direction eq ""} return
        set bterm [$::block findBTerm $name]
        if {[$bterm getSigType] ni {POWER GROUND}} {
            fault "port $name is not a supply pin"
        }
        if {$direction ni {INPUT INOUT}} {
            fault "supply port $name is $direction, an input expected"
        }
        return
    }
    set iterm [instance_pin $scope/$name ""]
    if {$iterm ne "" && [$iterm getSigType] ni {POWER GROUND}} {
        fault "pin $scope/$name is not a supply pin"
    }
}

proc supply_connection {scope net port} {
    if {$scope ne ""} {
        return
    }
    if {[string first / $port] < 0} {
        set term [$::block findBTerm $port]
    } else {
        set inst [$::block findInst [file dirname $port]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $port]]}]
    }
    if {$term eq "NULL"} {
        fault "supply port $port is not in the DEF"
    } elseif {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $net} {
        fault "supply port $port is not on $net in the DEF"
    }
}

# A signal that drives logic: an input port or a cell's output pin
proc driver {name} {
    if {[string first / $name] < 0} {
        logic_port $name INPUT
    } else {
        instance_pin $name OUTPUT
    }
}

# ---------------------------------------------------------------- power intent
# The power intent runs in an interpreter of its own, in which each UPF
# command records and judges the names it gives. A command that the check
# does not know fails, since its names would go unchecked.
set supply_sets {}
set domains     {}
set states      {}
set upf_commands 0

proc options {words} {
    set found {}
    set key ""
    foreach word $words {
        if {[string match -* $word] && ![string is double -strict $word]} {
            set key $word
            dict lappend found $key
        } elseif {$key ne ""} {
            dict lappend found $key $word
        } else {
            dict lappend found "" $word
        }
    }
    return $found
}

proc option {found key} {
    if {[dict exists $found $key]} {
        return [lindex [dict get $found $key] 0]
    }
    return ""
}

proc upf {scope command args} {
    incr ::upf_commands
    set found [options $args]
    set name  [option $found ""]
    switch -- $command {
        upf_version {}
        create_supply_port {
            supply_port $scope $name
            if {[option $found -direction] ne "in"} {
                fault "supply port [scoped $scope $name] is not an input"
            }
        }
        create_supply_net {
            if {$scope eq ""} {
                supply_net $name
            }
        }
        connect_supply_net {
            foreach port [option $found -ports] {
                supply_connection $scope $name [scoped $scope $port]
            }
        }
        create_supply_set {
            dict set ::supply_sets [scoped $scope $name] 1
        }
        create_power_domain {
            dict set ::domains [scoped $scope $name] 1
            foreach element [option $found -elements] {
                instance [scoped $scope $element]
            }
            set supply [lindex [option $found -supply] 1]
            if {![dict exists $::supply_sets [scoped $scope $supply]]} {
                fault "domain [scoped $scope $name] names an unknown supply set $supply"
            }
        }
        add_power_state {
            set object [scoped $scope $name]
            if {![dict exists $::supply_sets $object] && ![dict exists $::domains $object]} {
                fault "power state of an unknown object $object"
            }
            foreach state [dict get $found -state] {
                dict set ::states [lindex $state 0] 1
                set detail [options [lrange $state 1 end]]
                foreach token [regexp -all -inline {[A-Za-z_][\w./\[\]$]*} [option $detail -logic_expr]] {
                    if {[dict exists $::supply_sets $token] || [dict exists $::states $token]
                        || $token in {ON OFF RUN b} || [regexp {^'?b[01]$} $token]} continue
                    if {[string first / $token] < 0} {
                        port_direction $token
                    } else {
                        instance_pin $token ""
                    }
                }
            }
        }
        set_port_attributes {
            foreach port [option $found -ports] {
                if {[dict exists $found -receiver_supply]} {
                    logic_port $port OUTPUT
                }
                if {[dict exists $found -driver_supply]} {
                    logic_port $port INPUT
                }
            }
            foreach key {-receiver_supply -driver_supply} {
                set supply [option $found $key]
                if {$supply ne "" && ![dict exists $::supply_sets [scoped $scope $supply]]} {
                    fault "port attribute names an unknown supply set $supply"
                }
            }
        }
        set_isolation {
            set domain [option $found -domain]
            if {![dict exists $::domains [scoped $scope $domain]]} {
                fault "isolation $name names an unknown domain $domain"
            }
            if {![dict exists $::supply_sets [scoped $scope [option $found -isolation_supply_set]]]} {
                fault "isolation $name names an unknown supply set"
            }
            foreach element [option $found -elements] {
                set path [scoped $scope $element]
                if {[string first / $element] < 0} {
                    instance $path
                } else {
                    instance_pin $path OUTPUT
                }
            }
            driver [scoped $scope [option $found -isolation_signal]]
            if {[option $found -isolation_sense] ni {low high}} {
                fault "isolation $name has no sense"
            }
            if {[option $found -clamp_value] ni {0 1}} {
                fault "isolation $name has no clamp value of 0 or 1"
            }
        }
        set_level_shifter {
            set domain [option $found -domain]
            if {![dict exists $::domains [scoped $scope $domain]]} {
                fault "level shifter $name names an unknown domain $domain"
            }
        }
        load_upf {
            set target [option $found -scope]
            instance [scoped $scope $target]
            run_upf $name [scoped $scope $target]
        }
        default {
            fault "UPF command $command is not judged by this check"
        }
    }
}

proc run_upf {file scope} {
    require_files $::check [list $file]
    set child [interp create]
    foreach command {upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
                     create_power_domain add_power_state set_port_attributes set_isolation set_level_shifter
                     load_upf} {
        interp alias $child $command {} upf $scope $command
    }
    interp eval $child {
        proc unknown {command args} {
            error "unknown command $command"
        }
    }
    set channel [open $file]
    set script [read $channel]
    close $channel
    if {[catch {interp eval $child $script} message]} {
        fault "$file: $message"
    }
    interp delete $child
}

run_upf $upf_file ""

# ---------------------------------------------------------------- verdict
if {$upf_commands == 0 || $names_checked == 0} {
    puts "FAIL $check: nothing read from $upf_file"
    exit 1
}
set figures [format "%d commands, %d names, %d domains, %d supply sets" \
                 $upf_commands $names_checked [dict size $domains] [dict size $supply_sets]]
if {[llength $faults]} {
    foreach message [lrange $faults 0 19] {
        puts "  $message"
    }
    puts "FAIL $check: [llength $faults] faults, first: [lindex $faults 0]; $figures"
    exit 1
}
puts "PASS $check: $figures"
