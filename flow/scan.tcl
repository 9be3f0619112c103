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
# The flops are cut into equal chains by x, so each chain covers a strip of the core. A chain runs
# up the west half of its strip and down the east half, so that it starts and ends at the south
# edge near its ports. SDFH has only QN, so every stage inverts.
proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]
  set entries {}
  foreach flop [scan_flops] {
    set box [$flop getBBox]
    lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
  }
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUFFER)]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west [lsort -integer -index 1 [lrange $entries $first [expr {$middle - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $entries $middle $last]]
    set previous [scan_port_net "scan_in\[$chain\]"]
    set length 0
    foreach entry [concat $west $east] {
      set flop [lindex $entry 2]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr length]"]
        $output connect $previous
      }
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
