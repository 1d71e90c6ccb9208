# ----------------------------------------------------------------------------
# reset_race.tcl  Flow synthesis that also keeps the generic netlist
# ----------------------------------------------------------------------------

# The flow's synth.tcl is sourced unchanged. Its "yosys -import" leaves
# existing Tcl commands alone, so the two procs below take the place of
# read_slang (one parse thread) and synth (a copy of the generic netlist,
# which still has the RTL's net names).

proc read_slang {args} {
    yosys read_slang --threads 1 {*}$args
}

proc synth {args} {
    yosys synth {*}$args

    # Writing a netlist reorders the design in memory, after which ABC maps
    # it differently from the flow. The copy is written from a pushed design.
    yosys design -push-copy
    yosys write_json generic.json
    yosys design -pop
}

source flow/synth.tcl

write_json mapped.json

set channel [open libraries.txt w]
puts $channel [join [concat $map_libs $macro_libs] \n]
close $channel
