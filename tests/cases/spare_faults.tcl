set source $::env(SPARE_FAULT_SOURCE)
set folder $::env(SPARE_FAULT_DIR)
if {![file exists $source]} {
  error "$source is missing"
}
file mkdir $folder

# each fault on a fresh copy of the database
proc write_fault {name body} {
  global source folder
  set db [odb::dbDatabase_create]
  odb::read_db $db $source
  apply [list {db block} $body] $db [[$db getChip] getBlock]
  odb::write_db $db $folder/$name.odb
  odb::dbDatabase_destroy $db
  puts "spare fault $name: $folder/$name.odb"
}

# odb refuses to edit a fixed or dont_touch instance, so each fault lifts both first
proc spare {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is missing from $::source"
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  return $inst
}

proc restore {inst} {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# one site east
write_fault moved {
  set inst [spare $block spare_00_nand2_0]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  restore $inst
  if {[lindex [$inst getLocation] 0] == $x} {
    error "spare_00_nand2_0 did not move"
  }
}

# an input off its tie onto the first logic net found
write_fault rewired {
  set inst [spare $block spare_01_xor2]
  set logic ""
  foreach other [$block getInsts] {
    if {[string match spare_* [$other getName]] || [[$other getMaster] getType] ne "CORE"} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
          && ![llength [$net getBTerms]]} {
        set logic $net
        break
      }
    }
    if {$logic ne ""} break
  }
  set tie [$block findNet spare_01_low]
  $tie setDoNotTouch 0
  set input [$inst findITerm A]
  $input disconnect
  $input connect $logic
  $tie setDoNotTouch 1
  restore $inst
  puts "spare_01_xor2/A on [$logic getName]"
}

# a cell of one cluster removed
write_fault removed {
  set tie [$block findNet spare_02_high]
  $tie setDoNotTouch 0
  odb::dbInst_destroy [spare $block spare_02_inv_1]
  $tie setDoNotTouch 1
}

# the same cell in the regular threshold voltage
write_fault swapped {
  set inst [spare $block spare_03_nand2_1]
  set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_R]
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "spare_03_nand2_1 cannot take $name"
  }
  restore $inst
}

write_fault untouched {
  set inst [spare $block spare_04_xor2]
  $inst setPlacementStatus FIRM
}
