source [file join [file dirname [info script]] kit.tcl]

set limit_pct 90.0

# Walks up from a clock net through buffers and inverters to what drives the branch.
proc branch_source {net} {
  set seen {}
  while {1} {
    set name [$net getName]
    if {[info exists ::branch($name)]} {
      set source $::branch($name)
      break
    }
    lappend seen $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set source [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "no driver"}]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source "gate"
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source "cell $master"
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      set source "open $master"
      break
    }
    set net $input
  }
  foreach name $seen {
    set ::branch($name) $source
  }
  return $source
}

if {[catch {
  set def_file [existing [setting_or FINAL_DEF build/final/huanuco_ipr.def]]
  read_kit_lefs
  read_def $def_file

  # FLOPS
  set flops 0
  set gated 0
  array set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)\w*_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    incr flops
    set clock [$inst findITerm CLK]
    set source [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "no clock pin" : [branch_source [$clock getNet]]}]
    if {$source eq "gate"} {
      incr gated
    } else {
      lappend ungated($source) [$inst getName]
    }
  }
  if {$flops == 0} {
    error "$def_file holds no flops"
  }
} message]} {
  puts "FAIL gating_share: $message"
  exit 1
}

# RESULT
foreach source [lsort [array names ungated]] {
  puts [format "gating_share: %d flops clocked from %s, such as %s" [llength $ungated($source)] $source [lindex $ungated($source) 0]]
}
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s gating_share: %d of %d flops behind a clock gate (%.1f%%), limit %.0f%%" $verdict $gated $flops $share $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
