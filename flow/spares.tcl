# Spare cells for metal-only fixes, in clusters of the full mix spread
# over the logic after global placement, so that every unit's logic has
# each kind close by. Inputs are tied low through the
# cluster's own tie cell and outputs stay open. The flops' clock pins are
# tied as well, so they join neither the clock tree nor a scan chain.

namespace eval spares {
    # kind, then the masters of one cluster; the gates come in both
    # threshold flavours that the blocks use, the flops as the design's own
    variable mix {
        inverter INVx2_ASAP7_75t_R
        inverter INVx2_ASAP7_75t_L
        buffer   BUFx2_ASAP7_75t_R
        buffer   BUFx2_ASAP7_75t_L
        nand2    NAND2x1_ASAP7_75t_R
        nand2    NAND2x1_ASAP7_75t_L
        nor2     NOR2x1_ASAP7_75t_R
        nor2     NOR2x1_ASAP7_75t_L
        ao21     AO21x1_ASAP7_75t_R
        oa21     OA21x2_ASAP7_75t_L
        xor2     XOR2x1_ASAP7_75t_R
        xor2     XOR2x1_ASAP7_75t_L
        flop     SDFHx1_ASAP7_75t_R
        flop     SDFHx1_ASAP7_75t_R
        flop     SDFHx1_ASAP7_75t_R
        flop     SDFHx1_ASAP7_75t_R
    }
    variable tie_master TIELOx1_ASAP7_75t_R
}

proc spares::um {value} {
    return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

# Placed standard cells that carry the design's logic: gates and flops,
# but no buffers or inverters, which the repairs remove and add anywhere,
# and no taps, fill, ties, macros, hardened blocks or spares
proc spares::logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp {^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc spares::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point of a list nearest to x y
proc spares::nearest {points x y} {
    set best [list $x $y]
    set best_distance inf
    foreach point $points {
        lassign $point point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# The point of a list nearest the points' mean
proc spares::middle {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [nearest $points [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Cluster sites. The logic is binned in tiles of pitch, fullest first.
# A tile gets a cluster when some of its logic lies farther than cover
# (Manhattan distance) from every cluster so far, at the point of that
# logic nearest its mean.
proc spares::tile_sites {pitch cover least} {
    set sites {}
    set core [[ord::get_db_block] getCoreArea]
    set step [ord::microns_to_dbu $pitch]
    set reach [ord::microns_to_dbu $cover]
    set tiles [dict create]
    foreach inst [logic_cells] {
        lassign [centre $inst] x y
        set key "[expr {($x - [$core xMin]) / $step}]_[expr {($y - [$core yMin]) / $step}]"
        dict lappend tiles $key [list $x $y]
    }

    set order {}
    dict for {key points} $tiles {
        lappend order [list [llength $points] $key]
    }
    set order [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $order]]
    foreach entry $order {
        set key [lindex $entry 1]
        set far {}
        foreach point [dict get $tiles $key] {
            lassign $point x y
            set covered 0
            foreach site $sites {
                lassign $site name site_x site_y
                if {abs($x - $site_x) + abs($y - $site_y) <= $reach} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend far $point
            }
        }
        if {[llength $far]} {
            lappend sites [list $key {*}[middle $far]]
        }
    }

    # A placement that the cover serves with fewer clusters than the plan
    # still gets the plan's count, the rest in the fullest tiles without one.
    set taken [dict create]
    foreach site $sites {
        dict set taken [lindex $site 0] 1
    }
    foreach entry $order {
        if {[llength $sites] >= $least} break
        set key [lindex $entry 1]
        if {[dict exists $taken $key]} continue
        lappend sites [list $key {*}[middle [dict get $tiles $key]]]
    }
    return $sites
}

# One cluster at a site, named spare_SITE_KIND_N. The cells start on top
# of each other, and the detailed placement that follows spreads them over
# the nearest free sites. The flops start on the register nearest the
# site, if one lies within spare_register_reach, since the tree puts that
# register's clock pin on a leaf net, and a fix can then reach that net
# with a short wire. A port cluster has no flops.
proc spares::add_cluster {tile x y {flops 1}} {
    variable mix
    variable tie_master
    set block [ord::get_db_block]
    set db [ord::get_db]

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${tile}_tie]
    set tie_net [odb::dbNet_create $block spare_${tile}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    set flop_cells {}

    set count [dict create]
    foreach {kind master_name} $mix {
        if {$kind eq "flop" && !$flops} continue
        dict incr count $kind
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            flow::fail "spare master $master_name is not in the library"
        }
        set inst [odb::dbInst_create $block $master spare_${tile}_${kind}_[dict get $count $kind]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        if {$kind eq "flop"} {
            lappend flop_cells $inst
        } else {
            lappend cells $inst
        }
    }
    $tie_net setDoNotTouch 1

    foreach inst $cells {
        $inst setLocation $x $y
    }
    if {[llength $flop_cells]} {
        lassign [nearest_register $x $y] flop_x flop_y
        if {abs($flop_x - $x) + abs($flop_y - $y) > [ord::microns_to_dbu $::spare_register_reach]} {
            lassign [list $x $y] flop_x flop_y
        }
        foreach inst $flop_cells {
            $inst setLocation $flop_x $flop_y
        }
    }

    # A cluster that starts in a placement region joins its group, or
    # legalization would push it out of the region.
    set group [region_group $x $y]
    foreach inst [concat $cells $flop_cells] {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        if {$group ne ""} {
            $group addInst $inst
        }
    }
    return [llength [concat $cells $flop_cells]]
}

proc spares::region_group {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

proc spares::nearest_register {x y} {
    variable registers
    if {![info exists registers]} {
        set registers {}
        foreach inst [logic_cells] {
            if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                lappend registers [centre $inst]
            }
        }
    }
    return [nearest $registers $x $y]
}

proc spares::insert {pitch cover least {port_sites {}}} {
    set sites [tile_sites $pitch $cover $least]
    set added 0
    foreach site $sites {
        lassign $site tile x y
        incr added [add_cluster $tile $x $y]
    }
    foreach site $port_sites {
        lassign $site name x y
        incr added [add_cluster $name $x $y 0]
    }
    puts [format "FLOW-SPARES: %d clusters over the logic and %d at ports, %d cells, tiles of %.0f um, cover %.0f um" \
              [llength $sites] [llength $port_sites] $added $pitch $cover]
}

# Once legal, the spares keep their sites through the later stages.
proc spares::fix {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    return $fixed
}
