# Spare cells in the base layers
# Groups of unused gates and scan flops are placed and fixed between the
# power grid and scan insertion, so that placement, the floorplan check,
# scan stitching and the clock tree all see them, and a later change can be
# made in the metal and via layers alone.

# Lattice and reach
# Core groups sit on a staggered lattice, rows 15 um apart and 30 um apart
# along a row, alternate rows offset by half that, whose worst Manhattan
# distance is the row spacing. Groups are added where a row site is still
# farther than the target from every core group. The target leaves room for
# a cell's centre between the sampled sites under the specification's
# 20 um.
set lattice_row_pitch 15.0
set lattice_pitch 30.0
set lattice_drop 7.5
set reach_target 18.5
set sample_step 1.0
set sample_rows 4
set extra_limit 40

# Group contents
# Each entry is kind, master and the tie that holds its inputs; flops take
# their data from the tie-low cell and their clock from their domain. The
# order is the order in the row, ties in the middle.
set core_group {
    dff_0 SDFHx1_ASAP7_75t_R lo
    nand2_0 NAND2x1_ASAP7_75t_L hi
    nand2_1 NAND2x1_ASAP7_75t_L hi
    aoi22_0 AOI22x1_ASAP7_75t_L hi
    ao21_0 AO21x1_ASAP7_75t_L hi
    inv_0 INVx1_ASAP7_75t_L hi
    tiehi TIEHIx1_ASAP7_75t_L {}
    tielo TIELOx1_ASAP7_75t_L {}
    buf_0 BUFx2_ASAP7_75t_L hi
    inv_1 INVx1_ASAP7_75t_L lo
    nor2_0 NOR2x1_ASAP7_75t_L lo
    nor2_1 NOR2x1_ASAP7_75t_L lo
    oai22_0 OAI22x1_ASAP7_75t_L lo
    xor2_0 XOR2x1_ASAP7_75t_L lo
    dff_1 SDFHx1_ASAP7_75t_R lo
}
set lane_group {
    dff_0 SDFHx1_ASAP7_75t_R lo
    tielo TIELOx1_ASAP7_75t_L {}
    dff_1 SDFHx1_ASAP7_75t_R lo
}

# Units with groups of their own
# Two hclk groups stand in the bank channel that holds the AHB slave, one
# just above its pins, in reach of their input buffers at both ends of the
# pin row, and one at the channel's north mouth, where the slave's status
# registers gather. Each lane group stands east of its elastic
# buffer, at the height of the buffer's write pins.
set hclk_heights {5.0 43.0}
set lane_offset 4.5

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [$bterm getNet]
}

# Rows and what stands in them
# Taps and SRAMs are fixed by now; the rows are already cut around the
# SRAMs' halos.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    lappend segments [dict create row $row x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
        height [expr {[$box yMax] - [$box yMin]}] origin $origin_x \
        site [[$row getSite] getWidth] orient [$row getOrient] used {}]
}
if {![llength $segments]} {
    error "spares: no rows"
}
set row_height [dict get [lindex $segments 0] height]

