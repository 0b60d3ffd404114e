# Output clipping status in the metal layers
# Spare cells of the routed release 2.1 database are connected to build the
# clip flags, IRQ_STATUS bit 5 and IRQ_ENABLE bit 5. No cell is added,
# removed, moved or resized, and only the changed nets are routed again.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir corners.tcl]
read_db $::env(INPUT)
source [file join $flow_dir wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stop {message} {
    error "clip_eco: $message"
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

# Read the proved clip conditions
# Each part needs its above compare and its below compare inverted, which
# a NAND2 turns into the part's clip flag in one gate level.
set taps {}
set table [open $::env(CLIP_TAPS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] part condition polarity net_name driver_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "the proved net $net_name of $part is not in the base"
    }
    if {[[[driver_of $net] getInst] getName] ne $driver_name} {
        stop "$net_name of $part is not driven by $driver_name"
    }
    dict set taps "$part $condition $polarity" $net
}
close $table

set parts {result_i[0] result_q[0] result_i[1] result_q[1]}
foreach part $parts index {0 1 2 3} {
    foreach condition {above below} {
        if {![dict exists $taps "$part $condition inverted"]} {
            stop "no inverted $condition compare of $part"
        }
        dict set tap clip${index}_$condition [dict get $taps "$part $condition inverted"]
    }
}

# Find the host-side nets by query
# Bit 4 of IRQ_ENABLE loads through an AO33 (reset, write strobe held, own
# value; reset, write strobe, data bit 4) and bit 4 of IRQ_STATUS through an
# OA331 whose B2 is the clearing write strobe, inverted. The strobes, the
# address selects and the core reset are taken from those cells.
set enable4 {u_regs.irq_enable[4]$_SDFFE_PP0P_}
set status4 {u_regs.irq_status[4]$_SDFF_PP0_}
set wdata4 {u_regs.access_wdata[4]$_DFFE_PP_}
set wdata5 {u_regs.access_wdata[5]$_DFFE_PP_}
set level {u_regs.irq_level$_SDFF_PP0_}
set read5 {u_regs.read_value[5]$_DFFE_PP_}
set reset_root {u_core_reset.timed_pair[1]$_DFF_P_}

set enable_gate [expect_cell [pin_net $enable4 D] AO33x* "IRQ_ENABLE bit 4 next"]
set enable_name [$enable_gate getName]
if {[[pin_net [[expect_cell [pin_net $enable_name A3] INVx* "IRQ_ENABLE bit 4"] getName] A] getName] ne [[pin_net $enable4 QN] getName]} {
    stop "$enable_name/A3 is not IRQ_ENABLE bit 4"
}
if {[[pin_net [[expect_cell [pin_net $enable_name B3] INVx* "data bit 4"] getName] A] getName] ne [[pin_net $wdata4 QN] getName]} {
    stop "$enable_name/B3 is not data bit 4"
}
dict set tap write_enable [pin_net $enable_name B2]
dict set tap write_enable_n [pin_net $enable_name A2]
set strobe_inverter [expect_cell [dict get $tap write_enable] INVx* "enable write strobe"]
if {[[pin_net [$strobe_inverter getName] A] getName] ne [[dict get $tap write_enable_n] getName]} {
    stop "$enable_name/B2 is not the inverse of $enable_name/A2"
}

set status_gate [expect_cell [pin_net $status4 D] OA331x* "IRQ_STATUS bit 4 next"]
set status_name [$status_gate getName]
if {[[pin_net $status_name B3] getName] ne [[pin_net $wdata4 QN] getName]} {
    stop "$status_name/B3 is not data bit 4 inverted"
}
dict set tap clear_n [pin_net $status_name B2]

# Tell the address selects from the shared write strobe
# Both inverted strobes are an OR2 of the inverted accept and the inverted
# select of their register, so the input that they share is the accept.
set clear_gate [expect_cell [dict get $tap clear_n] OR2x* "clearing write strobe"]
set write_gate [expect_cell [dict get $tap write_enable_n] OR2x* "enable write strobe"]
set clear_inputs [list [[pin_net [$clear_gate getName] A] getName] [[pin_net [$clear_gate getName] B] getName]]
set write_inputs [list [[pin_net [$write_gate getName] A] getName] [[pin_net [$write_gate getName] B] getName]]
set shared [lmap name $clear_inputs {expr {$name in $write_inputs ? $name : [continue]}}]
if {[llength $shared] != 1} {
    stop "the two write strobes share [llength $shared] inputs, not one"
}
foreach {key inputs} [list select_status $clear_inputs select_enable $write_inputs] {
    set own [lsearch -inline -not $inputs [lindex $shared 0]]
    set inverter [expect_cell [$block findNet $own] INVx* "$key inverted"]
    dict set tap $key [pin_net [$inverter getName] A]
}

# Data bit 5 in both polarities
dict set tap data5_n [pin_net $wdata5 QN]
foreach iterm [[dict get $tap data5_n] getITerms] {
    if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
        dict set tap data5 [pin_net [[$iterm getInst] getName] Y]
    }
}
if {![dict exists $tap data5]} {
    stop "data bit 5 has no inverter"
}

