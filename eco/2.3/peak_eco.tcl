# Peak taps shown once per training, in the metal layers
# Spare cells of the routed release 2.2 database become the registers that
# TRAIN_STATUS reads for the peak taps. They take the walk's result at its
# last stage, and the base's peak registers keep the walk. No cell is added,
# removed, moved or resized, and only the changed nets are routed again.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir corners.tcl]
read_db $::env(INPUT)
source [file join $flow_dir wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stop {message} {
    error "peak_eco: $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        stop "no cell $name in the base"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "$inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    stop "net [$net getName] has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {point} {
    return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / $::dbu}] [expr {[lindex $point 1] / $::dbu}]]
}

# Note the cells, pins and wires of the base
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    set wires {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set path {}
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend path [$wire getOpcode $i] [$wire getData $i]
            }
            dict set wires [$net getName] $path
        }
    }
    return [list $cells $pins $wires]
}
lassign [layout_state] cells_before pins_before wires_before

# Find the walk's registers and the last stage
# A peak register's QN is the inverted value that TRAIN_STATUS reads today.
set last {u_trainer.stage_last$_SDFF_PP0_}
set tap [dict create stage_last_n [pin_net $last QN]]
set peak_bits {peak1 0 peak1 1 peak0 0 peak0 1}
foreach {register bit} $peak_bits {
    set name "u_trainer.${register}\[$bit\]\$_SDFFE_PP0P_"
    dict set tap ${register}_${bit}_n [pin_net $name QN]
}

proc driver_cell {net} {
    return [[[driver_of $net] getInst] getMaster]
}

proc expect_cell {net pattern what} {
    set master [[driver_cell $net] getName]
    if {![string match $pattern $master]} {
        stop "[$net getName] ($what) is driven by $master, not $pattern"
    }
    return [[driver_of $net] getInst]
}

# Split the next value of each phase 1 register
# An AO32 gives it: the hold term (A1 to A3) is the hold condition, the
# walk's own value and the reset, and the load term (B1, B2) is the tap
# and the compare. The hold condition is an OR2 of the compare's inverse
# and the inverse of a valid phase 1 stage. The compare inputs arrive
# late, so each goes through one spare gate, and the terms that the change
# builds around them are taken from the early inputs. The hold term's
# other two inputs and the load term's tap need no names of their own, since
# the change takes their product.
foreach bit {0 1} {
    set key peak1_$bit
    set next [expect_cell [pin_net "u_trainer.peak1\[$bit\]\$_SDFFE_PP0P_" D] AO32x* "$key next"]
    set next_name [$next getName]
    set hold_terms {}
    foreach pin {A1 A2 A3} {
        set net [pin_net $next_name $pin]
        if {[string match OR2x* [[driver_cell $net] getName]]} {
            set hold [[driver_of $net] getInst]
        } else {
            lappend hold_terms $net
        }
    }
    if {![info exists hold] || [llength $hold_terms] != 2} {
        stop "$next_name has no single OR2 hold condition"
    }
    lassign $hold_terms term_a term_b
    dict set tap ${key}_term_a $term_a
    dict set tap ${key}_term_b $term_b
    set stage_n {}
    set compare_n {}
    foreach pin {A B} {
        set net [pin_net [$hold getName] $pin]
        if {[string match INVx* [[driver_cell $net] getName]]} {
            lappend stage_n $net
        } else {
            lappend compare_n $net
        }
    }
    if {[llength $stage_n] != 1 || [llength $compare_n] != 1} {
        stop "[$hold getName] has no single inverted stage input"
    }
    dict set tap ${key}_stage_n [lindex $stage_n 0]
    dict set tap ${key}_stage [pin_net [[[driver_of [lindex $stage_n 0]] getInst] getName] A]
    dict set tap ${key}_compare_n [lindex $compare_n 0]
    set load_terms {}
    set compare {}
    foreach pin {B1 B2} {
        set net [pin_net $next_name $pin]
        if {[string match AND2x* [[driver_cell $net] getName]]} {
            lappend load_terms $net
        } else {
            lappend compare $net
        }
    }
    if {[llength $load_terms] != 1 || [llength $compare] != 1} {
        stop "$next_name has no single AND2 load term"
    }
    dict set tap ${key}_load_term [lindex $load_terms 0]
    dict set tap ${key}_compare [lindex $compare 0]
    puts "peak_eco: $key next is $next_name, hold [$hold getName], compare [[lindex $compare 0] getName]"
    unset hold
}

