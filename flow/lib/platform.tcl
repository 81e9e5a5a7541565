# ASAP7 views and settings shared by every block and stage

namespace eval flow {
    variable platform $::env(FLOW_HOME)/platforms/asap7
    variable lib_dir $platform/lib/NLDM

    # threshold flavours: RVT first, so it gives the taps and fillers
    variable flavours {R L}
    variable site asap7sc7p5t
    variable tap_master TAPCELL_ASAP7_75t_R

    # Weak cells are barred as in the stock platform, to ease congestion.
    # Scan flops and clock gates come only from the scan swap and the RTL,
    # and DFFHQx4 has no scan twin.
    variable dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

    variable macros {fakeram_256x128 fakeregfile_32x46}

    # Hardened blocks of a level, as pairs of name and views folder. Empty
    # unless the block's setup names some.
    variable blocks {}
}

# Fillers and decaps of every flavour in use, since a gap takes a filler of
# its neighbours' implant
proc flow::fill_cells {} {
    variable flavours
    set cells {}
    foreach vt $flavours {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend cells ${name}_ASAP7_75t_$vt
        }
    }
    return $cells
}

proc flow::corner_libs {corner} {
    variable lib_dir
    variable flavours
    variable macros
    variable blocks
    set files {}
    foreach vt $flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            # Where the kit ships two releases, the newer one's arcs match
            # the other corners'.
            lappend files [lindex [lsort -decreasing [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    # the memories have one typical view, used at every corner
    foreach macro $macros {
        lappend files $lib_dir/$macro.lib
    }
    foreach {name dir} $blocks {
        lappend files $dir/${name}_[dict get {SS slow TT typical FF fast} $corner].lib
    }
    return $files
}

proc flow::lefs {} {
    variable platform
    variable flavours
    variable macros
    variable blocks
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt $flavours {
        lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        lappend files $platform/lef/$macro.lef
    }
    foreach {name dir} $blocks {
        lappend files $dir/$name.lef
    }
    return $files
}

# Liberty for one or more corners, under the kit's corner names (SS, FF)
proc flow::read_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc flow::read_views {{corners SS}} {
    variable platform
    foreach lef [lefs] {
        read_lef $lef
    }
    read_libs $corners
    source $platform/liberty_suppressions.tcl
}

# Wire estimates. Clock wires count as M5, the layer that carries most of
# the tree, rather than the platform's mean over all layers.
proc flow::set_rc {} {
    variable platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}
