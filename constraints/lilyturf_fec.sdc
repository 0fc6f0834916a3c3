# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "lilyturf_fec.sdc: unknown mode $mode (func or shift)"
}

# The flow sets SDC_SCAN_FREE so that scan_en and scan_mode stay free there. OpenSTA passes no clock
# through an ICG whose test enable is held at 1, and shift paths would then get no hold repair.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE) eq "1"}]

# CORE CLOCK
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
if {$mode eq "shift"} {
    set hclk_period 10000
} else {
    set hclk_period 2500
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# Counter snapshots, the acknowledge and the core reset state reach hclk through two-flop synchronizers
# or a handshake, so their paths need only a bound of one core period, measured without clock latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Control values and their request reach clk the same way, with the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning and is cut, while the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold is cut the other way for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# TEST MODES
if {!$scan_free} {
    set scan_level [expr {$mode eq "shift" ? 1 : 0}]
    # Sign-off holds scan_en at its mode's level, 0 for functional capture and 1 for shift.
    set_case_analysis $scan_level [get_ports scan_en]
    # scan_mode selects the pin reset over the synchronized one only under test.
    set_case_analysis $scan_level [get_ports scan_mode]
}

# The hand-off timing models are written with SDC_VIEW set: the top applies its own derate to their
# arcs, and a driving cell on the clock port would enter every arc.
set sdc_view [expr {[info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW) eq "1"}]

# ON-CHIP VARIATION
if {!$sdc_view} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # The SRAM macros have a typical view only, so their cells carry twice the derate.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
}

# DRIVERS AND LOADS
if {!$sdc_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the slice's registers. In the flow and in sign-off
# at_mean_arrival names the register clock pin nearest that mean. The hand-off SDC (flow/handoff_sdc.tcl)
# sets ::port_latency to the mean arrivals that it measured at each corner, and the budgets are then
# written against the clock alone, with the arrival that is harder at either corner added: the slow
# corner's to input maxima and output minima, the fast corner's to input minima and output maxima.
set ::port_reference {}
if {![info exists ::port_latency]} {
    source /opt/signoff/sdc.tcl
}
proc port_budget {kind side clock budget ports} {
    if {[info exists ::port_latency]} {
        set slow [dict get $::port_latency $clock slow]
        set fast [dict get $::port_latency $clock fast]
        if {$kind eq "input"} {
            set_input_delay -clock $clock -$side [expr {$budget + ($side eq "max" ? $slow : $fast)}] $ports
        } else {
            set_output_delay -clock $clock -$side [expr {$budget - ($side eq "max" ? $fast : $slow)}] $ports
        }
    } else {
        # One reference for each clock, measured once per reading of this file.
        if {![dict exists $::port_reference $clock]} {
            dict set ::port_reference $clock [at_mean_arrival $clock]
        }
        set reference [dict get $::port_reference $clock]
        if {$kind eq "input"} {
            set_input_delay {*}$reference -$side $budget $ports
        } else {
            set_output_delay {*}$reference -$side $budget $ports
        }
    }
}

# Demapper, west edge
set demapper [get_ports {rx_data[*] rx_mark[*] rx_start}]
port_budget input max clk 409 $demapper
port_budget input min clk 0 $demapper

# Deframer, east edge
set deframer [get_ports {tx_data[*] tx_start tx_valid}]
port_budget output max clk 364 $deframer
port_budget output min clk 0 $deframer

# AHB-Lite, north edge
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
port_budget input max hclk 1250 $ahb_inputs
port_budget input min hclk 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
port_budget output max hclk 1250 $ahb_outputs
port_budget output min hclk 0 $ahb_outputs

# Core reset
# rst_n has no clock of its own, so its delay counts from the pin. The mean arrival at the registers,
# which the clocked ports add, would eat into the bound below although that ignores clock latency.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# rst_n is asynchronous at its pin and meets only the reset synchronizer and the scan_mode reset mux,
# so it gets the crossing bound of one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# Its hold check is cut because the synchronizer, not the pin, decides the cycle of release.
set_false_path -hold -from [get_ports rst_n]

# Scan, south edge. Chain 15 shifts on hclk, the others on clk.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
port_budget input max clk [expr {0.25 * $clk_period}] $scan_clk_in
port_budget input min clk 0 $scan_clk_in
port_budget output max clk [expr {0.25 * $clk_period}] $scan_clk_out
port_budget output min clk 0 $scan_clk_out
port_budget input max hclk [expr {0.25 * $hclk_period}] [get_ports {scan_in[15]}]
port_budget input min hclk 0 [get_ports {scan_in[15]}]
port_budget output max hclk [expr {0.25 * $hclk_period}] [get_ports {scan_out[15]}]
port_budget output min hclk 0 [get_ports {scan_out[15]}]

# Scan enables in the flow
if {$scan_free} {
    set_input_delay -clock clk -max 0 [get_ports {scan_en scan_mode}]
    set_input_delay -clock clk -min 0 [get_ports {scan_en scan_mode}]
    # The enables are free in the flow only so that clocks pass the clock gates and shift paths get hold
    # repair. They change only between shift and capture, so like rst_n they get one core period from the
    # pin, to registers of both clocks.
    set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
    # Their hold checks are cut for the same reason.
    set_false_path -hold -from [get_ports {scan_en scan_mode}]
    # The resizer buffers scan_en, the resets and the wide enables as trees, not as chains along the net.
    set_max_fanout 32 [current_design]
}
