# The fix stage's choice of clock leaf, held to the cases it must refuse,
# on the routed database that the fix starts from

source flow/lib/stage.tcl
source [expr {[info exists ::env(FLOW_FIX_CLOCK_PROCS)] ? $::env(FLOW_FIX_CLOCK_PROCS) : "flow/elmshorn_snf/fix_clock.tcl"}]

read_db $::results/final/final.odb
set block [ord::get_db_block]

proc instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$pattern\$" [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    flow::fail "no instance matches $pattern"
}

proc pin_of {pattern pin} {
    set net [[[instance $pattern] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow::fail "$pattern/$pin is not connected"
    }
    return $net
}

# Each case: what it is, its net, and whether the fix may take it.
set cases [list \
    [list "leaf of a core-domain register of the top" \
        [pin_of {u_window_tx\.entry_data\[0\]\[12\].*} CLK] accept] \
    [list "leaf of an APB register (pclk)" [pin_of {u_apb_reset_sync\.stage1.*} CLK] refuse] \
    [list "behind the APB access clock gate" [pin_of {u_apb_target\.u_access_icg\.u_cell} GCLK] refuse] \
    [list "clock pin of partition u_core0" [pin_of {u_core0} clk] refuse]]

set failed 0
foreach case $cases {
    lassign $case what net expected
    set reason [leaf_refused $net]
    set got [expr {$reason eq "" ? "accept" : "refuse"}]
    set verdict [expr {$got eq $expected ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%-5s %s: %s %s%s" $verdict $what [$net getName] $got [expr {$reason eq "" ? "" : " ($reason)"}]]
}
if {$failed} {
    puts "CHECK FAIL fix-clock"
    exit 1
}
puts "CHECK PASS fix-clock"
