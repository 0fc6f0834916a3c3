# BEFORE DETAILED ROUTING
# The placement padding lives in the placer's session only, so it is set again here.
source [file join [file dirname [info script]] padding.tcl]

# ROUTING RULES OF THE DESIGN RULE MANUAL AT LINE ENDS
# The platform's technology LEF lets a line end on M2 and M3 come within 0.018 um of another shape,
# and only where a parallel edge lies beside it. The ASAP7 design rule manual (section 3.12, M1-M3)
# asks 0.025 um between a tip (an edge of 0.036 um or less) and a side (M1-M3 rule S.2), and 0.027
# or 0.031 um between two tips (S.3 to S.5), whatever lies beside them. Sign-off's deck does not
# check these gaps where the side is longer than the rule's edge length (the project's whole-die check,
# scripts/layout_rules.py, does). Before detailed routing, each M2 and M3 end-of-line rule in the
# database is set to those values: ends shorter than 0.037 um keep 0.025 um from any shape and
# 0.031 um from another end, with no parallel-edge condition. Placement and global routing do not
# read these rules.
proc route_rules_line_ends {} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    foreach name {M2 M3} {
        set layer [$tech findLayer $name]
        set rules [$layer getTechLayerSpacingEolRules]
        if {[llength $rules] == 0} {
            utl::error FLW 975 "$name has no end-of-line spacing rule to set"
        }
        foreach rule $rules {
            $rule setEolSpace [expr {round(0.025 * $dbu)}]
            $rule setEolWidth [expr {round(0.037 * $dbu)}]
            $rule setEndToEndValid 1
            $rule setEndToEndSpace [expr {round(0.031 * $dbu)}]
            $rule setParallelEdgeValid 0
            utl::info FLW 976 "$name line ends: [$rule getEolSpace] DBU to any shape and\
                [$rule getEndToEndSpace] DBU to another end, for ends under [$rule getEolWidth] DBU"
        }
    }
}

route_rules_line_ends
