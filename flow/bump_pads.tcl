# The kit's rules allow no M7 shape wider than 0.64 um, so a pad is drawn as vertical bars of
# the strap width, on the strap places and halfway between them, and the bars are its pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set core [$block getCoreArea]

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

proc clip {box limit} {
  lassign $box x1 y1 x2 y2
  lassign $limit lx1 ly1 lx2 ly2
  list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]
}

# lattice pads that touch the die, each as {net square}
lassign $::env(BUMP_OFFSET) column_offset row_offset
set column_pitch $::env(BUMP_COLUMN_PITCH)
set row_pitch $::env(BUMP_ROW_PITCH)
set half [expr {$::env(BUMP_PAD) / 2.0}]
lassign [corners $die] die_left die_bottom die_right die_top
set pads {}
set row [expr {int(floor(($die_bottom / double($dbu) - $half - $row_offset) / $row_pitch))}]
while {[to_dbu [expr {$row_offset + $row * $row_pitch - $half}]] < $die_top} {
  set y [expr {$row_offset + $row * $row_pitch}]
  set column [expr {int(floor(($die_left / double($dbu) - $half - $column_offset) / $column_pitch))}]
  while {[to_dbu [expr {$column_offset + $column * $column_pitch - $half}]] < $die_right} {
    set x [expr {$column_offset + $column * $column_pitch}]
    set square [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
      to_dbu $value
    }]
    if {[overlap $square [corners $die]]} {
      lappend pads [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $square]
    }
    incr column
  }
  incr row
}

