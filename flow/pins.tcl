# Pin order file reader

# Routing tracks of the pin layers: offset and pitch in um
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}

# Return one {port edge layer position} for every pin of the order file, with
# the position along its edge in um, snapped to a track of its layer
proc read_pin_order {path die_width die_height} {
    global pin_tracks
    set pins {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line edge layers anchor offset pitch
        set length [expr {$edge in {west east} ? $die_height : $die_width}]
        switch $anchor {
            low { set start $offset }
            mid { set start [expr {$length / 2.0 + $offset}] }
            high { set start [expr {$length + $offset}] }
            default { error "pin order: unknown anchor $anchor in: $line" }
        }
        set layers [split $layers ,]

        # Expand buses and keep free slots
        set slot 0
        foreach word [lrange $line 5 end] {
            if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
                set names {}
                for {set bit $first} {$bit <= $last} {incr bit} {
                    lappend names "$base\[$bit\]"
                }
            } else {
                set names [list $word]
            }
            foreach name $names {
                set layer [lindex $layers [expr {$slot % [llength $layers]}]]
                if {$name ne "-"} {
                    lassign [dict get $pin_tracks $layer] track_offset track_pitch
                    set position [expr {$start + $slot * $pitch}]
                    set track [expr {round(($position - $track_offset) / $track_pitch)}]
                    lappend pins [list $name $edge $layer [expr {$track_offset + $track * $track_pitch}]]
                }
                incr slot
            }
        }
    }
    close $channel
    return $pins
}
