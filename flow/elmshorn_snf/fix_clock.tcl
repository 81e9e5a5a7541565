# Clock leaves for a spare flop of a metal-only fix, shared by the fix
# stage and its check

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the input port behind a clock net, through buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set cell [driver $net]
        if {$cell eq ""} {
            return "undriven"
        }
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return "gate $master"
        }
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    return "too deep"
}

proc clocks_partition {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Why a leaf net cannot clock the flag, or nothing. A leaf of pclk, one
# behind a clock gate and one that also clocks a partition are refused.
proc leaf_refused {net} {
    set source [clock_source $net]
    if {$source ne "clk"} {
        return $source
    }
    if {[clocks_partition $net]} {
        return "it reaches a partition"
    }
    return ""
}
