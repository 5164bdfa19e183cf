foreach name {POWER_DB POWER_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(POWER_DB)
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]

# database names escape brackets and separators, the power table's do not
proc bare_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_clock_gate {master} {
  string match {ICG*} [$master getName]
}

# clock roots: input ports on nets that clock tree synthesis marked as clocks
set roots {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend roots $net
  }
}
if {![llength $roots]} {
  error "no input port sits on a clock net in $database"
}

# forward through every cell that a clock reaches, stopping at register and macro clock pins
set kinds {}
set clock_nets {}
set nets $roots
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $master])} continue
      dict set kinds [bare_name $inst] clock
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# every net that clock tree synthesis marked must have been reached
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
    lappend missed [$net getName]
  }
}
if {[llength $missed]} {
  error "[llength $missed] clock nets are not reached from the clock ports: [lrange $missed 0 4]"
}

# dividers: registers whose output reaches a data input of a clock mux through logic alone; the cells on
# that path count with the clock, and paths that end at a port (scan_mode) are left as logic
proc trace_back {net path depth} {
  global kinds clock_nets
  if {$depth > 8 || [dict exists $clock_nets [$net getName]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_clock_gate $master]} continue
    if {[$master isSequential]} {
      dict set kinds [bare_name $inst] divider
      foreach cell $path {
        if {![dict exists $kinds $cell]} {
          dict set kinds $cell divider
        }
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        trace_back [$input getNet] [concat $path [list [bare_name $inst]]] [expr {$depth + 1}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [bare_name $inst]
  if {[[$inst getMaster] isSequential] || ![dict exists $kinds $name] || [dict get $kinds $name] ne "clock"} continue
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {[$input isInputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      trace_back $net {} 0
    }
  }
}

# port buffers: buffers joined to a port through buffers and delay cells alone, since hold repair chains its own
# cells between a port and the buffer that buffer_ports placed there
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {BUF*} $master] || [string match {HB*} $master]}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc has_port {net direction} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq $direction} {
      return 1
    }
  }
  return 0
}

proc on_port_chain {inst} {
  set net [pin_net $inst A]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[has_port $net INPUT]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    set net [pin_net $driver A]
  }
  set net [pin_net $inst Y]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[has_port $net OUTPUT]} {
      return 1
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} break
    set net [pin_net [lindex $loads 0] Y]
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[is_buffer $inst] && ![dict exists $kinds [bare_name $inst]] && [on_port_chain $inst]} {
    dict set kinds [bare_name $inst] port
  }
}

# hold buffers: cells in the hold stage's database that the database before it lacks
if {[info exists ::env(POWER_HOLD_BASE_DB)] && [info exists ::env(POWER_HOLD_DB)]} {
  set found {}
  foreach {label file} [list base $::env(POWER_HOLD_BASE_DB) repaired $::env(POWER_HOLD_DB)] {
    if {![file exists $file]} {
      error "$file is missing"
    }
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $file
    set names {}
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      dict set names [bare_name $inst] 1
    }
    dict set found $label $names
    odb::dbDatabase_destroy $stage_db
  }
  set added 0
  dict for {name unused} [dict get $found repaired] {
    if {[dict exists [dict get $found base] $name]} continue
    incr added
    if {[$block findInst $name] eq "NULL" && [$block findInst [string map {/ \\/} $name]] eq "NULL"} continue
    if {[dict exists $kinds $name] && [dict get $kinds $name] ne "port"} {
      error "$name was added by hold repair but lies on the clock network"
    }
    dict set kinds $name hold
  }
  if {!$added} {
    error "the hold stage added no cell to $::env(POWER_HOLD_BASE_DB)"
  }
}

set channel [open $::env(POWER_OUTPUT) w]
set counts {}
dict for {name kind} $kinds {
  puts $channel "$name\t$kind"
  dict incr counts $kind
}
close $channel
puts "power_groups: [llength $roots] clock ports, [dict size $clock_nets] clock nets, cells by kind: $counts"
