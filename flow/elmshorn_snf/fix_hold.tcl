# Holding the base's wiring while the fix's nets are routed. The detailed
# router moves the wires of neighbouring nets to make room, whatever their
# wire type or dont_touch, but it routes no special net and keeps clear of
# special wires. So every routed net that the fix does not change is made
# special for the routing, with each shape of its wire copied as a special
# wire, and its own wire is set aside; afterwards the copies are removed and
# the wire is put back, unchanged.

namespace eval fix_hold {}

# The shapes of a routed wire as the router wrote it: each path starts at a
# point on a layer, a further point draws a segment of the layer's width (or
# the path's rule width) with its ends extended by half the width unless the
# point gives its own extension, a via sits at the last point and moves the
# path to its other layer, and a rectangle is drawn relative to the last
# point. Junctions, shorts and virtual wires, which the router does not
# write, stop the stage.
proc fix_hold::wire_shapes {decoder wire} {
    set shapes {}
    $decoder begin $wire
    set layer ""
    set width 0
    set point {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point {}
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension [expr {$width / 2}]
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            if {[llength $point]} {
                lassign $point x0 y0 extension0
                if {$x0 != $x && $y0 != $y} {
                    flow::fail "wire of [[$wire getNet] getName]: diagonal segment"
                }
                if {$x0 != $x || $y0 != $y} {
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        lassign [expr {$x0 < $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0]}] xa ea xb eb
                        lappend shapes [list layer $layer [expr {$xa - $ea}] [expr {$y - $half}] [expr {$xb + $eb}] [expr {$y + $half}]]
                    } else {
                        lassign [expr {$y0 < $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] ya ea yb eb
                        lappend shapes [list layer $layer [expr {$x - $half}] [expr {$ya - $ea}] [expr {$x + $half}] [expr {$yb + $eb}]]
                    }
                }
            }
            set point [list $x $y $extension]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend shapes [list via $via [lindex $point 0] [lindex $point 1]]
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            lset point 2 [expr {$width / 2}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] x1 y1 x2 y2
            lassign $point x y
            lappend shapes [list layer $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
            continue
        } else {
            flow::fail "wire of [[$wire getNet] getName]: opcode $opcode, which the hold does not read"
        }
    }
    return $shapes
}

# Makes every routed signal net outside touched special, with its wire's
# shapes as special wires, and returns the nets with their set-aside wires.
proc fix_hold::hold {block touched} {
    set held {}
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $decoder $wire] {
            odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
            incr count
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    puts "FLOW-FIX: held [expr {[llength $held] / 2}] routed nets ($count shapes) as special wires"
    return $held
}

# Puts back the wires that hold set aside.
proc fix_hold::release {held} {
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}
