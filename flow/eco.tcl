# zblend timing ECO on the routed design

source flow/setup.tcl
source flow/reports.tcl

read_db $build/route.odb
read_mode func
source $env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_routing_layers -clock M4-$MAX_ROUTING_LAYER
report_stage eco_before $build/route.spef

# Open an incremental route around the edits
remove_fillers
global_route -start_incremental

# Note each cell and its master before the repairs
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# Repair the last setup and hold misses on extracted wires
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 10
read_mode shift
repair_timing -hold -hold_margin 10
read_mode capture
repair_timing -hold -hold_margin 10
read_mode shift

# Repair hold from s_scan_en to the test pins
# Both modes hold s_scan_en by case analysis, which hides its own paths. It
# switches in shift as an input with a minimum delay of 0, and the test pins
# beside the port missed hold by up to 27 ps at SS.
unset_case_analysis [get_ports s_scan_en]
repair_timing -hold -hold_margin 10
read_mode func
repair_design
repair_test_nets

# Mend the hold ends that the repair leaves
# Each gets a buffer in front of its pin. The kit's delay cells are barred
# with the other xp cells.
set missed {}
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100 -slack_max 0] {
    lappend missed [get_full_name [get_property $path endpoint]]
}
set index 0
foreach pin [lsort -unique $missed] {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
}
puts "eco: $index buffers in front of hold ends"

# Buffer the ports that meet logic
# Timing repair can take out the port buffers of buffer_ports, and every
# port that switches needs one. The clocks have their trees, and the test
# pins are constant in both modes.
proc is_buffer {iterm} {
    regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]
}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk s_scan_en s_test_mode}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name eco_port_$buffered -net_name eco_port_net_$buffered
        puts "eco: buffer on port [$bterm getName]"
        incr buffered
    }
}

# Buffer the APB inputs at their pins
# Repair leaves one buffer on a port net, often far from the pin, and the
# timing model takes the wire ahead of it as a lumped pin load. On the s_pprot
# feedthroughs the models then read the path 10 ps longer than the block. The
# pclk inputs have slack to spare, so each whose nearest load lies more than
# 20 um from the pin gets a buffer there.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set apb_buffered 0
foreach port [get_ports {psel s_paddr[*] s_pprot[*] s_penable s_pwrite s_pwdata[*] s_pstrb[*] n_prdata[*] n_pready n_pslverr}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 / $dbu - $x) + abs(([$cell yMin] + [$cell yMax]) / 2.0 / $dbu - $y)}]
        set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest <= 20.0} {
        continue
    }
    set x [expr {min(max($x, [$die xMin] / double($dbu) + 2.0), [$die xMax] / double($dbu) - 2.0)}]
    set y [expr {min(max($y, [$die yMin] / double($dbu) + 2.0), [$die yMax] / double($dbu) - 2.0)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
        -buffer_name eco_apb_$apb_buffered -net_name eco_apb_net_$apb_buffered
    incr apb_buffered
}
puts "eco: $apb_buffered APB inputs buffered at their pins"

# Legalize with the unchanged cells locked
# Only new and resized cells then move, and the wires around the rest hold.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

set drc_count 0
if {[file exists $build/eco_drc.rpt]} {
    set channel [open $build/eco_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $channel
}
puts "eco: $drc_count router violations"
save_stage eco

# Extract and time the patched design
set rules [file join [file dirname $env(SET_RC_TCL)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
report_stage eco $build/eco.spef
set metrics [open $build/eco_metrics.txt a]
puts $metrics "drc $drc_count"
close $metrics
