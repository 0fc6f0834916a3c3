# SCAN SWAP
# Every flop becomes a scan flop of the same clock edge. DFFHQN and SDFH both drive QN with the inverse of
# the captured bit, so D, CLK and QN keep their nets. SE goes to scan_en, and SI to the flop's own QN
# until the chains are stitched, which keeps every flop defined while shifting.
set db [ord::get_db]
set block [ord::get_db_block]
set rising_scan [$db findMaster SDFHx1_ASAP7_75t_L]
set falling_scan [$db findMaster SDFLx1_ASAP7_75t_L]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 930 "The design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN} $name]} {
        set scan_master $rising_scan
    } elseif {[regexp {^DFFLQN} $name]} {
        set scan_master $falling_scan
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 931 "[$inst getName] is a $name, which has no scan twin here"
    } else {
        continue
    }

    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]

    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${inst_name}_scan_qn]
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
utl::info FLW 932 "Swapped $swapped flops for scan flops"