proc occupy {xl yl xh yh} {
    set index 0
    foreach segment $::segments {
        set y [dict get $segment y]
        if {$y < $yh && $y + [dict get $segment height] > $yl &&
            [dict get $segment x0] < $xh && [dict get $segment x1] > $xl} {
            dict lappend segment used [list $xl $xh]
            lset ::segments $index $segment
        }
        incr index
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Find the free sites nearest a point for a cluster of a given width
# Returns the segment's index and the cluster's left edge, or {} where no
# row has room.
proc free_place {x y width} {
    set best {}
    set best_cost 1e18
    set index -1
    foreach segment $::segments {
        incr index
        set row_y [expr {[dict get $segment y] + [dict get $segment height] / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set site [dict get $segment site]
        set origin [dict get $segment origin]
        set start [dict get $segment x0]
        foreach span [concat [lsort -integer -index 0 [dict get $segment used]] [list [list [dict get $segment x1] [dict get $segment x1]]]] {
            lassign $span used_low used_high
            set low [expr {$origin + $site * int(ceil(($start - $origin) / double($site)))}]
            set high [expr {$used_low - $width}]
            if {$high >= $low} {
                set left [expr {max($low, min($high, $x - $width / 2))}]
                set left [expr {$origin + $site * int(round(($left - $origin) / double($site)))}]
                if {$left < $low} {
                    incr left $site
                }
                if {$left > $high} {
                    incr left -$site
                }
                if {$left >= $low && $left <= $high} {
                    set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $left]
                    }
                }
            }
            set start [expr {max($start, $used_high)}]
        }
    }
    return $best
}

# Build one group at the free sites nearest a point
# Returns the group's box in database units.
set group_count 0
set group_boxes {}
set tie_masters {hi TIEHIx1_ASAP7_75t_L lo TIELOx1_ASAP7_75t_L}

proc add_group {contents clock x y} {
    incr ::group_count
    set tag [format "spare_g%02d" $::group_count]
    set width 0
    foreach {kind master tie} $contents {
        set cell [$::db findMaster $master]
        if {$cell eq "NULL"} {
            error "spares: no cell $master"
        }
        incr width [$cell getWidth]
    }
    set place [free_place $x $y $width]
    if {![llength $place]} {
        error "spares: no room for $tag near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lassign $place index left
    set segment [lindex $::segments $index]
    set row_y [dict get $segment y]

    # Ties first, then the cells on them
    set nets {}
    foreach {kind master tie} $contents {
        if {$kind in {tiehi tielo}} {
            set net [odb::dbNet_create $::block ${tag}_[string range $kind 3 end]]
            dict set nets [string range $kind 3 end] $net
        }
    }
    set x_at $left
    set kept {}
    foreach {kind master tie} $contents {
        set cell [$::db findMaster $master]
        set inst [odb::dbInst_create $::block $cell ${tag}_$kind]
        $inst setOrient [dict get $segment orient]
        $inst setLocation $x_at $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind in {tiehi tielo}} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [dict get $nets [string range $kind 3 end]]
                }
            } elseif {[string match dff_* $kind]} {
                switch $pin {
                    CLK {$iterm connect [port_net $clock]}
                    D {$iterm connect [dict get $nets lo]}
                    SE {$iterm connect [port_net scan_en]}
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets $tie]
            }
        }
        incr x_at [$cell getWidth]
        if {![string match dff_* $kind]} {
            lappend kept $inst
        }
    }

    # Keep gates, ties and tie nets from the repair passes
    # The flops stay free, since scan stitching connects them later.
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
    }
    occupy $left $row_y $x_at [expr {$row_y + $::row_height}]
    set box [list $left $row_y $x_at [expr {$row_y + $::row_height}]]
    puts [format "spares: %s on %s at (%.3f, %.3f), %d cells" $tag $clock \
        [expr {$left / double($::dbu)}] [expr {$row_y / double($::dbu)}] [expr {[llength $contents] / 3}]]
    return $box
}

# Sample the rows for the reach
set samples {}
set row_index 0
foreach segment [lsort -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} $segments] {
    set y [dict get $segment y]
    if {![info exists row_of($y)]} {
        set row_of($y) [incr row_index]
    }
    if {$row_of($y) % $sample_rows} {
        continue
    }
    set centre_y [expr {$y + $row_height / 2}]
    for {set x [expr {[dict get $segment x0] + [um [expr {$sample_step / 2}]]}]} {$x < [dict get $segment x1]} {incr x [um $sample_step]} {
        lappend samples [list $x $centre_y]
    }
}
puts "spares: [llength $samples] sites sampled for the reach"

proc distance_to_box {x y box} {
    lassign $box xl yl xh yh
    return [expr {max($xl - $x, 0, $x - $xh) + max($yl - $y, 0, $y - $yh)}]
}

set reach [lrepeat [llength $samples] 1e18]
proc cover {box} {
    set index 0
    foreach sample $::samples {
        set d [distance_to_box {*}$sample $box]
        if {$d < [lindex $::reach $index]} {
            lset ::reach $index $d
        }
        incr index
    }
}

