# Broken layout

read_db $::env(INPUT)
set block [ord::get_db_block]

# Move one SRAM onto its neighbour
set rams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set first [$block findInst [lindex $rams 0]]
set second [$block findInst [lindex $rams 1]]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
puts "break_layout: [$first getName] moved onto [$second getName]"

# Take one cell off its supply
foreach inst [$block getInsts] {
    if {[string match INVx1* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "break_layout: [$inst getName] lost VDD"
        break
    }
}

write_db $::env(RESULT).odb
