source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/lib/common.tcl
set_threads

set eco_dir [file normalize $env(ECO_DIR)]
file mkdir $eco_dir
set start [flow_path ECO_START $build_dir/final.odb]

read_kit
if {[file extension $start] eq ".def"} {
  read_def $start
} else {
  read_db $start
}
set block [ord::get_db_block]

# tcllib is not on the layout tool's package path, so Python turns the patch into
# one Tcl list a connection: instance, pin, net and the optional present net.
set reader {
import json, sys
for item in json.load(open(sys.argv[1]))["connections"]:
    fields = [item["instance"], item["pin"], item["net"], item.get("from", "")]
    if any("{" in field or "}" in field for field in fields):
        sys.exit("eco: braces in a name: %s" % fields)
    print(" ".join("{%s}" % field for field in fields))
}
set connections [split [exec python3 -c $reader $env(ECO_PATCH)] "\n"]
if {[llength $connections] == 0} {
  error "eco: $env(ECO_PATCH) lists no connections"
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# every pin's net before the patch
set before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    dict set before "[$inst getName]/[[$iterm getMTerm] getName]" [net_name [$iterm getNet]]
  }
}

# the pins and their nets, checked before anything changes
set spare_pattern {^(spare_c[0-9]+)_[a-z0-9]+$}
set changes [dict create]
set created {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name from
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco: $inst_name/$pin_name is a supply pin"
  }
  set key $inst_name/$pin_name
  if {[dict exists $changes $key]} {
    error "eco: $key is listed twice"
  }

  # A spare's inputs sit on its cluster's tie net and its outputs are open,
  # unless the patch names another present net.
  set present [net_name [$iterm getNet]]
  if {$from ne ""} {
    if {[$block findNet $from] eq "NULL"} {
      error "eco: no net $from (present net of $key)"
    }
    if {$present ne $from} {
      error "eco: $key is on net '$present', not on $from"
    }
  } elseif {[regexp $spare_pattern $inst_name -> cluster]} {
    set expected [expr {[$iterm isOutputSignal] ? "" : "${cluster}_low"}]
    if {$present ne $expected} {
      error "eco: spare pin $key is on net '$present', not on '$expected'"
    }
  }
  if {$present eq $net_name} {
    error "eco: $key is already on $net_name"
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  } elseif {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    error "eco: $net_name is a supply or special net"
  }
  dict set changes $key [list $iterm $present $net]
}

# rewiring
# Spare cells and their tie nets are dont_touch, which blocks every edit of
# their pins, so the flag is lifted for the edit and set back after it.
set held {}
dict for {key change} $changes {
  lassign $change iterm present net
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set touched {}
dict for {key change} $changes {
  lassign $change iterm present net
  if {$present ne ""} {
    $iterm disconnect
    lappend touched $present
  }
  $iterm connect $net
  lappend touched [$net getName]
  puts "eco: $key from '$present' to [$net getName]"
}
set touched [lsort -unique $touched]

foreach object $held {
  $object setDoNotTouch 1
}

# only the listed pins changed nets
set moved 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set now [net_name [$iterm getNet]]
    if {[dict exists $changes $key]} {
      if {$now ne [[lindex [dict get $changes $key] 2] getName]} {
        error "eco: $key ended on '$now'"
      }
      incr moved
    } elseif {![dict exists $before $key]} {
      error "eco: $key appeared without an entry"
    } elseif {$now ne [dict get $before $key]} {
      error "eco: $key moved from '[dict get $before $key]' to '$now' without an entry"
    }
  }
}
if {$moved != [dict size $changes]} {
  error "eco: $moved pins moved, [dict size $changes] listed"
}

# one driver on each touched net, and none missing where a pin reads it
foreach name $touched {
  set net [$block findNet $name]
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      incr sinks
    }
  }
  if {[llength $drivers] > 1} {
    error "eco: net $name has [llength $drivers] drivers: $drivers"
  }
  if {[llength $drivers] == 0 && $sinks > 0} {
    error "eco: net $name has $sinks loads and no driver"
  }
  if {$sinks == 0} {
    puts "eco: warning, net $name drives nothing"
  }
}

# the touched nets lose their wires
set unwired 0
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getSWires]] > 0} {
    error "eco: net $name has special wiring"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}

write_def $eco_dir/patched.def
set out [open $eco_dir/touched_nets.txt w]
puts $out [join $touched "\n"]
close $out
set out [open $eco_dir/patch.rpt w]
puts $out "pins moved [dict size $changes]"
puts $out "nets created [llength $created]"
puts $out "nets touched [llength $touched]"
puts $out "nets unwired $unwired"
close $out
puts "eco: [dict size $changes] pins moved, [llength $created] nets created,\
  [llength $touched] nets touched, $unwired of them unwired"
