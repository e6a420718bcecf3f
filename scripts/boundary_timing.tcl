# ============================================================================
# boundary_timing.tcl
# Interface slacks of kirtle_npa inside a small top
# ============================================================================

set view         $::env(BOUNDARY_VIEW)
set corner       $::env(BOUNDARY_CORNER)
set work         $::env(BOUNDARY_WORK)
set results_file [file join $work ${view}_$corner.tsv]
set report_file  [file join $work ${view}_$corner.rpt]
file mkdir $work
file delete -force $results_file $results_file.partial $report_file

set instance     u_npa
set aclk_period  $::env(BOUNDARY_PERIOD)

# Block ports by interface, each a bus and its width or a bit and 0
set lanes {
    0 rclk0 {rx0_data 32}
    c rclkc {rxc_tbit 8 rxc_valid 0 rxc_pkt 0}
    1 rclk1 {rx1_data 32}
}
set tx_ports {tx_data 16 tx_valid 0 tx_resp 0}

proc bits {ports} {
    set names {}
    foreach {name width} $ports {
        if {$width == 0} {
            lappend names $name
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}

proc declare {name width} {
    expr {$width ? "\[[expr {$width - 1}]:0\] $name" : $name}
}

# ============================================================================
# Top netlist
# ============================================================================

# One clock input feeds the block's aclk and the equalizer's three lanes.
# Each lane launches on the falling edge of its clock and forwards the clock
# through a delay line, so that its data change near the middle of the
# period at the block pins. The detector captures on tclk. A probe buffer on
# each TX net and on tclk stands for the block pin in the netlist view.
# Block pins are driven by strong buffers, as a top would, because the model
# gives each pin a lumped load where the netlist has its wire.
set buffer        BUFx12f_ASAP7_75t_R
set delay_cell    BUFx2_ASAP7_75t_R
set pin_driver    BUFx4f_ASAP7_75t_R
set probe_cell    BUFx2_ASAP7_75t_R
set launch_flop   DFFLQNx1_ASAP7_75t_R
set capture_flop  DFFHQNx1_ASAP7_75t_R
set delay_stages  4

set wires {aclk tclk tie_low}
set cells [list "TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));" \
                "$buffer u_aclk_root (.A(pll), .Y(aclk));" \
                "$probe_cell u_probe_tclk (.A(tclk), .Y());"]
set pins  [list .aclk(aclk) .tclk(tclk) .rst_n(reset_n) .scan_mode(tie_low) .scan_en(tie_low) \
               ".scan_in({[join [lrepeat 8 tie_low] {, }]})"]

foreach {lane clock ports} $lanes {
    set source eq_${lane}_clock
    lappend wires $source $clock
    lappend cells "$buffer u_eq_${lane}_clock (.A(pll), .Y($source));"
    set from $source
    for {set stage 1} {$stage <= $delay_stages} {incr stage} {
        set to eq_${lane}_delay_$stage
        lappend wires $to
        lappend cells "$delay_cell u_eq_${lane}_delay_$stage (.A($from), .Y($to));"
        set from $to
    }
    lappend cells "$buffer u_eq_${lane}_forward (.A($from), .Y($clock));"
    lappend pins ".$clock\($clock\)"
    foreach {name width} $ports {
        lappend wires [declare $name $width]
        lappend pins ".$name\($name\)"
    }
    set index 0
    foreach bit [bits $ports] {
        incr index
        lappend wires eq_${lane}_data_$index
        lappend cells "$launch_flop u_eq_${lane}_launch_$index (.CLK($source), .D(stream), .QN(eq_${lane}_data_$index));"
        lappend cells "$pin_driver u_eq_${lane}_drive_$index (.A(eq_${lane}_data_$index), .Y($bit));"
    }
}

foreach {name width} $tx_ports {
    lappend wires [declare $name $width]
    lappend pins ".$name\($name\)"
}
set index 0
set probes [dict create tclk u_probe_tclk/A]
foreach bit [bits $tx_ports] {
    lappend wires "detected_[incr index]"
    lappend cells "$capture_flop u_det_$index (.CLK(tclk), .D($bit), .QN(detected_$index));"
    lappend cells "$probe_cell u_probe_$index (.A($bit), .Y());"
    dict set probes $bit u_probe_$index/A
}

set top_file [file join $work boundary_top_${view}_$corner.v]
set channel [open $top_file w]
puts $channel "module boundary_top (pll, stream, reset_n);"
puts $channel "  input pll;\n  input stream;\n  input reset_n;"
foreach wire $wires {
    puts $channel "  wire $wire;"
}
foreach cell $cells {
    puts $channel "  $cell"
}
puts $channel "  kirtle_npa $instance ([join $pins {, }]);"
puts $channel "endmodule"
close $channel

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty $lib
}
if {$view eq "model"} {
    read_liberty $::env(BOUNDARY_MODEL)
} else {
    read_verilog $::env(BOUNDARY_NETLIST)
}
read_verilog $top_file
link_design boundary_top
if {$view eq "netlist"} {
    read_spef -path $instance $::env(BOUNDARY_SPEF)
}

# The link drops a connection to a pin that the view lacks, with a warning
set ports [list aclk tclk rst_n scan_mode scan_en {*}[bits {scan_in 8}] {*}[bits $tx_ports]]
foreach {lane clock lane_ports} $lanes {
    lappend ports $clock {*}[bits $lane_ports]
}
foreach port $ports {
    if {![llength [get_pins -quiet $instance/$port]]} {
        error "the $view view of kirtle_npa has no pin $port"
    }
}

# ============================================================================
# Top clocks and environment
# ============================================================================

# Every clock derives from aclk at the top's clock input, so each lane and
# tclk are related to it. The clocks keep the block's names.
create_clock -name aclk -period $aclk_period [get_ports pll]
foreach {lane clock ports} $lanes {
    create_generated_clock -name $clock -source [get_ports pll] -divide_by 1 \
        [get_pins u_eq_${lane}_clock/Y]
}
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup $::env(BOUNDARY_UNCERTAINTY) [get_clocks {aclk rclk0 rclkc rclk1}]
set_clock_uncertainty -hold  10.0 [get_clocks {aclk rclk0 rclkc rclk1}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Slacks
# ============================================================================

set results [open $results_file.partial w]
set report  [open $report_file w]

proc record {row check value} {
    puts $::results [format "%s\t%s\t%.2f" $row $check $value]
    puts [format "%-10s %-8s %9.2f" $row $check $value]
}

# Worst slack of the paths selected by the options, with its path reported
proc worst_slack {side options} {
    set ends [find_timing_paths {*}$options -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no $side paths $options"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    sta::redirect_string_begin
    sta::report_path_end $worst
    puts $::report [sta::redirect_string_end]
    return [sta::time_sta_ui [$worst slack]]
}

proc lane_slacks {suffix} {
    foreach {lane clock ports} $::lanes {
        foreach {side check} {max setup min hold} {
            record rx$lane$suffix $check [worst_slack $side [list -from [get_cells u_eq_${lane}_launch_*]]]
        }
    }
}

# The model's own RX checks first, before the context windows at the same
# pins hide them
if {$view eq "model"} {
    lane_slacks ""
}

# ============================================================================
# Block constraints
# ============================================================================

# The model view reads the context constraints as a chip top would. The
# netlist view reads the block's own mode constraints, moved into the
# instance: drives, loads and input delays give way to the top's cells, an
# exception from or to a block port passes through the instance pin, and an
# output delay or a clock on a block port moves to the probe on its net.
if {$view eq "model"} {
    set kirtle_npa_instance $instance
    source $::env(BOUNDARY_CONTEXT_SDC)
} else {
    namespace eval ::block {
        variable instance $::instance
        variable probes   $::probes
        variable skipped  {}

        proc inside {pattern} { return "$::block::instance/$pattern" }
        proc get_ports {args} { ::get_pins [inside [lindex $args end]] }
        proc get_pins {args}  { ::get_pins [inside [lindex $args end]] }
        proc get_cells {args} { ::get_cells [inside [lindex $args end]] }
        proc get_nets {args}  { ::get_nets [inside [lindex $args end]] }
        proc current_design {args} {}

        proc skip {command args} { lappend ::block::skipped $command }
        foreach command {create_clock set_driving_cell set_load set_input_delay set_case_analysis} {
            interp alias {} ::block::$command {} ::block::skip $command
        }
        foreach command {set_clock_uncertainty set_propagated_clock set_disable_timing \
                         set_timing_derate} {
            interp alias {} ::block::$command {} ::$command
        }

        proc port_of {object} {
            if {[catch {$object is_hierarchical} flag] || !$flag} {
                return ""
            }
            string range [get_full_name $object] [string length $::block::instance/] end
        }

        proc probe_of {objects} {
            set found {}
            foreach object $objects {
                set port [port_of $object]
                if {[dict exists $::block::probes $port]} {
                    lappend found [::get_pins [dict get $::block::probes $port]]
                }
            }
            return $found
        }

        # A block port as -from or -to is no startpoint or endpoint here
        proc exception {command args} {
            set moved {}
            for {set at 0} {$at < [llength $args]} {incr at} {
                set word [lindex $args $at]
                set next [lindex $args $at+1]
                if {$word in {-from -to} && [port_of [lindex $next 0]] ne ""} {
                    lappend moved -through $next
                    incr at
                } else {
                    lappend moved $word
                }
            }
            ::$command {*}$moved
        }
        foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
            interp alias {} ::block::$command {} ::block::exception $command
        }

        proc set_output_delay {args} {
            set probes [probe_of [lindex $args end]]
            if {![llength $probes]} {
                lappend ::block::skipped set_output_delay
                return
            }
            ::set_output_delay {*}[lrange $args 0 end-1] $probes
        }

        # aclk of the block comes from the top's root buffer
        proc create_generated_clock {args} {
            set target [lindex $args end]
            if {[port_of [lindex $target 0]] ne ""} {
                lset args end [probe_of $target]
            }
            set at [lsearch -exact $args -source]
            set port [port_of [lindex $args $at+1]]
            if {$port eq "aclk"} {
                lset args $at+1 [::get_pins u_aclk_root/Y]
                set args [linsert $args end-1 -master_clock [::get_clocks aclk]]
            }
            ::create_generated_clock {*}$args
        }
    }
    # The timer looks for the SDC line of each exception in the Tcl frames,
    # and stumbles over the wrappers above
    proc ::sta::sdc_filename {} { return $::env(BOUNDARY_MODE_SDC) }
    proc ::sta::sdc_file_line {} { return 0 }

    set channel [open $::env(BOUNDARY_MODE_SDC)]
    set constraints [read $channel]
    close $channel
    namespace eval ::block $constraints
    puts "block constraints left to the top: [lsort -unique $::block::skipped]"
}

# ============================================================================
# Interface slacks
# ============================================================================

# RX from the equalizer flops: in the model view the context windows at the
# block pins, in the netlist view the block's capture flops
lane_slacks _window
if {$view eq "netlist"} {
    lane_slacks ""
}

# TX into the detector flops, and against the detector's window at the pins
if {$view eq "model"} {
    set tx_window [get_pins [lmap bit [bits $tx_ports] { string cat $instance/$bit }]]
} else {
    set tx_window [get_pins [lmap bit [bits $tx_ports] { dict get $probes $bit }]]
}
foreach {side check} {max setup min hold} {
    record tx $check [worst_slack $side [list -to [get_pins u_det_*/D]]]
    record tx_window $check [worst_slack $side [list -to $tx_window]]
}

# Latest aclk arrival at a register of the block, inside the model in the
# model view
sta::redirect_string_begin
report_clock_latency -clocks aclk -include_internal_latency -digits 3
set text [sta::redirect_string_end]
if {![regexp {\n\s*[-0-9.]+\s+([-0-9.]+)\s+latency\s*\n} $text -> latest]} {
    error "no aclk latency in:\n$text"
}
record aclk latency $latest
puts $report $text

close $report
close $results
file rename -force $results_file.partial $results_file
puts "boundary: $view $corner done"
