# Scan insertion

set place_density 0.60
set band_height 10.0
set chain_clocks {core_clk core_clk core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "scan: port $name has no net"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Name the clock port behind a clock pin, through clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Swap every plain flop for its scan twin
# The database cannot swap masters with other pins, so each flop is built
# again under its own name and place, with its nets.
set scan_en [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
        continue
    }
    set twin [$db findMaster SDFH${size}_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# Sort scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {[lsearch $chain_clocks $clock] < 0} {
            error "scan: [$inst getName] is clocked from '$clock'"
        }
        dict lappend flops_by_clock $clock $inst
    }
}

# Find flops that capture another clock
# A flop whose data comes, through buffers alone, from a flop of another
# clock is a synchronizer's first stage or holds a qualified payload.
set crossing_flops [dict create]
dict for {clock flops} $flops_by_clock {
    foreach inst $flops {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} {
            continue
        }
        set driver [driver_of $data]
        while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL"} {
            continue
        }
        set source [[$driver getInst] findITerm CLK]
        if {$source ne "NULL" && [clock_port $source] ne $clock} {
            dict set crossing_flops [$inst getName] 1
        }
    }
}
puts "scan: [dict size $crossing_flops] flops capture another clock"

# Place once to learn where the flops lie
global_placement -density $place_density

# Order each clock's flops along a snake of bands
proc snake_order {flops} {
    global band_height dbu
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cut the clocks into chains
set chains {}
foreach clock $chain_clocks {
    if {[dict exists $chains $clock]} {
        continue
    }
    set ordered [snake_order [dict get $flops_by_clock $clock]]
    set count [llength [lsearch -all $chain_clocks $clock]]
    set length [expr {([llength $ordered] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        lappend chains $clock [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    }
}

# End no chain on a flop that captures another clock
# Its output would reach a port untimed, which the crossing checks refuse.
set ordered_chains {}
foreach {clock flops} $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $crossing_flops [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a $clock chain holds crossing flops only"
    }
    if {$index != $last} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    lappend ordered_chains $clock $flops
}

# Stitch the chains
# Each scan output is gated by scan mode, so it stays low in functional mode.
set scan_mode [port_net scan_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set chain_file [open $::env(RESULT)_chains.csv w]
puts $chain_file "chain,position,clock,instance"
set chain 0
foreach {clock flops} $ordered_chains {
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            # Give an unread flop an output net for the chain
            set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "$chain,$position,$clock,[$inst getName]"
        incr position
    }

    # Replace the tie on the scan output with the gate
    set output [port_net scan_out\[$chain\]]
    if {[llength [$output getITerms]] > 1} {
        error "scan: scan_out\[$chain\] also feeds logic"
    }
    set tie [driver_of $output]
    if {$tie ne "NULL"} {
        $tie disconnect
        set tie_inst [$tie getInst]
        set unused 1
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set unused 0
            }
        }
        if {$unused} {
            odb::dbInst_destroy $tie_inst
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $output
    puts "scan: chain $chain on $clock, [llength $flops] flops"
    incr chain
}
close $chain_file
global_connect

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