# Read data bit 5: an OAI21 that holds the register's own value while the
# access does not execute
set read_gate [expect_cell [pin_net $read5 D] OAI21x* "read data bit 5 next"]
set read_name [$read_gate getName]
if {[[pin_net $read_name A2] getName] ne [[pin_net $read5 QN] getName]} {
    stop "$read_name/A2 is not read data bit 5"
}
set read_term [expect_cell [pin_net $read_name B] AO21x* "read data bit 5 load"]
dict set tap execute [pin_net $read_name A1]
dict set tap execute_n [pin_net [$read_term getName] B]
set execute_inverter [expect_cell [dict get $tap execute_n] INVx* "execute inverted"]
if {[[pin_net [$execute_inverter getName] A] getName] ne [[dict get $tap execute] getName]} {
    stop "[[dict get $tap execute_n] getName] is not the inverse of the execute strobe"
}
dict set tap read5_next [pin_net $read5 D]
dict set tap level_next [pin_net $level D]

# Core reset tree
# The tree of buffers and inverters under the reset synchronizer's output
# gives every branch with its polarity, and a reset input takes the branch
# nearest its gate. The synchronizer's QN is the inverted reset.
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
set level_inverter [expect_cell [pin_net $level D] INVx* "interrupt level next"]
set level_gate [expect_cell [pin_net [$level_inverter getName] A] OA332x* "interrupt level terms"]
foreach {name polarity what} [list [[pin_net [$level_gate getName] A1] getName] p "reset of the interrupt level" \
    [[pin_net $enable_name A1] getName] n "reset of IRQ_ENABLE bit 4"] {
    if {![dict exists $reset_branches $name] || [dict get $reset_branches $name] ne $polarity} {
        stop "$name ($what) is not a branch of the core reset in the expected polarity"
    }
}
puts "clip_eco: core reset tree of [dict size $reset_branches] nets"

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
# known by the clock of their flops.
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind]} {
        set clock [[find_inst spare_g${group}_dff_0] findITerm CLK]
        if {[$clock getNet] ne "NULL" && [string match *core_clk [[$clock getNet] getName]]} {
            dict lappend free $kind $inst
        }
    }
}