# The other net's straps stop short of each pad and lose their V6 cuts there. The clearance is
# well above the M7 spacing, so the chip may place its pad a little off the block's.
set clearance [to_dbu $::env(BUMP_CLEARANCE)]
set cuts 0
set removed_vias 0
set stubs 0
foreach pad $pads {
  lassign $pad net square
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  lassign $square x1 y1 x2 y2
  set keepout [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
  foreach wire [[$block findNet $other] getSWires] {
    set pieces {}
    foreach box [$wire getWires] {
      if {![overlap [corners $box] $keepout]} {
        continue
      }
      if {[$box isVia]} {
        if {[[[$box getBlockVia] getTopLayer] getName] eq "M7"} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lassign [corners $box] bx1 by1 bx2 by2
      if {$by1 < [lindex $keepout 1]} {
        lappend pieces [list $bx1 $by1 $bx2 [lindex $keepout 1]]
      }
      if {$by2 > [lindex $keepout 3]} {
        lappend pieces [list $bx1 [lindex $keepout 3] $bx2 $by2]
      }
      odb::dbSBox_destroy $box
      incr cuts
    }

    # a piece that keeps no V6 cut of its own would float
    set cut_vias [lmap box [$wire getWires] {
      if {![$box isVia] || [[[$box getBlockVia] getTopLayer] getName] ne "M7"} continue
      corners $box
    }]
    foreach piece $pieces {
      set joined 0
      foreach via $cut_vias {
        if {[inside $via $piece]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        odb::dbSBox_create $wire $m7 {*}$piece STRIPE
      } else {
        incr stubs
      }
    }
  }
}

# An M6 strap that lies under a pad of the other net has lost its V6 cuts to M7 there. The upper
# map lies under a VDD pad, so its upper VSS strap reached M7 only through the macro, and its
# VSS current ran to the next VSS pad 41 um south: the VSS drop there was nearly twice the VDD
# drop at the 1.2 GHz grade's power. Such a strap is carried along M6, west and east, to the far
# edge of the nearest pad of its own net in the same pad row, where no M6 shape of the other net
# comes within the M6 spacing; the pad's bars below then join it by V6 arrays.
set m6_spacing [$m6 getSpacing [to_dbu 0.288]]
set carried 0
foreach net {VDD VSS} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set wire [lindex [[$block findNet $net] getSWires] 0]
  set own_straps {}
  set other_shapes {}
  foreach {name list} [list $net own_straps $other other_shapes] {
    foreach shape_wire [[$block findNet $name] getSWires] {
      foreach box [$shape_wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend $list [corners $box]
        }
      }
    }
  }
  foreach strap $own_straps {
    lassign $strap sx1 sy1 sx2 sy2
    set under 0
    foreach pad $pads {
      lassign $pad pad_net square
      lassign $square x1 y1 x2 y2
      set keepout [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
      if {$pad_net eq $other && [inside $strap $keepout]} {
        set under 1
      }
    }
    if {!$under} {
      continue
    }
    set west ""
    set east ""
    foreach pad $pads {
      lassign $pad pad_net square
      lassign [clip $square [corners $core]] x1 y1 x2 y2
      if {$pad_net ne $net || $sy1 < $y1 || $sy2 > $y2} {
        continue
      }
      if {$x2 <= $sx1 && ($west eq "" || $x1 > $west)} {
        set west $x1
      }
      if {$x1 >= $sx2 && ($east eq "" || $x2 < $east)} {
        set east $x2
      }
    }
    foreach piece [list [list $west $sy1 $sx1 $sy2] [list $sx2 $sy1 $east $sy2]] {
      lassign $piece px1 py1 px2 py2
      if {$px1 eq "" || $px2 eq ""} {
        continue
      }
      set reach [list [expr {$px1 - $m6_spacing}] [expr {$py1 - $m6_spacing}] [expr {$px2 + $m6_spacing}] [expr {$py2 + $m6_spacing}]]
      set free 1
      foreach shape $other_shapes {
        if {[overlap $shape $reach]} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $wire $m6 {*}$piece STRIPE
        incr carried
        puts [format "bump pads: %s M6 strap at y %.3f carried on from x %.3f to x %.3f" $net \
          [expr {($py1 + $py2) / 2.0 / $dbu}] [expr {$px1 / double($dbu)}] [expr {$px2 / double($dbu)}]]
      }
    }
  }
}

# pdngen stops the core M6 straps at the maps' grid, 2.3 um short of the VDD pad over the maps.
# West of the maps that left the upper VDD strap with no V6 cut at all, and the corner's cells
# drew their VDD through the one strap below it. A run of M6 that ends short of a pad of its own
# net, with no pad of the other net between, is carried on to that pad's centre.
set joined 0
foreach net {VDD VSS} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set wire [lindex [[$block findNet $net] getSWires] 0]
  set runs {}
  set other_shapes {}
  foreach {name kind} [list $net own $other other] {
    foreach shape_wire [[$block findNet $name] getSWires] {
      foreach box [$shape_wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} {
          continue
        }
        if {$kind eq "other"} {
          lappend other_shapes [corners $box]
        } else {
          dict lappend runs "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  dict for {rows spans} $runs {
    lassign $rows sy1 sy2
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      if {$merged ne {} && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach run $merged {
      lassign $run sx1 sx2
      set west ""
      set east ""
      foreach pad $pads {
        lassign $pad pad_net square
        lassign [clip $square [corners $core]] x1 y1 x2 y2
        if {$sy1 < $y1 || $sy2 > $y2} {
          continue
        }
        set center [expr {([lindex $square 0] + [lindex $square 2]) / 2}]
        if {$x2 <= $sx1 && ($west eq "" || $x2 > [lindex $west 2])} {
          set west [list $pad_net $center $x2]
        }
        if {$x1 >= $sx2 && ($east eq "" || $x1 < [lindex $east 2])} {
          set east [list $pad_net $center $x1]
        }
      }
      set pieces {}
      if {$west ne "" && [lindex $west 0] eq $net} {
        lappend pieces [list [lindex $west 1] $sy1 $sx1 $sy2]
      }
      if {$east ne "" && [lindex $east 0] eq $net} {
        lappend pieces [list $sx2 $sy1 [lindex $east 1] $sy2]
      }
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        set reach [list [expr {$px1 - $m6_spacing}] [expr {$py1 - $m6_spacing}] [expr {$px2 + $m6_spacing}] [expr {$py2 + $m6_spacing}]]
        set free 1
        foreach shape $other_shapes {
          if {[overlap $shape $reach]} {
            set free 0
            break
          }
        }
        if {$free} {
          odb::dbSBox_create $wire $m6 {*}$piece STRIPE
          incr joined
          puts [format "bump pads: %s M6 strap at y %.3f carried on from x %.3f to x %.3f" $net \
            [expr {($py1 + $py2) / 2.0 / $dbu}] [expr {$px1 / double($dbu)}] [expr {$px2 / double($dbu)}]]
        }
      }
    }
  }
}

# bars of each pad, inside the core where the M6 straps lie, each joined to every M6 strap of
# its net that it crosses by the grid's own V6 array
set bar_width 0.544
set bar_pitch 0.625
set bars 0
set vias 0
set extensions 0
set pad_bars {}
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set wire [lindex [$net_object getSWires] 0]
  set m6_shapes {}
  set m7_shapes {}
  set via_template ""
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via_template eq "" && [[$via getTopLayer] getName] eq "M7" && [$box getDX] == [to_dbu $bar_width]} {
        set via_template $via
      }
    } elseif {[$box getTechLayer] eq $m6} {
      lappend m6_shapes [corners $box]
    } elseif {[$box getTechLayer] eq $m7} {
      lappend m7_shapes [corners $box]
    }
  }
  if {$via_template eq ""} {
    error "bump pads: $net has no V6 array under an M7 strap to copy"
  }

  foreach pad $pads {
    lassign $pad pad_net square
    if {$pad_net ne $net} {
      continue
    }
    lassign [clip $square [corners $core]] left bottom right top
    set center [expr {([lindex $square 0] + [lindex $square 2]) / 2.0 / $dbu}]
    set reach [expr {int(floor(($half - $bar_width / 2) / $bar_pitch))}]
    set places {}
    for {set step -$reach} {$step <= $reach} {incr step} {
      set x [to_dbu [expr {$center + $step * $bar_pitch}]]
      set bar [list [expr {$x - [to_dbu $bar_width] / 2}] $bottom [expr {$x + [to_dbu $bar_width] / 2}] $top]
      if {[lindex $bar 0] >= $left && [lindex $bar 2] <= $right && $bottom < $top} {
        lappend places $bar
      }
    }
    if {$places eq {}} {
      error "bump pads: the $net pad at x $center has no room for a bar in the core"
    }
    dict set pad_bars $square $places

    # pdngen ends the M6 straps at their last via near the core edge, so the straps that cross
    # a pad there are carried on under its outer bars
    set outer_left [lindex $places 0 0]
    set outer_right [lindex $places end 2]
    foreach strap $m6_shapes {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sy1 < $bottom || $sy2 > $top || $sx2 <= $outer_left || $sx1 >= $outer_right} {
        continue
      }
      if {$sx1 > $outer_left} {
        odb::dbSBox_create $wire $m6 $outer_left $sy1 $sx1 $sy2 STRIPE
        lappend m6_shapes [list $outer_left $sy1 $sx1 $sy2]
        incr extensions
      }
      if {$sx2 < $outer_right} {
        odb::dbSBox_create $wire $m6 $sx2 $sy1 $outer_right $sy2 STRIPE
        lappend m6_shapes [list $sx2 $sy1 $outer_right $sy2]
        incr extensions
      }
    }

    foreach bar $places {
      lassign $bar bx1 by1 bx2 by2
      set covered 0
      foreach shape $m7_shapes {
        if {[inside $bar $shape]} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set rows {}
      foreach strap $m6_shapes {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 >= $by1 && $sy2 <= $by2 && $sx1 < $bx2 && $bx1 < $sx2} {
          dict lappend rows "$sy1 $sy2" [list $sx1 $sx2]
        }
      }
      set crossings {}
      dict for {row spans} $rows {
        set reached $bx1
        foreach span [lsort -integer -index 0 $spans] {
          if {[lindex $span 0] <= $reached} {
            set reached [expr {max($reached, [lindex $span 1])}]
          }
        }
        if {$reached >= $bx2} {
          lappend crossings [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        }
      }
      if {$crossings eq {}} {
        error "bump pads: the $net bar at x [expr {($bx1 + $bx2) / 2.0 / $dbu}] crosses no M6 strap of its net"
      }
      odb::dbSBox_create $wire $m7 {*}$bar STRIPE
      incr bars
      foreach y $crossings {
        odb::dbSBox_create $wire $via_template [expr {($bx1 + $bx2) / 2}] $y STRIPE
        incr vias
      }
    }
  }
}

