# ----------------------------------------------------------------------------
# eco_splice.tcl  Copy routed nets' wires from a scratch database
# ----------------------------------------------------------------------------
# splice_wires replays each named net's wire from the block of a second
# database (the scratch route of flow/eco_route.tcl) into the current
# block, opcode by opcode, with layers, vias, rules and terminals found by
# name. odb's own dbWire copy has no Tcl binding, nor have the decoder's
# patch deltas, which are read from the wire's opcodes instead.

proc splice_wires {src_block dst_block names} {
    set tech [[ord::get_db] getTech]
    foreach name $names {
        set src_net [$src_block findNet $name]
        set dst_net [$dst_block findNet $name]
        if {$src_net eq "NULL" || $dst_net eq "NULL"} { error "eco_splice: net $name missing" }
        set src_wire [$src_net getWire]
        if {$src_wire eq "NULL"} { error "eco_splice: net $name has no wire in the routed database" }
        if {[$dst_net getWire] ne "NULL"} { odb::dbWire_destroy [$dst_net getWire] }
        set dst_wire [odb::dbWire_create $dst_net]
        set dec [odb::dbWireDecoder]
        set enc [odb::dbWireEncoder]
        $dec begin $src_wire
        $enc begin $dst_wire
        array unset jct
        set rects [splice_rects $src_wire]
        set rect_next 0
        set ops 0
        while 1 {
            set op [$dec next]
            incr ops
            switch -- $op {
                0 - 2 - 3 {
                    set layer [$tech findLayer [[$dec getLayer] getName]]
                    set type [$dec getWireType]
                    set rule [splice_rule $dst_block $dec $layer]
                    if {$op == 0} {
                        if {$rule eq ""} { $enc newPath $layer $type } else { $enc newPath $layer $type $rule }
                    } else {
                        set j $jct([$dec getJunctionValue])
                        set cmd [expr {$op == 2 ? "newPathShort" : "newPathVirtualWire"}]
                        if {$rule eq ""} { $enc $cmd $j $layer $type } else { $enc $cmd $j $layer $type $rule }
                    }
                }
                1 {
                    set j $jct([$dec getJunctionValue])
                    set type [$dec getWireType]
                    set rule [splice_rule $dst_block $dec ""]
                    if {[$dec peek] == 5} {
                        # A junction whose first point carries an extension
                        $dec next
                        lassign [$dec getPoint_ext] x y ext
                        if {$rule eq ""} { $enc newPathExt $j $ext $type } else { $enc newPathExt $j $ext $type $rule }
                        set jct([$dec getJunctionId]) $j
                    } else {
                        if {$rule eq ""} { $enc newPath $j $type } else { $enc newPath $j $type $rule }
                    }
                }
                4 {
                    lassign [$dec getPoint] x y
                    set jct([$dec getJunctionId]) [$enc addPoint $x $y]
                }
                5 {
                    lassign [$dec getPoint_ext] x y ext
                    set jct([$dec getJunctionId]) [$enc addPoint $x $y $ext 0]
                }
                6 {
                    set via [$dst_block findVia [[$dec getVia] getName]]
                    if {$via eq "NULL"} { error "eco_splice: via [[$dec getVia] getName] missing" }
                    set jct([$dec getJunctionId]) [$enc addVia $via]
                }
                7 {
                    set via [$tech findVia [[$dec getTechVia] getName]]
                    if {$via eq "NULL"} { error "eco_splice: tech via missing" }
                    set jct([$dec getJunctionId]) [$enc addTechVia $via]
                }
                8 {
                    # The decoder's deltas have no Tcl binding: the k-th patch
                    # is read from the wire's k-th RECT opcode and its three
                    # operands (dbWireOpcode.h: WOP_RECT 14, WOP_OPERAND 11)
                    if {$rect_next >= [llength $rects]} { error "eco_splice: $name: more patches than RECT opcodes" }
                    $enc addRect {*}[lindex $rects $rect_next]
                    incr rect_next
                }
                9 {
                    set it [$dec getITerm]
                    set inst [$dst_block findInst [[$it getInst] getName]]
                    if {$inst eq "NULL"} { error "eco_splice: $name: instance [[$it getInst] getName] missing" }
                    set dst_it [$inst findITerm [[$it getMTerm] getName]]
                    if {$dst_it eq "NULL"} { error "eco_splice: $name: pin missing" }
                    $enc addITerm $dst_it
                }
                10 {
                    set bterm [$dst_block findBTerm [[$dec getBTerm] getName]]
                    if {$bterm eq "NULL"} { error "eco_splice: $name: port missing" }
                    $enc addBTerm $bterm
                }
                11 {
                    # A rule is read with the path that it follows
                    error "eco_splice: $name: a rule out of place"
                }
                12 { break }
                default { error "eco_splice: opcode $op not understood on $name" }
            }
        }
        if {$rect_next != [llength $rects]} { error "eco_splice: $name: [llength $rects] RECT opcodes, $rect_next patches decoded" }
        $enc end
        puts "eco_splice: $name, $ops opcodes"
    }
}

# The non-default rule of the path that the decoder just opened, if any
proc splice_rule {dst_block dec layer} {
    if {[$dec peek] != 11} { return "" }
    $dec next
    set rule [$dec getRule]
    set ndr [$dst_block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
    if {$ndr eq "NULL"} { error "eco_splice: rule missing" }
    set dst [$ndr getLayerRule [[ord::get_db] getTech] findLayer [[$rule getLayer] getName]]]
    return $dst
}

# The deltas of each patch of a wire, in the order of its opcodes
proc splice_rects {wire} {
    set rects {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) != 14} continue
        set rect [list [$wire getData $i]]
        for {set k 1} {$k <= 3} {incr k} {
            if {([$wire getOpcode [expr {$i + $k}]] & 0x1F) != 11} { error "eco_splice: RECT opcode without its operands" }
            lappend rect [$wire getData [expr {$i + $k}]]
        }
        lappend rects $rect
        incr i 3
    }
    return $rects
}
