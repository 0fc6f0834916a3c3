source [file join [file dirname [info script]] clock_network.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CLOCK NETS BY LEVEL
# Walks each clock from its port through the tree. A trunk net drives only buffers and inverters. A leaf
# net drives a flop, a clock gate or a macro. Register leaves are the leaf nets reached through buffers
# alone, without a clock gate, with the buffer that drives them.
proc clock_nets {port_name} {
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    set register_leaves {}
    set pending [list [list [[$block findBTerm $port_name] getNet] 1]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net ungated
        set is_leaf 0
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer_master $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $ungated]
                    }
                }
            } elseif {[is_clock_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
                set output [$inst findITerm GCLK]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] 0]
                }
            } else {
                set is_leaf 1
                if {[is_scan_flop_master $master]} {
                    set drives_flops 1
                }
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        } else {
            lappend trunk $net
        }
        lassign [net_driver $net] kind driver
        if {$drives_flops && $ungated && $kind eq "pin" && [is_buffer_master [[$driver getInst] getMaster]]} {
            lappend register_leaves [list $net [$driver getInst]]
        }
    }
    return [list $trunk $leaves $register_leaves]
}

# MACRO CLOCK PINS
# Each SRAM clock pin joins the register leaf of its clock whose buffer is nearest to the pin, so that the
# SRAM is clocked with the flops around it.
foreach pin $::macro_clock_pins {
    lassign $pin inst_name pin_name port_name
    lassign [clock_nets $port_name] trunk leaves register_leaves
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $register_leaves {
        lassign $leaf net buffer
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        utl::error FLW 984 "No register leaf of $port_name for $inst_name/$pin_name"
    }
    $iterm connect [lindex $best 1]
    utl::info FLW 985 [format "%s/%s on %s, %.1f um from its buffer" $inst_name $pin_name \
        [[lindex $best 1] getName] [expr {double([lindex $best 0]) / [$tech getDbUnitsPerMicron]}]]
}

# TRUNK RULE
# Trunk nets get double spacing on M5 to M7, where the global router keeps them, and the default rule on
# the layers of their pin stubs. They keep the default width, because the kit allows no wire of twice the
# minimum width on M5 to M7 (rules M5.W.3, M6.W.3 and M7.W.3 of its deck, and its LEF width tables), and a
# via must be exactly as wide as a wire on these layers. Leaf nets keep the default rule.
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set factor [expr {[$layer getName] in {M5 M6 M7} ? 2.0 : 1.0}]
    lappend widths [$layer getName] [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    lappend spacings [$layer getName] [expr {$factor * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width $widths -spacing $spacings
}
set rule [$block findNonDefaultRule clock_trunk]
foreach clock [all_clocks] {
    set port_name [get_full_name [get_property $clock sources]]
    lassign [clock_nets $port_name] trunk leaves register_leaves
    foreach net $trunk {
        $net setNonDefaultRule $rule
    }
    utl::info FLW 986 "Clock $port_name: [llength $trunk] trunk nets on the rule clock_trunk, [llength $leaves] leaf nets"
}

# TIMING AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(LILYTURF_SDC)
estimate_parasitics -placement
report_tns
report_wns

# Setup repair works on the worst endpoint with gate cloning off and a fixed number of moves, as after
# placement. The flow's own call, which repairs total slack and clones gates, went past 560 iterations
# in 40 minutes with 31,891 failing endpoints, well beyond its -max_iterations of 300.
if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -repair_tns 0 -skip_gate_cloning -max_iterations $::env(CTS_REPAIR_ITERATIONS)
}

# Hold repair stops at HOLD_REPAIR_BUFFER_PERCENT of the instances. Reaching that bound is an error of
# the resizer (RSZ-0060), which ends the repair with the buffers inserted so far. The stage goes on and
# reports the hold slack that is left.
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PERCENT)} message]} {
    utl::warn FLW 987 "Hold repair stopped: $message"
}

source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