proc take_spare {kind point} {
    set best {}
    foreach inst [dict get $::free $kind] {
        set cost [distance [center $inst] $point]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    if {![llength $best]} {
        stop "no free $kind spare"
    }
    set inst [lindex $best 1]
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
    return $inst
}

# The change
# Each row is a cell of the change: its name, spare kind, inputs and the
# points that it is placed near. An input is a tap, another row (its output,
# or a flop's QN) or a reset branch (reset_p is the core reset, reset_n its
# inverse). Inputs that are not listed stay on their ties.
set change {
    clip0_next  nand2 {A tap:clip0_above B tap:clip0_below}  {tap:clip0_above tap:clip0_below tap:clip1_above tap:clip1_below}
    clip0       dff   {D row:clip0_next}                     {row:clip0_next}
    clip1_next  nand2 {A tap:clip1_above B tap:clip1_below}  {row:clip0_next}
    clip1       dff   {D row:clip1_next}                     {row:clip1_next}
    clip2_next  nand2 {A tap:clip2_above B tap:clip2_below}  {tap:clip2_above tap:clip2_below tap:clip3_above tap:clip3_below}
    clip2       dff   {D row:clip2_next}                     {row:clip2_next}
    clip3_next  nand2 {A tap:clip3_above B tap:clip3_below}  {row:clip2_next}
    clip3       dff   {D row:clip3_next}                     {row:clip3_next}
    clip_phase0 oai22 {A1 row:clip0 B1 row:clip1}            {row:clip0 row:clip1}
    clip_phase1 oai22 {A1 row:clip2 B1 row:clip3}            {row:clip2 row:clip3}
    clip_none   nor2  {A row:clip_phase0 B row:clip_phase1}  {row:clip_phase0}
    clip_link   buf   {A row:clip_none}                      {row:clip_none}
    status5     dff   {D row:status5_next}                   {tap:clear_n tap:data5_n tap:select_status}
    enable5     dff   {D row:enable5_next}                   {tap:write_enable tap:data5 tap:select_enable}
    status5_set inv   {A row:status5}                        {tap:select_status tap:select_enable tap:read5_next}
    enable5_set inv   {A row:enable5}                        {tap:select_status tap:select_enable tap:read5_next}
    read5_n     aoi22 {A1 tap:select_status A2 row:status5_set B1 tap:select_enable B2 row:enable5_set} {tap:select_status tap:select_enable tap:read5_next}
    read5_term  nor2  {A tap:execute_n B row:read5_n}        {row:read5_n tap:read5_next}
    read5_next  ao21  {A1 row:read5_term B tap:read5_next}   {tap:read5_next}
    clear5      nor2  {A tap:clear_n B tap:data5_n}          {tap:clear_n tap:data5_n}
    status5_hold_n ao21 {A1 row:clear5 B row:status5}        {row:clear5 row:status5}
    status5_next aoi22 {A1 row:status5_hold_n A2 row:clip_link B1 reset_p} {row:status5_hold_n row:status5}
    enable5_hold_n aoi22 {A1 tap:write_enable A2 tap:data5 B1 tap:write_enable_n B2 row:enable5_set} {tap:write_enable tap:data5 row:enable5}
    enable5_next nor2 {A reset_p B row:enable5_hold_n}       {row:enable5_hold_n row:enable5}
    irq5        nor2  {A row:status5 B row:enable5}          {row:status5 row:enable5 tap:level_next}
    level_next  ao21  {A1 row:irq5 A2 reset_n B tap:level_next} {row:irq5 tap:level_next}
}
set moved_pins [list [list $level D level_next] [list $read5 D read5_next]]

# Take the spares
# A row is placed near the mean of its points, a tap's point being its
# driver, and takes the nearest free spare of its kind. The two parts of a
# phase share a group, so the second flag is placed near the first.
set rows {}
foreach {name kind inputs near} $change {
    set xs {}
    set ys {}
    foreach point $near {
        lassign [split $point :] source key
        switch $source {
            tap {set at [center [[driver_of [dict get $tap $key]] getInst]]}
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
    puts [format "clip_eco: %-15s %s at %s, %.1f um from %s" $name [$inst getName] [microns [center $inst]] \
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
    set net [odb::dbNet_create $block dac_clip_eco_$name]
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
    foreach {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![regexp {^spare_g\d+_(hi|lo)$} [$tie getName]]} {
            stop "[$inst getName]/$pin is not on its tie"
        }
        set net [input_net $source [center $inst]]
        $iterm disconnect
        $iterm connect $net
        puts "clip_eco: [$inst getName]/$pin from [$tie getName] to [$net getName]"
    }
}

# Move the two base pins
foreach moved $moved_pins {
    lassign $moved inst_name pin row
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $row]
    puts "clip_eco: $inst_name/$pin from [$old getName] to [[dict get $outputs $row] getName]"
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
puts "clip_eco: [llength $touched] nets with changed pins: [lsort $touched]"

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
puts "clip_eco: placement legal, no antenna violation, no wiring fault"

# Count the changes against the base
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
puts "clip_eco: cells added [llength $added], removed [llength $removed], moved or resized [llength $changed]"
puts "clip_eco: nets rerouted [llength $rerouted]: [lsort $rerouted]"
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
    puts "clip_eco: group $group uses [lsort [dict get $groups $group]]"
}
set used [open $::env(RESULT)_spares.txt w]
puts $used [join [lsort [lmap {name inst} $rows {$inst getName}]] \n]
close $used

write_db $::env(RESULT).odb
