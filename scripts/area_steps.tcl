# A stage script run again from its input database, with the cells listed before and after
# each repair command, so that every added, removed or resized cell is put down to the step
# that changed it. Nothing is written back: the stage's own saves and detailed routing, which
# changes no cell, are skipped.
set snapshot_dir $env(AREA_SNAPSHOTS)
set snapshot_count 0
file mkdir $snapshot_dir

proc write_snapshot {label} {
  global snapshot_dir snapshot_count
  set out [open [format "%s/%02d_%s.tsv" $snapshot_dir $snapshot_count $label] w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $out
  incr snapshot_count
}

# setup slack of every endpoint at ss, as the first setup repair of the stage finds it
set slack_file ""
if {[info exists env(AREA_SLACK_FILE)]} {
  set slack_file $env(AREA_SLACK_FILE)
}

proc write_endpoint_slacks {path} {
  set out [open $path w]
  puts $out "endpoint\tclock\tslack\tstartpoint"
  foreach timing_path [find_timing_paths -path_delay max -corner $::setup_corner \
                         -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $timing_path endpoint_clock]
    set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
    puts $out [join [list [get_full_name [get_property $timing_path endpoint]] $clock \
                       [get_property $timing_path slack] \
                       [get_full_name [get_property $timing_path startpoint]]] \t]
  }
  close $out
}

proc wrap_step {command} {
  rename $command original_$command
  proc $command args [string map [list @COMMAND@ $command] {
    set label @COMMAND@[join [lmap word $args {expr {$word in {-setup -hold} ? $word : ""}}] ""]
    if {$label eq "repair_timing-setup" && $::slack_file ne ""} {
      write_endpoint_slacks $::slack_file
      set ::slack_file ""
    }
    write_snapshot before_$label
    set result [uplevel 1 [list original_@COMMAND@ {*}$args]]
    write_snapshot $label
    return $result
  }]
}

foreach command {global_placement repair_design repair_timing clock_tree_synthesis repair_antennas} {
  wrap_step $command
}

# The place stage defines insert_spare_cells when it sources flow/lib/spares.tcl, and the
# ECO stage center_input_delay with flow/eco.tcl, so each proc is wrapped after each source.
# A second source would replace the wrapper, which is then put back.
proc wrap_sourced args {
  foreach command {insert_spare_cells center_input_delay} {
    if {[info procs $command] eq ""
        || [string match *original_$command* [info body $command]]} {
      continue
    }
    if {[info commands original_$command] ne ""} {
      rename original_$command ""
    }
    wrap_step $command
  }
}
trace add execution source leave wrap_sourced

foreach command {write_db write_def write_verilog} {
  rename $command original_$command
  proc $command args {}
}
rename detailed_route original_detailed_route
proc detailed_route args {}

source $env(AREA_STAGE_SCRIPT)
write_snapshot end
