# zblend hand-off views

source flow/setup.tcl
if {[info exists env(THREADS)]} {
    set_thread_count $env(THREADS)
}

read_db $build/vt.odb
set views $build/views
file mkdir $views

# Write the layout and the netlist
# Fill, decap and taps carry no signal, so the netlist leaves them out.
write_def $views/zblend.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/zblend.v

# Extract once for every corner
# The kit has one set of extraction rules, so SS, TT and FF share one SPEF.
set rules [file join [file dirname $env(SET_RC_TCL)] rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
write_spef $views/zblend.spef

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/zblend.lef

# Check the abstract's pin layers against the edges
# West and east pins must be on M4 or M6, north and south pins on M5.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set channel [open $views/zblend.lef]
set pin ""
set layer ""
set sides {}
set wrong {}
foreach line [split [read $channel] "\n"] {
    set words [string map {; ""} [string trim $line]]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1]; set layer "" }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq "" || $pin in {VDD VSS}} {
                continue
            }
            lassign [lrange $words 1 4] x0 y0 x1 y1
            if {$x0 <= 0.001} {
                set side west
            } elseif {$x1 >= $die_width - 0.001} {
                set side east
            } elseif {$y0 <= 0.001} {
                set side south
            } elseif {$y1 >= $die_height - 0.001} {
                set side north
            } else {
                set side inside
            }
            dict incr sides "$side $layer"
            set allowed [expr {$side in {west east} ? {M4 M6} : {M5}}]
            if {$layer ni $allowed} {
                lappend wrong "$pin $side $layer"
            }
            set pin ""
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $channel
dict for {place count} $sides {
    puts "final: abstract pins $place: $count"
}
if {[llength $wrong]} {
    error "final: abstract pins off their edge layers: [lrange $wrong 0 9]"
}

# Stream the GDS with the cells' layouts
set platform [file dirname $env(SET_RC_TCL)]
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
exec klayout -zz -rd def_file=$views/zblend.def -rd gds_file=$views/zblend.gds \
    -rd lyt_file=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join [concat $env(TECH_LEF) $env(SC_LEFS) $env(MACRO_LEFS)]] \
    -rd gds_files=[join $gds_files] \
    -r flow/gds_merge.py >@ stdout 2>@ stderr
puts "final: views in $views"
