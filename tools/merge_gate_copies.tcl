lassign $argv netlist merged
set libraries [lrange $argv 2 end]

# pins and attributes of the library cells
set pins [dict create]
set functions [dict create]
set footprints [dict create]
set clock_gates {}
set three_state {}
foreach library $libraries {
    set channel [open $library]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*test_cell\s*\(} $line]} {
            set cell ""
        } elseif {[regexp {^\s*(pg_pin|bus|bundle)\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction] && $pin ne ""} {
            dict set pins $cell $pin $direction
        } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && $pin ne ""} {
            dict set functions $cell $pin $function
        } elseif {[regexp {^\s*three_state\s*:} $line]} {
            lappend three_state $cell
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            lappend clock_gates $cell
        } elseif {[regexp {^\s*cell_footprint\s*:\s*"?([^";\s]+)} $line -> footprint]} {
            dict set footprints $cell $footprint
        }
    }
    close $channel
}

# buffers and inverters: one input, one output that is the input or its complement
set followers [dict create]
set gate_cells [dict create]
dict for {cell cell_pins} $pins {
    set inputs [lsort [dict keys [dict filter $cell_pins value input]]]
    set outputs [dict keys [dict filter $cell_pins value output]]
    if {$cell in $clock_gates} {
        if {[llength $outputs] == 1 && [dict exists $footprints $cell]} {
            dict set gate_cells $cell [list [dict get $footprints $cell] $inputs [lindex $outputs 0]]
        }
        continue
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || $cell in $three_state} {
        continue
    }
    set input [lindex $inputs 0]
    set output [lindex $outputs 0]
    if {![dict exists $functions $cell $output]} {
        continue
    }
    if {[regexp "^\\(?\\s*(!?)\\s*$input\\s*\\)?\$" [dict get $functions $cell $output] -> invert]} {
        dict set followers $cell [list $input $output [expr {$invert eq "!"}]]
    }
}
set buffer sky130_fd_sc_hd__clkbuf_1
if {![dict exists $followers $buffer] || [lindex [dict get $followers $buffer] 2]} {
    puts stderr "merge_gate_copies: the libraries have no buffer $buffer"
    exit 1
}

# instances of the netlist
set channel [open $netlist]
set statements [split [read $channel] ";"]
close $channel

set problems {}
set drivers [dict create]
set gates [dict create]
set index -1
foreach statement $statements {
    incr index
    if {![regexp {^\s*(\S+)} $statement -> cell]} {
        continue
    }
    set follower [dict exists $followers $cell]
    if {!$follower && ![dict exists $gate_cells $cell]} {
        continue
    }
    if {![regexp {^\s*\S+\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$} $statement -> instance connections]} {
        lappend problems "cannot read the instance of $cell in: [string trim $statement]"
        continue
    }
    set nets [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $connections] {
        dict set nets $pin $net
    }
    if {$follower} {
        lassign [dict get $followers $cell] input output invert
        if {![dict exists $nets $input] || ![dict exists $nets $output]} {
            continue
        }
        set driven [dict get $nets $output]
        if {[dict exists $drivers $driven]} {
            lappend problems "net $driven has several drivers"
        }
        dict set drivers $driven [list [dict get $nets $input] $invert]
    } else {
        dict set gates $instance [list $cell $nets $index]
    }
}

# the net that a buffer and inverter chain starts from, and its polarity
proc source_of {net} {
    set invert 0
    set steps 0
    while {[dict exists $::drivers $net]} {
        lassign [dict get $::drivers $net] net inverted
        set invert [expr {$invert ^ $inverted}]
        if {[incr steps] > [dict size $::drivers]} {
            error "merge_gate_copies: buffers and inverters form a loop at $net"
        }
    }
    return [list $net $invert]
}

# The clock tree stage copies clock gates by location (<gate>_splitN), and the checker
# finds no partner for a copy in the reference. Each copy is therefore merged into its
# original, as a buffer from the original's gated clock. That is sound only for the same
# gate on the same inputs, and the layout buffers and inverts those nets after the split,
# so each input is followed through buffers and inverters to its source, and a difference
# in source or polarity stops the run. The merge takes a copy to power up as its original,
# as cloned_gates: allow does.
set originals [dict create]
dict for {instance gate} $gates {
    if {![regexp {_split\d+$} $instance]} {
        dict lappend originals [regsub -all {[^A-Za-z0-9]+} [string trimleft $instance \\] _] $instance
    }
}

set copies 0
set merged_gates {}
dict for {copy gate} $gates {
    if {![regexp {^(.*)_split\d+$} $copy -> base]} {
        continue
    }
    lassign $gate copy_cell copy_nets copy_index
    if {![dict exists $originals $base] || [llength [dict get $originals $base]] != 1} {
        lappend problems "$copy: no single original clock gate for $base"
        continue
    }
    set original [lindex [dict get $originals $base] 0]
    lassign [dict get $gates $original] original_cell original_nets
    lassign [dict get $gate_cells $copy_cell] copy_footprint inputs copy_output
    lassign [dict get $gate_cells $original_cell] original_footprint original_inputs output
    if {$copy_footprint ne $original_footprint || $inputs ne $original_inputs} {
        lappend problems "$copy: cell $copy_cell is not the cell $original_cell of $original"
        continue
    }
    set same 1
    foreach pin $inputs {
        if {![dict exists $copy_nets $pin] || ![dict exists $original_nets $pin]} {
            lappend problems "$copy: pin $pin is unconnected on the copy or on $original"
            set same 0
            continue
        }
        set copy_source [source_of [dict get $copy_nets $pin]]
        set original_source [source_of [dict get $original_nets $pin]]
        if {$copy_source ne $original_source} {
            lassign $copy_source copy_net copy_invert
            lassign $original_source original_net original_invert
            lappend problems [format "%s: pin %s comes from %s%s, on %s from %s%s" $copy $pin \
                [expr {$copy_invert ? "!" : ""}] $copy_net $original [expr {$original_invert ? "!" : ""}] $original_net]
            set same 0
        }
    }
    if {![dict exists $copy_nets $copy_output] || ![dict exists $original_nets $output]} {
        lappend problems "$copy: the gated clock of the copy or of $original is unconnected"
        continue
    }
    if {!$same} {
        continue
    }
    lassign [dict get $followers $buffer] buffer_input buffer_output
    lset statements $copy_index [format "\n %s %s (.%s(%s ),\n    .%s(%s ))" $buffer $copy \
        $buffer_input [dict get $original_nets $output] $buffer_output [dict get $copy_nets $copy_output]]
    lappend merged_gates $original
    incr copies
}

if {[llength $problems]} {
    foreach problem $problems {
        puts stderr "merge_gate_copies: $problem"
    }
    puts stderr "merge_gate_copies: $netlist has copies of clock gates that cannot be merged, nothing written"
    exit 1
}

set channel [open $merged w]
puts -nonewline $channel [join $statements ";"]
close $channel
if {$copies} {
    puts "merge_gate_copies: $copies copies merged into [llength [lsort -unique $merged_gates]] clock gates,\
        each copy taken to power up as its original"
} else {
    puts "merge_gate_copies: no copies of clock gates"
}
