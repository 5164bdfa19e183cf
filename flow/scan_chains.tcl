# synchronizers: the first stage is the flop that a reset pin reaches through buffers and inverters, the
# second stage the flop that the first stage's output reaches
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc synchronizer_stages {block} {
  set second_stage_of {}
  foreach port {rst_n axi_rst_n} {
    set first [flops_behind [[$block findBTerm $port] getNet]]
    if {[llength $first] != 1} {
      error "$port reaches [llength $first] flops, expected one synchronizer"
    }
    set second [flops_behind [[[lindex $first 0] findITerm QN] getNet]]
    if {[llength $second] != 1} {
      error "the first stage behind $port reaches [llength $second] flops, expected one"
    }
    dict set second_stage_of [lindex $first 0] [lindex $second 0]
  }
  return $second_stage_of
}

# chains in placement order: units (one flop, or the flops of one clock leaf) sorted by x and cut into strips
# of equal flop count, each strip walked north on its west half and back south on its east half, so that
# both ends of a chain lie near the south pins; a second synchronizer stage follows its first, so that no
# chain ends on a first stage
proc order_chains {units count second_stage_of} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set strips {}
  set strip {}
  set filled 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ([llength $strips] + 1) * $total / $count && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  set chains {}
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set members {}
    foreach unit [concat $west $east] {
      foreach inst [lindex $unit 2] {
        lappend members $inst
        if {[dict exists $second_stage_of $inst]} {
          lappend members [dict get $second_stage_of $inst]
        }
      }
    }
    lappend chains $members
  }
  if {[llength $chains] != $count} {
    error "ordered [llength $chains] chains, expected $count"
  }
  return $chains
}
