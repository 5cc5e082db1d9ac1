# Clock network nets

# Returns the clock nets below the given ports as a dict of net name to
# "trunk" or "leaf". A trunk net feeds at least one buffer, inverter or clock
# gate. A leaf net feeds only register and macro clock pins.
proc clock_net_kinds {ports} {
  set block [ord::get_db_block]
  set kinds [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kinds [$net getName]]} {
      continue
    }
    set kind leaf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set kind trunk
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    dict set kinds [$net getName] $kind
  }
  return $kinds
}

# Returns the trunk nets of the given clock ports
proc clock_trunk_nets {ports} {
  set trunk {}
  dict for {name kind} [clock_net_kinds $ports] {
    if {$kind eq "trunk"} {
      lappend trunk $name
    }
  }
  return $trunk
}
