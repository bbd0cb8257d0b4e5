# Placement dump for the layout picture

read_db $::env(BPU_LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BPU_LAYOUT_TSV) w]

# Write the die outline
set die [$block getDieArea]
puts $out "die\t-\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"

# Write every placed instance with its master's kind
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out "$kind\t[$inst getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
