# Flat timing of zblend_pair across the seam

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out_dir $env(FLAT_OUT)
file mkdir $out_dir
if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}
puts "flat: mode $mode, corner $corner"

# Read one corner's libraries
# The SRAM views are typical only and serve every corner, with the 10%
# derate that the constraints give them.
set libraries [dict get {ss SS_LIBS ff FF_LIBS} $corner]
foreach lib [concat $env($libraries) $env(MACRO_LIBS)] {
    read_liberty $lib
}

# Link both routed blocks under the pair's own netlist
read_verilog $env(BLOCK_NETLIST)
read_verilog $env(PAIR_NETLIST)
link_design zblend_pair
puts "flat: [llength [get_cells -hierarchical *]] cells"

# Read the constraints, with a clock period from the command line if given
# A tighter clk period shows that the check fails once slack is negative.
set sdc constraints/zblend_pair_$mode.sdc
if {[info exists env(FLAT_CLK_PERIOD)] && $env(FLAT_CLK_PERIOD) ne ""} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set count [regsub {create_clock -name clk -period \S+} $text "create_clock -name clk -period $env(FLAT_CLK_PERIOD)" text]
    if {$count != 1} {
        error "flat: no clk definition in $sdc"
    }
    set sdc $out_dir/zblend_pair_${mode}_clk$env(FLAT_CLK_PERIOD).sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "flat: clk period set to $env(FLAT_CLK_PERIOD) ps in $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
# The blocks' own clock crossings, which only the flat netlists hold
read_sdc constraints/zblend_pair_${mode}_flat.sdc
set_propagated_clock [all_clocks]

# Read the parasitics after the constraints, which set the output loads
read_spef -path u_lo $env(BLOCK_SPEF)
read_spef -path u_hi $env(BLOCK_SPEF)
read_spef $env(PAIR_SPEF)

# Count loaded nets without parasitics
# Pins that drive no load, such as the SRAMs' unused read bits 255:240, are
# left out.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/annotation.rpt w]
puts $channel $text
close $channel
set unannotated 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [llength [get_pins -quiet $name]] != 1} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        incr unannotated
    }
}
puts "flat: $unannotated nets without parasitics"

# Seam paths of each mode
# Each group must find paths, so that a renamed pin cannot pass unseen.
set seam_groups {
    func {
        inputs "pair inputs to their first registers" {-from @inputs}
        outputs "last registers to pair outputs" {-to @outputs}
        fsync "n_fsync into u_hi's frame sync register" {-through u_lo/n_fsync}
        apb_request "APB request through the seam" {-through {u_lo/n_paddr[*] u_lo/n_pprot[*] u_lo/n_penable u_lo/n_pwrite u_lo/n_pwdata[*] u_lo/n_pstrb[*]}}
        apb_response "u_hi's response chain to the bridge" {-through {u_hi/s_prdata[*] u_hi/s_pready u_hi/s_pslverr} -to {s_prdata[*] s_pready s_pslverr}}
    }
    shift {
        inputs "pair inputs to their first registers" {-from @inputs}
        outputs "last registers to pair outputs" {-to @outputs}
        fsync "n_fsync into u_hi's frame sync register" {-through u_lo/n_fsync}
        scan "scan chains through the seam" {-through u_lo/n_scan_out[*]}
        apb_request "APB request through the seam" {-through {u_lo/n_paddr[*] u_lo/n_pprot[*] u_lo/n_penable u_lo/n_pwrite u_lo/n_pwdata[*] u_lo/n_pstrb[*]}}
        apb_response "u_hi's response chain to the bridge" {-through {u_hi/s_prdata[*] u_hi/s_pready u_hi/s_pslverr} -to {s_prdata[*] s_pready s_pslverr}}
    }
}

# Turn a group's pin and port patterns into path options
proc path_options {arguments} {
    set options {}
    foreach {flag pattern} $arguments {
        if {$pattern eq "@inputs"} {
            lappend options $flag [all_inputs -no_clocks]
        } elseif {$pattern eq "@outputs"} {
            lappend options $flag [all_outputs]
        } else {
            lappend options $flag [expr {$flag eq "-to" ? [get_ports $pattern] : [get_pins $pattern]}]
        }
    }
    return $options
}

# Return the worst slack of a group of paths, or "none"
proc worst_slack {delay arguments} {
    set ends [find_timing_paths {*}[path_options $arguments] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Report the whole design and every seam group
set rows {}
lappend rows [list all "whole pair" [worst_slack max {}] [worst_slack min {}]]
set report [open $out_dir/seam_paths.rpt w]
foreach {name title arguments} [dict get $seam_groups $mode] {
    set setup [worst_slack max $arguments]
    set hold [worst_slack min $arguments]
    lappend rows [list $name $title $setup $hold]
    set options [path_options $arguments]
    puts $report "==== $name: $title"
    foreach delay {max min} {
        sta::with_output_to_variable text {
            report_checks {*}$options -path_delay $delay -fields {slew cap input_pins} -digits 1
        }
        puts $report $text
    }
}
close $report

# Count the failing endpoints of the whole pair
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    puts "flat: [llength $ends] endpoints at or below zero slack ([dict get {max setup min hold} $delay])"
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold.rpt

# Print the table and fail past zero slack
set failures {}
set summary [open $out_dir/summary.txt w]
foreach row $rows {
    lassign $row name title setup hold
    set line [format "flat: %-4s %-2s %-12s setup %8s ps  hold %8s ps  %s" $mode $corner $name $setup $hold $title]
    puts $line
    puts $summary $line
    foreach {kind value} [list setup $setup hold $hold] {
        if {$value eq "none"} {
            lappend failures "$name $kind: no path found"
        } elseif {$value < 0} {
            lappend failures "$name $kind: slack $value ps"
        }
    }
}
close $summary
if {$unannotated > 0} {
    lappend failures "$unannotated nets without parasitics"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL flat $mode $corner: $failure"
    }
    exit 1
}
puts "PASS flat $mode $corner: every slack at or above 0"
