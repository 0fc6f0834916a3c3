# GRID REPAIR AFTER PDNGEN
# pdngen cuts the M8 straps at the macros' halos and ends them at a crossing M9 strap, and leaves two
# kinds of shape that break the ASAP7 design rule manual (section 3.18, M8-M9, and 3.19, V8-V9):
# - where a strap's cut end lies less than a cut's width inside a crossing M9 strap, it still puts a
#   V8 array in the sliver of overlap, and the cuts stick out of the M9 strap (V8.AUX.1: V8 must be
#   inside M8 and M9). Such a via is removed; the strap meets the next strap of its net 2.56 um or
#   5.12 um on.
# - where a strap ends flush with a crossing M9 strap, the M8 pads of the via stacks under that M9
#   strap are wider than it and stick out of the strap's end by a few nm, which leaves M8 edges shorter
#   than the 40 nm minimum feature length (M8.L.1). The strap is lengthened over those pads.
# The repair runs on both supply nets after pdngen and before the floorplan checks, which then prove
# each grid still one connected grid.

# Parts of the rectangle r = {x1 y1 x2 y2} that no rectangle of covers covers.
proc pdn_repair_uncovered {r covers} {
    set left [list $r]
    foreach c $covers {
        lassign $c cx1 cy1 cx2 cy2
        set next {}
        foreach piece $left {
            lassign $piece x1 y1 x2 y2
            if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                lappend next $piece
                continue
            }
            if {$cx1 > $x1} {lappend next [list $x1 $y1 $cx1 $y2]}
            if {$cx2 < $x2} {lappend next [list $cx2 $y1 $x2 $y2]}
            set ix1 [expr {max($x1, $cx1)}]
            set ix2 [expr {min($x2, $cx2)}]
            if {$cy1 > $y1} {lappend next [list $ix1 $y1 $ix2 $cy1]}
            if {$cy2 < $y2} {lappend next [list $ix1 $cy2 $ix2 $y2]}
        }
        set left $next
    }
    return $left
}

# The boxes of a special via, placed: a list of {layer x1 y1 x2 y2}.
proc pdn_repair_via_boxes {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# Straps are looked up in buckets of 10,000 DBU (10 um) along x and y.
proc pdn_repair_keys {x1 y1 x2 y2} {
    set keys {}
    for {set i [expr {$x1 / 10000}]} {$i <= $x2 / 10000} {incr i} {
        for {set j [expr {$y1 / 10000}]} {$j <= $y2 / 10000} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

proc pdn_repair {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set removed 0
    set lengthened 0
    set checked 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue

        # Straps by layer and bucket, and every via above V1 with its boxes. The V1 arrays join the M1
        # and M2 rails, which run on top of each other.
        array unset straps
        set vias {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {set via [$sbox getTechVia]}
                    if {[[$via getTopLayer] getName] eq "M2"} continue
                    lappend vias [list $sbox [pdn_repair_via_boxes $sbox]]
                } else {
                    set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    set name [[$sbox getTechLayer] getName]
                    foreach key [pdn_repair_keys {*}$rect] {
                        lappend straps($name,$key) $rect
                    }
                }
            }
        }

        # Vias whose cuts are not inside the net's metal on both of their layers.
        set kept {}
        foreach entry $vias {
            lassign $entry sbox boxes
            set bad 0
            foreach box $boxes {
                lassign $box layer_name x1 y1 x2 y2
                set layer [$tech findLayer $layer_name]
                if {[$layer getType] ne "CUT"} continue
                incr checked
                foreach neighbour [list [$layer getLowerLayer] [$layer getUpperLayer]] {
                    set name [$neighbour getName]
                    set covers {}
                    foreach key [pdn_repair_keys $x1 $y1 $x2 $y2] {
                        if {[info exists straps($name,$key)]} {
                            lappend covers {*}$straps($name,$key)
                        }
                    }
                    foreach own $boxes {
                        if {[lindex $own 0] eq $name} {lappend covers [lrange $own 1 4]}
                    }
                    if {[llength [pdn_repair_uncovered [list $x1 $y1 $x2 $y2] $covers]] > 0} {
                        set bad 1
                    }
                }
            }
            if {$bad} {
                lassign [$sbox getViaXY] x y
                utl::info FLW 973 "[$net getName]: via at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um\
                    removed, its cuts stick out of its metal"
                odb::dbSBox_destroy $sbox
                incr removed
            } else {
                lappend kept $entry
            }
        }

        # Every M8 shape of the net, by bucket: straps, the stacks' pads and the kept vias' boxes.
        array unset pads
        set m8_shapes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
                    lappend m8_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        foreach entry $kept {
            foreach box [lindex $entry 1] {
                if {[lindex $box 0] eq "M8"} {lappend m8_shapes [lrange $box 1 4]}
            }
        }
        foreach shape $m8_shapes {
            foreach key [pdn_repair_keys {*}$shape] {
                lappend pads($key) $shape
            }
        }

        # M8 straps lengthened over shapes that lie within their width and stick out of their ends.
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
                set x1 [$sbox xMin]
                set y1 [$sbox yMin]
                set x2 [$sbox xMax]
                set y2 [$sbox yMax]
                set new_x1 $x1
                set new_x2 $x2
                set near {}
                foreach key [concat [pdn_repair_keys $x1 $y1 $x1 $y2] [pdn_repair_keys $x2 $y1 $x2 $y2]] {
                    if {[info exists pads($key)]} {lappend near {*}$pads($key)}
                }
                foreach pad $near {
                    lassign $pad bx1 by1 bx2 by2
                    if {$by1 <= $y1 || $by2 >= $y2} continue
                    if {$bx1 < $x1 && $bx2 > $x1} {set new_x1 [expr {min($new_x1, $bx1)}]}
                    if {$bx2 > $x2 && $bx1 < $x2} {set new_x2 [expr {max($new_x2, $bx2)}]}
                }
                if {$new_x1 != $x1 || $new_x2 != $x2} {
                    odb::dbSBox_create $swire [$sbox getTechLayer] $new_x1 $y1 $new_x2 $y2 \
                        [$sbox getWireShapeType] $odb::dbSBox_HORIZONTAL
                    odb::dbSBox_destroy $sbox
                    incr lengthened
                }
            }
        }
    }
    utl::info FLW 974 "Grid repair: $checked cuts above V1 checked, $removed vias removed,\
        $lengthened M8 straps lengthened"
}

pdn_repair
