# ---------------------------------------------------------------------------
# floorplan_faults.tcl : a turned macro, a moved port and a broken chain
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# State bank 0 turned to MY puts its pins on the east edge, away from its
# channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

# intake0_valid moved to the east edge.
set die [$block getDieArea]
foreach bpin [[$block findBTerm intake0_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm intake0_valid]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] 1000 [$die xMax] 1048
$bpin setPlacementStatus PLACED

# Chain 3 cut at its first flop.
# Placement puts a buffer behind each input port, so the chain's first
# scan input is found through buffers.
set pending [list [[$block findBTerm {scan_in[3]}] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
        } elseif {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