# Core groups on the lattice
# A lattice point whose nearest free sites lie farther than a quarter of the
# row spacing is inside an SRAM or its halo and is dropped.
set core_width 0
foreach {kind master tie} $core_group {
    incr core_width [[$db findMaster $master] getWidth]
}
set core_groups 0
set row_number 0
for {set y [expr {$core_bottom + [um $lattice_row_pitch] / 2}]} {$y < $core_top} {incr y [um $lattice_row_pitch]} {
    set offset [expr {$row_number % 2 ? [um $lattice_pitch] / 2 : 0}]
    for {set x [expr {$core_left + $offset}]} {$x <= $core_right} {incr x [um $lattice_pitch]} {
        set place [free_place $x $y $core_width]
        if {![llength $place]} {
            continue
        }
        lassign $place index left
        set segment [lindex $segments $index]
        set gap [expr {abs($left + $core_width / 2 - $x) + abs([dict get $segment y] + $row_height / 2 - $y)}]
        if {$gap > [um $lattice_drop]} {
            continue
        }
        set box [add_group $core_group core_clk $x $y]
        lappend group_boxes $box
        cover $box
        incr core_groups
    }
    incr row_number
}
puts "spares: $core_groups core groups on the lattice"

# Further core groups where sites are out of reach
# Each goes where it brings the most sampled sites within the target, among
# every fourth uncovered site that reaches the farthest one.
set target [um $reach_target]
set extra 0
while 1 {
    set worst -1
    set worst_index -1
    set index 0
    foreach d $reach {
        if {$d > $worst} {
            set worst $d
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $target} {
        break
    }
    if {[incr extra] > $extra_limit} {
        error "spares: over $extra_limit further groups and sites still out of reach"
    }
    lassign [lindex $samples $worst_index] far_x far_y
    set uncovered {}
    set index 0
    foreach d $reach {
        if {$d > $target} {
            lappend uncovered [lindex $samples $index]
        }
        incr index
    }
    set best_count -1
    set best_point [list $far_x $far_y]
    foreach candidate [lmap {point a b c} $uncovered {set point}] {
        lassign $candidate cx cy
        if {abs($cx - $far_x) + abs($cy - $far_y) > $target} {
            continue
        }
        set count 0
        foreach point $uncovered {
            if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $target} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best_point $candidate
        }
    }
    set box [add_group $core_group core_clk {*}$best_point]
    if {[distance_to_box $far_x $far_y $box] > $target} {
        # The free sites lay too far from the chosen point; go to the site itself
        set box2 [add_group $core_group core_clk $far_x $far_y]
        lappend group_boxes $box2
        cover $box2
        incr core_groups
    }
    lappend group_boxes $box
    cover $box
    incr core_groups
    puts [format "spares: a further group for a site %.1f um from the nearest" [expr {$worst / double($dbu)}]]
}
set worst 0
foreach d $reach {
    set worst [expr {max($worst, $d)}]
}
puts [format "spares: %d core groups, farthest sampled site %.2f um from one" $core_groups [expr {$worst / double($dbu)}]]

# Groups of the AHB slave
# The slave's pins are the AHB ports on the south edge.
set ahb_x {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(h[a-z]+|irq)(\[|$)} [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend ahb_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
if {![llength $ahb_x]} {
    error "spares: no AHB pins"
}
set ahb_centre [expr {([tcl::mathfunc::min {*}$ahb_x] + [tcl::mathfunc::max {*}$ahb_x]) / 2}]
foreach height $hclk_heights {
    add_group $core_group hclk $ahb_centre [expr {$core_bottom + [um $height]}]
}

# Groups of the lanes
foreach lane {0 1 2 3} {
    set clock rx_clk$lane
    set buffer NULL
    foreach iterm [[port_net $clock] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        error "spares: no elastic buffer on $clock"
    }
    set box [$buffer getBBox]
    add_group $lane_group $clock [expr {[$box xMax] + [um $lane_offset]}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]
}

global_connect
puts "spares: $group_count groups"

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
