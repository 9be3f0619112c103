source flow/lib.tcl
read_db $::env(PREVIOUS)
set block [ord::get_db_block]
set tables $::env(HOLD_TABLES)
file mkdir [file dirname $tables]

# The repair names every hold buffer it inserts hold<N>. Buffers and inverters are passed through
# in both directions, so a run of hold buffers ends at the same real loads and the same driver.
proc passes {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# LOADS
proc real_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend loads port:[$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[passes $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin in {SI SE D}} {
          lappend loads $pin:[$inst getName]
        } elseif {[string match ICG* $master]} {
          lappend loads gate:[$inst getName]
        } elseif {[$inst isBlock]} {
          lappend loads macro:[$inst getName]
        } else {
          lappend loads logic:[$inst getName]
        }
      }
    }
    set nets $further
  }
  return $loads
}

# DRIVER
proc real_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {[passes $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return flop
    }
    if {[$inst isBlock]} {
      return macro
    }
    return logic
  }
}

# EVERY HOLD BUFFER
set file [open $tables.hold_buffers.tsv w]
puts $file "# written by scripts/hold_buffers.tcl from $::env(PREVIOUS)"
puts $file "buffer\tmaster\tload_class\tdriver\tSI\tD\tSE\tgate\tmacro\tlogic\tport\tscan_loads"
set classes {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set counts [dict create SI 0 D 0 SE 0 gate 0 macro 0 logic 0 port 0]
  set scan_loads {}
  foreach load [lsort -unique [real_loads [[$inst findITerm Y] getNet]]] {
    lassign [split $load :] kind load_name
    dict incr counts $kind
    if {$kind eq "SI"} {
      lappend scan_loads $load_name/SI
    }
  }
  set scan [dict get $counts SI]
  set ports [dict get $counts port]
  set functional [expr {[tcl::mathop::+ {*}[dict values $counts]] - $scan - $ports}]
  if {$scan && !$functional && !$ports} {
    set class scan
  } elseif {$functional && !$scan && !$ports} {
    set class functional
  } elseif {$ports && !$scan && !$functional} {
    set class port
  } elseif {$scan || $functional || $ports} {
    set class mixed
  } else {
    set class none
  }
  set driver [real_driver [[$inst findITerm A] getNet]]
  dict incr classes "$class $driver"
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] $class $driver {*}[dict values $counts] [join $scan_loads ,]] \t]
}
close $file

# HOLD BUFFERS IN FRONT OF EACH SCAN INPUT
set file [open $tables.scan_inputs.tsv w]
puts $file "# written by scripts/hold_buffers.tcl from $::env(PREVIOUS)"
puts $file "scan_input\thold_buffers\tother_buffers"
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set hold 0
  set other 0
  set net [$input getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![passes $driver]} break
    if {[hold_buffer $driver]} {
      incr hold
    } else {
      incr other
    }
    set net [[$driver findITerm A] getNet]
  }
  puts $file "[$inst getName]/SI\t$hold\t$other"
}
close $file

# CELLS AND AREA
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    set group fill
  } elseif {[string match TAPCELL* $name]} {
    set group tap
  } elseif {[hold_buffer $inst]} {
    set group hold
  } else {
    set group logic
  }
  dict incr cells $group
  dict set area $group [expr {[dict exists $area $group] ? [dict get $area $group] : 0.0}]
  dict set area $group [expr {[dict get $area $group] + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}
foreach group [dict keys $cells] {
  puts "Cells: $group [dict get $cells $group] [format %.1f [dict get $area $group]] um2"
}
dict for {key count} $classes {
  puts "Hold buffers: $key $count"
}