# Find the read pins
# The walk's QN reaches its loads through a tree of buffers and inverters.
# A pin whose cells reach read data registers within a few gate levels, and
# never the walk's own registers, moves onto the new register in the same
# polarity. Every other pin, the walk's hold and the scan hop among them,
# stays, and the tree is searched below it where it is a buffer or an
# inverter.
proc reaches {iterm limit} {
    set found {}
    set frontier [list [$iterm getInst]]
    for {set level 0} {$level < $limit && [llength $frontier]} {incr level} {
        set next {}
        foreach inst $frontier {
            set master [$inst getMaster]
            if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
                lappend found [$inst getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return [lsort -unique $found]
}

set moved_pins {}
foreach {register bit} $peak_bits {
    set key ${register}_${bit}
    set stack [list [list [dict get $tap ${key}_n] n]]
    while {[llength $stack]} {
        set stack [lassign $stack item]
        lassign $item net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set inst_name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            set registers [reaches $iterm 8]
            set reads [lsearch -all -inline -glob $registers {u_regs.read_value*}]
            if {[llength $reads] && [llength $reads] == [llength $registers]} {
                set row [expr {$polarity eq "n" ? "${key}_inverted" : "${key}_true"}]
                lappend moved_pins [list $inst_name $pin $row]
                puts "peak_eco: $inst_name/$pin reads $key ($polarity) for [join $reads {, }]"
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                set next [expr {[string match INV* $master] ? ($polarity eq "n" ? "p" : "n") : $polarity}]
                lappend stack [list [[$inst findITerm Y] getNet] $next]
                puts "peak_eco: $inst_name/$pin on $key ($polarity) leads on, reaching [join $registers {, }]"
            } else {
                puts "peak_eco: $inst_name/$pin stays on $key ($polarity), reaching [join $registers {, }]"
            }
        }
    }
}
foreach {register bit} $peak_bits {
    if {![llength [lsearch -all -index 2 -glob $moved_pins ${register}_${bit}_*]]} {
        stop "no read pin of ${register}_${bit} found"
    }
}

# Core reset tree
# The tree of buffers and inverters under the reset synchronizer's output
# gives every branch with its polarity, and a reset input takes the branch
# nearest its gate. The synchronizer's QN is the inverted reset.
set reset_root {u_core_reset.timed_pair[1]$_DFF_P_}
set reset_branches {}
set stack [list [list [pin_net $reset_root QN] n]]
while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net polarity
    dict set reset_branches [$net getName] $polarity
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set next [expr {[string match INV* $master] ? ($polarity eq "n" ? "p" : "n") : $polarity}]
                lappend stack [list [$output getNet] $next]
            }
        }
    }
}
puts "peak_eco: core reset tree of [dict size $reset_branches] nets"

