proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# SWAP
# Each flop becomes the scan flop of the same drive, built anew under its own name with its
# connections, and its scan enable on the port.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set pairs {}
  foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set pairs $plain [[ord::get_db] findMaster $scan]
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $pairs $plain]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [dict get $pairs $plain] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      flow_fail "flop [$inst getName] of [$master getName] has no scan twin"
    }
  }
}

# STITCH
# Shift paths between flops under different clock gates keep the derates of the clock path below the
# gates and need hold buffers (run 032), so the chains take the flops gate by gate. Each gate's flops
# are cut by place into groups about the size of a leaf of the clock tree, which the tree builder
# then mostly keeps on one leaf or on leaves of the same gate. The groups are cut by the x of their
# centre into two columns a chain of equal flop counts, and the chains run up the even columns and
# down the odd ones. The flops inside a group are taken nearest first. SDFH has only QN, so every
# stage inverts.
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves a set of flops across its longer side until no part holds more than size.
proc scan_split {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $size] [scan_split [lrange $sorted $half end] $size]
}

proc scan_gate_order {chains group_size} {
  set by_gate {}
  foreach flop [scan_flops] {
    set clock [[$flop findITerm CLK] getNet]
    set gate [$clock getName]
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
      }
    }
    dict lappend by_gate $gate [list {*}[scan_centre $flop] $flop]
  }
  set groups {}
  dict for {gate entries} $by_gate {
    foreach group [scan_split $entries $group_size] {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      lappend groups [list $x $y $group]
    }
  }
  puts "Scan: [dict size $by_gate] clock gates, [llength $groups] groups"

  # Columns of equal flop counts
  set count [llength [scan_flops]]
  set columns [expr {2 * $chains}]
  set in_column [lrepeat $columns {}]
  set sum 0
  foreach group [lsort -integer -index 0 $groups] {
    set size [llength [lindex $group 2]]
    set column [expr {min($columns - 1, (2 * $sum + $size) * $columns / (2 * $count))}]
    lset in_column $column [concat [lindex $in_column $column] [list $group]]
    incr sum $size
  }

  # Up the even columns and down the odd ones, nearest flop first inside a group
  set sequence {}
  set here {0 0}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach group [lsort -integer $direction -index 1 [lindex $in_column $column]] {
      set left [lindex $group 2]
      while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
          set distance [expr {abs([lindex $entry 0] - [lindex $here 0]) + abs([lindex $entry 1] - [lindex $here 1])}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set here [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend sequence [lindex $here 2]
      }
    }
  }
  return $sequence
}

proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]
  set sequence [scan_gate_order $chains 16]
  set count [llength $sequence]
  set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
  set length 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [scan_port_net "scan_in\[$chain\]"]
    set step 0
    set place {}
    foreach flop [lrange $sequence $first $last] {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr step]"]
        $output connect $previous
      }
      if {[llength $place]} {
        lassign [scan_centre $flop] x y
        incr length [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      }
      set place [scan_centre $flop]
    }

    # The tie that held the scan output low gives way to a buffer from the chain's last flop.
    set port_net [scan_port_net "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    $buffer setLocation [[$pin getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    puts "Scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
  puts "Scan: [format %.0f [flow_um $length]] um from flop to flop"

  # Ties that no longer drive anything go.
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# ENABLE TREE
# scan_en reaches every flop. Its loads are grouped by place into clusters of at most the fanout
# limit, each behind a buffer at the cluster's centre, level by level up to the port. The upper
# levels span the die, so design repair is left free to buffer and size them for slew. The nets of
# the lowest level come back marked don't-touch, to be released by the caller: the repair inside
# timing-driven placement merged them into nets of up to 45 loads (run 015), past the fanout limit
# that the tree was built for, and kept to the end they left 21 clock-gate and flop enables over
# the slew limit that later repair could not mend (run 016).
proc scan_enable_tree {fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set port_net [scan_port_net scan_en]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  set leaf_nets {}
  while {[llength $loads] > $fanout} {
    incr level
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set per_column [expr {([llength $placed] + $columns - 1) / $columns}]
    set next {}
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 1 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $slice]} {incr start $fanout} {
        set group [lrange $slice $start [expr {$start + $fanout - 1}]]
        set x 0
        set y 0
        foreach entry $group {
          incr x [lindex $entry 0]
          incr y [lindex $entry 1]
        }
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_[incr buffers]"]
        set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
        foreach entry $group {
          set iterm [lindex $entry 2]
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        if {$level == 1} {
          $net setDoNotTouch 1
          lappend leaf_nets $net
        }
        [$buffer findITerm A] connect $port_net
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
      }
    }
    set loads $next
  }
  puts "Scan: scan_en tree of $buffers buffers on $level levels"
  return $leaf_nets
}

