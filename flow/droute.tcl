# ----------------------------------------------------------------------------
# droute.tcl  Detailed routing
# ----------------------------------------------------------------------------

source flow/load.tcl

set out_dir build/droute
file mkdir $out_dir
set start [clock seconds]

# The thread count is make's THREADS (8 by default), set in flow/load.tcl
read_db build/groute/$design.odb
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
    -drc_report_iter_step 10 -verbose 1

# ============================================================================
# Checks
# ============================================================================
# Every violation in the report opens with its type on a line of its own
set channel [open $out_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "droute: $violations violations in $out_dir/drc.rpt"

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "droute: $unrouted nets without wires"
puts "droute: [expr {[clock seconds] - $start}] s"

# A database with violations is kept apart, so make never takes it for done
if {$violations || $unrouted} {
    write_db $out_dir/${design}_failed.odb
    error "droute: $violations violations and $unrouted unrouted nets"
}
write_db $out_dir/$design.odb
