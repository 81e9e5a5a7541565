# Swap every DFFHQN flop for the SDFH scan flop of the same drive. The
# instance keeps its name, group and D, CLK and QN nets, and SE goes to
# scan_en. SI stays open until the chains are stitched after placement.

proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable]
        [$block findBTerm $scan_enable] connect $enable_net
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} continue
        set scan_master [$db findMaster SDFHx${drive}_$suffix]
        if {$scan_master eq "NULL"} {
            error "no scan twin for [$master getName]"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set dont_touch [$inst isDoNotTouch]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        $scan_inst setDoNotTouch $dont_touch
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    }
    puts "FLOW-SCAN: $swapped flops swapped for scan flops"
    return $swapped
}
