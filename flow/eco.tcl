# ------------------------------------------------------------------
# eco.tcl  Procedures of the ECO stages on the routed database
# ------------------------------------------------------------------

proc eco_fail {message} {
  puts "ECO-ERROR: $message"
  exit 1
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
      eco_fail "net $name exists already"
    }
    $iterm connect $net
  }
  return $net
}

# A port's data enters through the buffer that the flow put at each port.
proc eco_port_source {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_fail "no port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [eco_output_net [$inst findITerm Y] "${name}_eco"]
    }
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on $inst_name"
  }
  return $iterm
}

# The database net behind a reference of the patch
proc eco_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    pin {
      return [eco_output_net [eco_iterm $name $pin] "${name}_${pin}_eco"]
    }
    port {
      return [eco_port_source $name]
    }
    base {
      set net [$block findNet ${name}_eco_base]
      if {$net eq "NULL"} {
        eco_fail "the base function of $name was not kept"
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  eco_fail "unknown reference $ref"
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

proc eco_write_signatures {file} {
  set channel [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    puts $channel [list [$net getName] [eco_net_signature $net]]
  }
  close $channel
}

# Nets whose pins changed since the signatures were written, new nets too
proc eco_changed_nets {file} {
  set channel [open $file]
  set before [dict create]
  while {[gets $channel line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}
