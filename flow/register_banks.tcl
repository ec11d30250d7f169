# REGISTER BANKS
# A register bank is a multi-bit register that stands in a row band right
# beside the pins of a hardened block that it serves: bit i sits under or
# over the block pin of the same bus and bit. The bits are dealt in turn to
# the band's rows in the order of their pins, so that neighbours on one row
# are several pin pitches apart and the logic in front of each register
# finds room between them. The registers are fixed before global placement.
#
# Each bank in the settings: register name (bits are "<name>[i]_reg"), block
# instance, block bus, number of rows in the band.

proc bank_rows {block macro rows} {
  # The rows of the band: the ones nearest the block's pin edge, outside its
  # halo, on the side where its bus pins are.
  set box [$macro getBBox]
  set below {}
  set above {}
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb xMax] <= [$box xMin] || [$rb xMin] >= [$box xMax]} continue
    if {[$rb yMax] <= [$box yMin]} {
      lappend below [list [$rb yMin] $row]
    } elseif {[$rb yMin] >= [$box yMax]} {
      lappend above [list [$rb yMin] $row]
    }
  }
  return [list [lrange [lsort -real -decreasing -index 0 $below] 0 [expr {$rows - 1}]] \
               [lrange [lsort -real -increasing -index 0 $above] 0 [expr {$rows - 1}]]]
}

proc place_register_bank {register block_name bus rows} {
  set block [ord::get_db_block]
  # Names in the database escape their brackets.
  set macro "NULL"
  set flops [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $block_name} {
      set macro $inst
    } elseif {[string match "$register\\\[*\\\]_reg" $name]} {
      dict set flops $name $inst
    }
  }
  if {$macro eq "NULL"} {
    error "register bank $register: no block $block_name"
  }
  # Pin of each bit, and the register of each bit.
  set bits {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp "^$bus\\\[(\\d+)\\\]\$" $name -> bit]} continue
    if {![dict exists $flops "$register\[$bit\]_reg"]} {
      error "register bank $register: no register for $block_name/$name"
    }
    set flop [dict get $flops "$register\[$bit\]_reg"]
    set pin [$iterm getBBox]
    lappend bits [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin]}] $flop]
  }
  if {[llength $bits] != [dict size $flops]} {
    error "register bank $register: [dict size $flops] registers for [llength $bits] pins"
  }
  if {![llength $bits]} {
    error "register bank $register: $block_name has no bus $bus"
  }
  set box [$macro getBBox]
  set pin_y [lindex $bits 0 1]
  lassign [bank_rows $block $macro $rows] below above
  set band [expr {$pin_y <= [$box yMin] ? $below : $above}]
  if {[llength $band] < $rows} {
    error "register bank $register: fewer than $rows rows beside $block_name"
  }

  # Sites taken in each row of the band, by the cells placed so far.
  set taken [dict create]
  foreach entry $band {
    set row [lindex $entry 1]
    set rb [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set ib [$inst getBBox]
      if {[$ib yMin] >= [$rb yMax] || [$ib yMax] <= [$rb yMin]} continue
      lappend spans [list [$ib xMin] [$ib xMax]]
    }
    dict set taken [$row getName] $spans
  }

  set index 0
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit pin_x pin_y flop
    set entry [lindex $band [expr {$index % $rows}]]
    set row [lindex $entry 1]
    set rb [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$flop getMaster] getWidth]
    # First free site at or after the pin, on the row's site grid.
    set x [expr {[$rb xMin] + (($pin_x - $width / 2 - [$rb xMin]) / $site) * $site}]
    set spans [dict get $taken [$row getName]]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        lassign $span left right
        if {$x < $right && $left < $x + $width} {
          set x [expr {[$rb xMin] + (($right - [$rb xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$x + $width > [$rb xMax]} {
      error "register bank $register: no room for [$flop getName] in [$row getName]"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$rb yMin]
    $flop setPlacementStatus FIRM
    dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
    incr index
  }
  puts "register bank $register: [llength $bits] bits in $rows rows beside $block_name"
}

# A level without banks leaves the setting out.
if {![info exists register_banks]} {
  set register_banks {}
}
foreach bank $register_banks {
  place_register_bank {*}$bank
}
