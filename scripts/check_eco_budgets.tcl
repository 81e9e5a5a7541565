# Stream budgets of the change-order revision (sta -no_init -exit scripts/check_eco_budgets.tcl)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set partition snf_core
set top elmshorn_snf
set results [setting BUDGET_RESULTS build]
set out [setting BUDGET_OUT build/checks/eco_budgets]
set sdc [setting BUDGET_SDC constraints/elmshorn_snf_eco_func.sdc]

# Least -max of each stream in ns, each way, from the mean arrival of clk
set stream_clock clk
set budgets {sensor_* 0.590 spike_* 0.645}

set failures 0
proc item {ok name detail} {
    puts [format "%-6s%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts "CHECK [expr {$::failures ? "FAIL" : "PASS"}] eco-budgets"
    exit [expr {$::failures ? 1 : 0}]
}

proc ns {value} {
    if {$value eq ""} {
        return none
    }
    return [format "%.3f ns" $value]
}

# files

source flow/lib/platform.tcl
set flow::blocks [list $partition $results/$partition/views]
set netlist $results/$top/eco/eco.v
set spef $results/$top/eco/eco.spef
set libs [flow::corner_libs SS]
foreach file [concat $libs [list $netlist $spef $sdc /opt/signoff/sdc.tcl]] {
    if {![file readable $file]} {
        item 0 files "$file is missing"
    }
}
if {$failures} {
    finish
}
item 1 files "$netlist, $spef, $sdc"

# the func mode at the slow corner, behind the clock tree

if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    item 0 design "reading the design and $sdc failed: $message"
    finish
}

# The constraints are read back as the timer holds them, in its
# own time unit.
file mkdir $out
set written $out/func_SS.sdc
if {[catch {
    write_sdc -no_timestamp -digits 6 $written
    set channel [open $written]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
} message]} {
    item 0 constraints "writing them back to $written failed: $message"
    finish
}

with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1([pn]?)s$} $units - prefix]} {
    item 0 units "no time unit in picoseconds or nanoseconds: $units"
    finish
}
set to_ns [dict get {p 0.001 n 1.0 {} 1e9} $prefix]

# Each port's delays as {direction side edge clock clock_fall reference
# value}, for every side (min, max) and edge (rise, fall) that a line sets
set option_patterns {
    {^-clock \[get_clocks \{([^\}]*)\}\]} clock
    {^-reference_pin \[get_pins \{([^\}]*)\}\]} reference
    {^-(clock_fall|rise|fall|min|max|add_delay)} flag
}
set delays {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line - direction]} continue
    set rest [string trim [string range $line [string length "set_${direction}_delay "] end]]
    set value [lindex [split $rest] 0]
    set rest [string trimleft [string range $rest [string length $value] end]]
    set clock ""
    set reference ""
    set flags {}
    set parsed [string is double -strict $value]
    while {$parsed && ![regexp {^\[get_ports \{([^\}]*)\}\]$} $rest - ports]} {
        set parsed 0
        foreach {pattern kind} $option_patterns {
            if {[regexp $pattern $rest match word]} {
                switch $kind {
                    clock { set clock $word }
                    reference { set reference $word }
                    flag { lappend flags $word }
                }
                set rest [string trimleft [string range $rest [string length $match] end]]
                set parsed 1
                break
            }
        }
    }
    if {!$parsed} {
        item 0 constraints "unparsed line in $written: $line"
        continue
    }
    set sides [lsearch -all -inline -regexp $flags {^(min|max)$}]
    set edges [lsearch -all -inline -regexp $flags {^(rise|fall)$}]
    foreach side [expr {[llength $sides] ? $sides : {min max}}] {
        foreach edge [expr {[llength $edges] ? $edges : {rise fall}}] {
            foreach port $ports {
                dict lappend delays $port [list $direction $side $edge $clock \
                    [expr {"clock_fall" in $flags}] $reference $value]
            }
        }
    }
}

# The SDC states a budget from the register nearest the mean arrival of
# its clock, so a delay with that register as reference counts as it is.
# Any other reference is moved by its distance from the mean, and one
# without a reference pin counts from the clock's source.
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
if {[catch {
    set mean [mean_clock_arrival $stream_clock]
    set mean_pin [get_full_name [lindex [at_mean_arrival $stream_clock] end]]
} message]} {
    item 0 "$stream_clock arrival" "the mean clock arrival could not be taken: $message"
    finish
}
if {$mean == 0.0} {
    item 0 "$stream_clock arrival" "no clock tree was found, so there is no mean arrival"
    finish
}

