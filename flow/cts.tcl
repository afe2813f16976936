# zblend clock trees

source flow/setup.tcl
source flow/reports.tcl

read_db $build/place.odb
read_sdc $func_sdc
source $env(SET_RC_TCL)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Price tree wires on M5
# The platform prices clock wires at 51 ohm/um, against 19 on M5, where the
# trunks are routed. The stock value overbuilds the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. They are hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is clocked from [[$pin getNet] getName], not clk"
    }
    $pin disconnect
    lappend macro_clock_pins $pin
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# Build both trees
# The buffers are LVT, since the vt stage leaves tree cells alone. SLVT
# buffers were about 40 ps faster at SS but held half of the standard-cell
# leakage, and an SLVT trunk alone still leaked more after the swap than the
# repairs that an LVT trunk costs.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_size 24 -max_skew 30

# Find the leaf nets of the clk tree
# A leaf net drives register clock pins. Its driver's place stands for the
# net, since leaf nets span a few microns only. Nets that only feed clock
# gates are not leaves, and the search stops at the gates, so the macros
# hang on the free-running tree beside registers.
proc clock_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Return the centre of a pin in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hang each SRAM on the register tree
# Each macro gets a buffer of its own beside the nearest leaf buffer, fed
# from that buffer's input net, so it arrives with the registers. Hung on
# the leaf net itself, the 25 fF clock pin and up to 38 um of wire made the
# macros 70 ps later than the registers.
set leaf_drivers {}
foreach net [clock_leaf_nets [$block findNet clk]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaf_drivers [$iterm getInst]
        }
    }
}
puts "cts: [llength $leaf_drivers] leaf buffers on clk"
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $macro_clock_pins {
    lassign [pin_centre $pin] pin_x pin_y
    set nearest ""
    set nearest_distance 1e30
    foreach driver $leaf_drivers {
        lassign [pin_centre [$driver findITerm Y]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $tree_buffers 0]] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clk from %s beside %s, %.1f um away" [[$pin getInst] getName] [$buffer getName] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    incr index
}
global_connect
detailed_placement

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures once clock_tree_built is set.
read_mode func
estimate_parasitics -placement
report_stage cts_tree

# Repair setup and hold in func
# Setup aims 40 ps past zero, so that the threshold-voltage swap after
# routing can keep 30 ps at SS. Hold aims 12 ps past zero, since flat timing
# of the pair reads hold inside the block up to 6 ps worse than the block
# alone.
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 12

# Repair hold in shift and capture
# func holds scan_en at 0, which hides the scan paths from QN to SI, and
# s_test_mode at 0, which hides the macros' test words.
read_mode shift
repair_timing -hold -hold_margin 12
read_mode capture
repair_timing -hold -hold_margin 12
read_mode func
repair_timing -setup -setup_margin 40

# Repair slew and load again
# Hold buffers load nets that were within their limits, and one such net
# reached 336 ps of slew against the 320 ps limit at SS.
repair_design

detailed_placement
check_placement -verbose
save_stage cts

estimate_parasitics -placement
report_stage cts