# supply pins: the bars of every pad
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net_object $net]
    $term setIoType INOUT
    $term setSigType [$net_object getSigType]
    $term setSpecial
  }
  set count 0
  foreach pad $pads {
    lassign $pad pad_net square
    if {$pad_net eq $net} {
      set pin [odb::dbBPin_create $term]
      foreach bar [dict get $pad_bars $square] {
        odb::dbBox_create $pin $m7 {*}$bar
      }
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  set pad_count($net) $count
}

# The rest of each pad square on the die, beyond its outer bars and the core edge, is an M7
# routing blockage, held off the bars by the M7 spacing. So no signal can pass under the chip's
# pad where the block draws none.
set spacing [$m7 getSpacing [to_dbu $bar_width]]
set blockages 0
# PAD_BLOCKAGE_MARGIN (um) widens the blockage beyond the square, where the router left a wire
# closer to the square than the M7 spacing; the base, released without it, keeps its squares.
set margin [expr {[info exists ::env(PAD_BLOCKAGE_MARGIN)] ? [to_dbu $::env(PAD_BLOCKAGE_MARGIN)] : 0}]
foreach pad $pads {
  lassign $pad net square
  lassign $square square_left square_bottom square_right square_top
  set reach [list [expr {$square_left - $margin}] [expr {$square_bottom - $margin}] \
    [expr {$square_right + $margin}] [expr {$square_top + $margin}]]
  lassign [clip $reach [corners $die]] left bottom right top
  set bars_left [expr {[lindex [dict get $pad_bars $square] 0 0] - $spacing}]
  set bars_right [expr {[lindex [dict get $pad_bars $square] end 2] + $spacing}]
  set bars_bottom [expr {[lindex [dict get $pad_bars $square] 0 1] - $spacing}]
  set bars_top [expr {[lindex [dict get $pad_bars $square] 0 3] + $spacing}]
  foreach strip [list \
      [list $left $bottom $bars_left $top] \
      [list $bars_right $bottom $right $top] \
      [list $bars_left $bottom $bars_right $bars_bottom] \
      [list $bars_left $bars_top $bars_right $top]] {
    lassign [clip $strip [list $left $bottom $right $top]] x1 y1 x2 y2
    if {$x1 < $x2 && $y1 < $y2} {
      odb::dbObstruction_create $block $m7 $x1 $y1 $x2 $y2
      incr blockages
    }
  }
}

puts "bump pads: $pad_count(VDD) VDD and $pad_count(VSS) VSS pads, $bars bars with $vias V6 arrays,\
  $extensions M6 extensions, $carried M6 straps carried to pads of their net, $joined carried into a pad of their net, $cuts straps cut, $removed_vias V6 arrays and $stubs stubs removed, $blockages blockages"

# connectivity of both rails
source [file join [file dirname [info script]] pdn_check.tcl]