proc arrival {name} {
    if {$name eq ""} {
        set pin [lindex [get_property [get_clocks $::stream_clock] sources] 0]
    } else {
        set pin [sta::find_pin $name]
    }
    if {$pin in {"" NULL}} {
        return ""
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($::stream_clock \\^\\) r (\\S+):(\\S+)" $text - early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc offset {reference} {
    if {$reference eq $::mean_pin} {
        return 0.0
    }
    if {![info exists ::offsets($reference)]} {
        set time [arrival $reference]
        set ::offsets($reference) [expr {$time eq "" ? "" : $time - $::mean}]
    }
    return $::offsets($reference)
}

set mean_arrival [arrival $mean_pin]
if {$mean_arrival eq ""} {
    item 0 "$stream_clock arrival" "no arrival of $stream_clock at $mean_pin"
    finish
}
puts [format "INFO  %s mean arrival %s at SS, nearest register clock pin %s at %s ns from it" $stream_clock \
          [ns [expr {$mean * $to_ns}]] $mean_pin [format %.5f [expr {($mean_arrival - $mean) * $to_ns}]]]

# every stream port, by bus

foreach {pattern budget} $budgets {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        item 0 $pattern "the netlist has no such port"
        continue
    }
    set groups {}
    foreach port $ports {
        set name [get_full_name $port]
        dict lappend groups [regsub {\[\d+\]$} $name {[*]}] $name
    }
    foreach group [lsort [dict keys $groups]] {
        set names [dict get $groups $group]
        set direction [get_property [get_ports [lindex $names 0]] direction]
        if {$direction ni {input output}} {
            item 0 $group "a $direction port has no stream budget"
            continue
        }
        set least ""
        set most ""
        set faults {}
        set references {}
        foreach name $names {
            set found {}
            set entries [expr {[dict exists $delays $name] ? [dict get $delays $name] : {}}]
            foreach entry $entries {
                lassign $entry kind side edge clock clock_fall reference value
                if {$kind ne $direction} continue
                if {$clock ne $stream_clock || $clock_fall} {
                    lappend faults "$name counts from [expr {$clock_fall ? "the fall of " : ""}]clock '$clock'"
                    continue
                }
                set shift [offset $reference]
                if {$shift eq ""} {
                    lappend faults "$name has a reference '$reference' with no arrival of $stream_clock"
                    continue
                }
                if {$reference ne $mean_pin} {
                    dict set references [expr {$reference eq "" ? "the clock source" : $reference}] $shift
                }
                set figure [expr {($value + $shift) * $to_ns}]
                dict lappend found $side,$edge $figure
                if {$side eq "max"} {
                    set least [expr {$least eq "" ? $figure : min($least, $figure)}]
                    if {$figure < $budget - 1e-9} {
                        lappend faults "$name -max [ns $figure]"
                    }
                } else {
                    set most [expr {$most eq "" ? $figure : max($most, $figure)}]
                    if {$figure > 1e-9} {
                        lappend faults "$name -min [ns $figure]"
                    }
                }
            }
            foreach key {max,rise max,fall min,rise min,fall} {
                if {![dict exists $found $key]} {
                    lappend faults "$name has no $direction delay [string map {, " on "} -$key]"
                }
            }
        }
        set detail [format "%d %s port%s, %s delay -max %s (at least %s ns), -min %s (at most 0)" \
            [llength $names] $direction [expr {[llength $names] > 1 ? "s" : ""}] $direction \
            [ns $least] $budget [ns $most]]
        dict for {reference shift} $references {
            append detail ", counted from $reference, [ns [expr {$shift * $to_ns}]] from the mean"
        }
        set faults [lsort -unique -dictionary $faults]
        if {[llength $faults]} {
            append detail "; [join [lrange $faults 0 3] {; }]"
            if {[llength $faults] > 4} {
                append detail " and [expr {[llength $faults] - 4}] more"
            }
        }
        item [expr {![llength $faults]}] $group $detail
    }
}
finish