proc reset_branch {polarity point} {
    set best {}
    dict for {name branch_polarity} $::reset_branches {
        if {$branch_polarity ne $polarity} {
            continue
        }
        set net [$::block findNet $name]
        set cost [distance [center [[driver_of $net] getInst]] $point]
        foreach iterm [$net getITerms] {
            set cost [expr {min($cost, [distance [center [$iterm getInst]] $point])}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    return [lindex $best 1]
}

# Free spare cells by kind
# The change is in the core clock domain, so it takes core groups alone,
# known by the clock of their flops. A spare whose inputs have left their
# ties is in use.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind]} {
        continue
    }
    set clock [[find_inst spare_g${group}_dff_0] findITerm CLK]
    if {[$clock getNet] eq "NULL" || ![string match *core_clk [[$clock getNet] getName]]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && ($kind ne "dff" || $pin eq "D")} {
            if {[$iterm getNet] eq "NULL" || ![regexp {^spare_g\d+_(hi|lo)$} [[$iterm getNet] getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        dict lappend free $kind $inst
    }
}
puts "peak_eco: free core spares: [lmap kind [lsort [dict keys $free]] {format "%s %d" $kind [llength [dict get $free $kind]]}]"

set mux_pins {
    aoi22 {A1 load A2 next B1 load_n B2 hold}
    oai22 {A1 load_n A2 next B1 load B2 hold}
}

proc take_spare {kind point} {
    set kinds [expr {$kind eq "mux" ? [dict keys $::mux_pins] : [list $kind]}]
    set best {}
    foreach kind $kinds {
        if {![dict exists $::free $kind]} {
            continue
        }
        foreach inst [dict get $::free $kind] {
            set cost [distance [center $inst] $point]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $inst $kind]
            }
        }
    }
    if {![llength $best]} {
        stop "no free $kind spare"
    }
    lassign $best cost inst kind
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
    return $inst
}

# Give a row's inputs by pin
# A hold mux names its inputs by role, which map onto the pins of the
# spare that it takes.
proc row_inputs {kind inputs inst} {
    if {$kind ne "mux"} {
        return $inputs
    }
    regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> taken
    set pins {}
    foreach {pin role} [dict get $::mux_pins $taken] {
        lappend pins $pin [dict get $inputs $role]
    }
    return $pins
}

# The change
# Each row is a cell of the change: its name, spare kind, inputs and the
# points that it is placed near. An input is a tap, another row (its output,
# or a flop's QN) or a reset branch (reset_p is the core reset, reset_n its
# inverse). A read point is the place of the pins that move onto a row. The
# rows on the late compare paths come first, so that they take the spares
# nearest the compare, and each register has its own load select (sel), the
# last stage or the core reset, so that no select drives a long wire.
#
# A phase 1 register takes the walk's next value, which is the AO32's
# function, split so that each compare input passes one AOI22 and a NAND2.
# The compare nets come late, so each gets a copy by its driver, which
# keeps their load and the base's paths through them as they are. The
# compare is an inverter's output, so its copy is a spare inverter on that
# inverter's input. With a and b the hold term's other inputs:
#   next = compare_n & a & b & sel | compare & term & sel
#          | (sel ? stage_n & a & b : shown)
# Its flop stores the value, so its QN is the inverted tap.
#
# A phase 0 register takes the walk's value, cleared by the core reset,
# through a hold mux, so its flop's QN is the tap. A mux is an AOI22 or an
# OAI22, whichever is nearer, since both give the inverted mux from the same
# inputs.
foreach name {compare compare_n} {
    if {[dict get $tap peak1_0_$name] ne [dict get $tap peak1_1_$name]} {
        stop "the two phase 1 registers do not share their $name net"
    }
}
set compare_inverter [expect_cell [dict get $tap peak1_0_compare] INVx* "the compare"]
dict set tap compare_inverse [pin_net [$compare_inverter getName] A]
set change {
    compare_copy   inv  {A tap:compare_inverse}     {tap:peak1_0_compare}
    compare_n_copy buf  {A tap:peak1_0_compare_n}   {tap:peak1_0_compare_n}
}
foreach bit {0 1} {
    set key peak1_$bit
    append change "
    ${key}_late_n   aoi22 {A1 row:compare_n_copy A2 row:${key}_hold B1 row:compare_copy B2 row:${key}_load} {row:compare_n_copy row:compare_copy}
    ${key}_next     nand2 {A row:${key}_late_n B row:${key}_early_n} {row:${key}_late_n}
    ${key}_shown    dff   {D row:${key}_next} {row:${key}_next}
"
}
foreach bit {0 1} {
    set key peak1_$bit
    append change "
    ${key}_sel      nand2 {A tap:stage_last_n B reset_n} {row:${key}_late_n}
    ${key}_sel_n    inv   {A row:${key}_sel} {row:${key}_sel}
    ${key}_value    inv   {A row:${key}_shown} {row:${key}_shown}
    ${key}_terms_n  nand2 {A tap:${key}_term_a B tap:${key}_term_b} {row:${key}_late_n}
    ${key}_hold     nor2  {A row:${key}_terms_n B row:${key}_sel_n} {row:${key}_late_n}
    ${key}_load_n   nand2 {A row:${key}_sel B tap:${key}_load_term} {row:${key}_late_n}
    ${key}_load     inv   {A row:${key}_load_n} {row:${key}_late_n}
    ${key}_staged   nor2  {A tap:${key}_stage B row:${key}_terms_n} {row:${key}_next}
    ${key}_early_n  mux   {load row:${key}_sel next row:${key}_staged load_n row:${key}_sel_n hold row:${key}_value} {row:${key}_next}
"
    dict set polarity_rows $key [list ${key}_value ${key}_shown]
}
foreach bit {0 1} {
    set key peak0_$bit
    append change "
    ${key}_cleared  nor2  {A tap:${key}_n B reset_p} {tap:${key}_n}
    ${key}_sel      nand2 {A tap:stage_last_n B reset_n} {row:${key}_cleared}
    ${key}_sel_n    inv   {A row:${key}_sel} {row:${key}_sel}
    ${key}_mux_n    mux   {load row:${key}_sel next row:${key}_cleared load_n row:${key}_sel_n hold row:${key}_shown} {row:${key}_cleared}
    ${key}_shown    dff   {D row:${key}_mux_n} {row:${key}_mux_n}
"
    if {[llength [lsearch -all -index 2 -exact $moved_pins ${key}_inverted]]} {
        append change "
    ${key}_shown_n  inv   {A row:${key}_shown} {row:${key}_shown read:${key}_shown_n}
"
    }
    dict set polarity_rows $key [list ${key}_shown ${key}_shown_n]
}

# Name the read rows
# A read pin that took the walk's value moves onto the true row, and one
# that took its inverse onto the inverted row.
set moved_pins [lmap moved $moved_pins {
    lassign $moved inst_name pin row
    regexp {^(peak\d_\d)_(true|inverted)$} $row -> key polarity
    lassign [dict get $polarity_rows $key] true_row inverted_row
    list $inst_name $pin [expr {$polarity eq "true" ? $true_row : $inverted_row}]
}]

# Take the spares
# A row is placed near the mean of its points, a tap's point being its
# driver, and takes the nearest free spare of its kind.
proc read_point {key} {
    set xs {}
    set ys {}
    foreach moved $::moved_pins {
        lassign $moved inst_name pin row
        if {$row eq $key} {
            lassign [center [find_inst $inst_name]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set rows {}
foreach {name kind inputs near} $change {
    set xs {}
    set ys {}
    foreach point $near {
        lassign [split $point :] source key
        switch $source {
            tap {set at [center [[driver_of [dict get $tap $key]] getInst]]}
            read {
                set at [read_point $key]
                if {![llength $at]} {
                    continue
                }
            }
            row {
                if {![dict exists $rows $key]} {
                    continue
                }
                set at [center [dict get $rows $key]]
            }
        }
        lappend xs [lindex $at 0]
        lappend ys [lindex $at 1]
    }
    if {![llength $xs]} {
        stop "$name has no point to be placed near"
    }
    set aim [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set inst [take_spare $kind $aim]
    dict set rows $name $inst
    puts [format "peak_eco: %-15s %s at %s, %.1f um from %s" $name [$inst getName] [microns [center $inst]] \
        [expr {[distance [center $inst] $aim] / $dbu}] [microns $aim]]
}

# Lift the protection of the cells and ties that change
# The spare stage keeps every spare cell and tie net from the repairs, and
# the protection is put back once the connections are made.
set protected {}
dict for {name inst} $rows {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set protected [$net getName] $net
        }
    }
}

# Open an incremental global route
global_route -start_incremental

# Name the outputs
# A flop's output is its QN net, which also carries its scan hop.
set outputs {}
foreach {name kind inputs near} $change {
    set inst [dict get $rows $name]
    if {$kind eq "dff"} {
        dict set outputs $name [[$inst findITerm QN] getNet]
        continue
    }
    set net [odb::dbNet_create $block peak_eco_$name]
    [$inst findITerm Y] connect $net
    dict set outputs $name $net
}

# Cut the ties and connect the inputs
proc input_net {source point} {
    lassign [split $source :] kind key
    switch $kind {
        tap {return [dict get $::tap $key]}
        row {return [dict get $::outputs $key]}
        default {
            if {$source eq "reset_p"} {
                return [reset_branch p $point]
            }
            return [reset_branch n $point]
        }
    }
}

foreach {name kind inputs near} $change {
    set inst [dict get $rows $name]
    foreach {pin source} [row_inputs $kind $inputs $inst] {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![regexp {^spare_g\d+_(hi|lo)$} [$tie getName]]} {
            stop "[$inst getName]/$pin is not on its tie"
        }
        set net [input_net $source [center $inst]]
        $iterm disconnect
        $iterm connect $net
        puts "peak_eco: [$inst getName]/$pin from [$tie getName] to [$net getName]"
    }
}

# Move the read pins
foreach moved $moved_pins {
    lassign $moved inst_name pin row
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $row]
    puts "peak_eco: $inst_name/$pin from [$old getName] to [[dict get $outputs $row] getName]"
}

dict for {name inst} $rows {
    $inst setDoNotTouch 1
}
dict for {name net} $protected {
    $net setDoNotTouch 1
}

# Route the changed nets
lassign [layout_state] cells_edited pins_edited
set touched {}
dict for {name pins} $pins_edited {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "peak_eco: [llength $touched] nets with changed pins: [lsort $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(RESULT)_drc.rpt -verbose 1
if {[file size $::env(RESULT)_drc.rpt]} {
    stop "the router left violations in $::env(RESULT)_drc.rpt"
}

# Check the layout
check_placement
set antennas [check_antennas]
set opens [check_wiring]
if {$antennas || $opens} {
    stop "$antennas antenna violations and $opens wiring faults"
}
puts "peak_eco: placement legal, no antenna violation, no wiring fault"

# Count the changes against the release 2.2 layout
lassign [layout_state] cells_after pins_after wires_after
set added {}
set changed {}
dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $place} {
        lappend changed $name
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]
set rerouted {}
dict for {name path} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $path} {
        lappend rerouted $name
    }
}
dict for {name path} $wires_before {
    if {![dict exists $wires_after $name]} {
        lappend rerouted $name
    }
}
puts "peak_eco: cells added [llength $added], removed [llength $removed], moved or resized [llength $changed]"
puts "peak_eco: nets rerouted [llength $rerouted]: [lsort $rerouted]"
if {[llength $added] || [llength $removed] || [llength $changed]} {
    stop "cells were added, removed, moved or resized: [lsort [concat $added $removed $changed]]"
}

# Report the spares used by group
set groups {}
dict for {name inst} $rows {
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    dict lappend groups $group [$inst getName]
}
foreach group [lsort [dict keys $groups]] {
    puts "peak_eco: group $group uses [lsort [dict get $groups $group]]"
}
set used [open $::env(RESULT)_spares.txt w]
puts $used [join [lsort [lmap {name inst} $rows {$inst getName}]] \n]
close $used

write_db $::env(RESULT).odb
