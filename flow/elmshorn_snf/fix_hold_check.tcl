# The fix stage's hold of the base's wiring, on the routed database that the
# fix starts from: every routed net is held as special wires and the result
# is written as a DEF, whose GDS must equal the base's on every layer. A
# held shape that differs from the wire it stands for would let the router
# of the fix come too close to that wire.

source flow/lib/stage.tcl
source flow/elmshorn_snf/fix_hold.tcl

set base $::env(FLOW_FIX_BASE)
set out $::env(FLOW_HOLD_OUT)
read_db $::results/$base/$base.odb
set held [fix_hold::hold [ord::get_db_block] [dict create]]
if {![llength $held]} {
    flow::fail "no routed net held"
}
file mkdir $out
write_def $out/held.def
