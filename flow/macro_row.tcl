set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros of each wrapper, in row order; a flat netlist escapes the hierarchy divider
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] $inst }
}
set groups {}
set tallest 0
foreach wrapper $::env(MACRO_ROW) {
  set names [lsort -dictionary [dict keys $macros $wrapper/*]]
  if {[llength $names] ni {2 4}} {
    error "macro row: $wrapper holds [llength $names] macros, expected 2 or 4"
  }
  lappend groups [lmap name $names { dict get $macros $name }]
  foreach name $names {
    set tallest [expr {max($tallest, [[[dict get $macros $name] getMaster] getHeight])}]
  }
}
set placed [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
if {[dict size $macros] != $placed} {
  error "macro row: the design holds [dict size $macros] macros, the row places $placed"
}

set halo [lmap value $::env(MACRO_PLACE_HALO) { expr {round($value * $dbu)} }]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set stacked_channel $channel
if {[info exists ::env(MACRO_STACKED_CHANNEL)]} { set stacked_channel [expr {round($::env(MACRO_STACKED_CHANNEL) * $dbu)}] }
set stack_gap [expr {round($::env(MACRO_STACK_GAP) * $dbu)}]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set core_left [$core xMin]
set core_top [$core yMax]
set cursor [expr {[$die xMin] + round($::env(MACRO_ROW_WEST) * $dbu)}]
set row_bottom $core_top

foreach group $groups {
  set master [[lindex $group 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # the first signal pin's tracks set the heights at which every pin lies on a track
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} { set pin [lindex [[lindex [$term getMPins] 0] getGeometry] 0]; break }
  }
  set track_y [[$block findTrackGrid [$pin getTechLayer]] getGridY]
  set track_origin [lindex $track_y 0]
  set track_step [expr {[lindex $track_y 1] - $track_origin}]
  set pin_middle [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # short macros stack against the core edge with their pins west; tall ones pair as mirror
  # images whose pins face one channel
  set left [expr {$core_left + (($cursor - $core_left + $site_width - 1) / $site_width) * $site_width}]
  set group_halo $halo
  if {[llength $group] == 4} {
    # four macros stand as two stacked pairs, mirror images whose pins face one channel
    set east [expr {$left + $width + $stacked_channel}]
    set east [expr {$core_left + (($east - $core_left + $site_width - 1) / $site_width) * $site_width}]
    set lower [expr {$core_top - $height - $stack_gap}]
    set places [list [list $left $core_top MY] [list $left $lower MY] [list $east $core_top R0] [list $east $lower R0]]
    set right [expr {$east + $width}]
    set span [expr {2 * $height + $stack_gap}]
    set keep_out [list [list [expr {$left + $width}] $east]]
    # The row cutting takes a macro's widest halo on every side, so the stacks' halos are half
    # the channel all round: the channel then keeps no rows, as a pair's narrower one does.
    set group_halo [lreplace $halo 0 0 [expr {max([lindex $halo 0], ($east - $left - $width + 1) / 2)}]]
  } elseif {2 * $height <= $tallest} {
    # the gap keeps the router off the edge where the two would abut, since pins lie at both ends of it
    set places [list [list $left $core_top R0] [list $left [expr {$core_top - $height - $stack_gap}] R0]]
    set right [expr {$left + $width}]
    set span [expr {2 * $height + $stack_gap}]
    set keep_out {}
  } else {
    set east [expr {$left + $width + $channel}]
    set east [expr {$core_left + (($east - $core_left + $site_width - 1) / $site_width) * $site_width}]
    set places [list [list $left $core_top MY] [list $east $core_top R0]]
    set right [expr {$east + $width}]
    set span $height
    set keep_out [list [list [expr {$left + $width}] $east]]
  }
  if {$right > [$core xMax]} { error "macro row: [[lindex $group 0] getName] ends past the east core edge" }

  foreach inst $group place $places {
    lassign $place x top orient
    set y [expr {$top - $height + $pin_middle - $track_origin}]
    set y [expr {$track_origin + int(floor(double($y) / $track_step)) * $track_step - $pin_middle}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}$group_halo {*}$group_halo
    set row_bottom [expr {min($row_bottom, $y)}]
    puts [format "macro row: %s %s at %.3f %.3f" [string map {\\ {}} [$inst getName]] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # the pin channel of a pair and the gap behind each group take no cells
  set cursor [expr {min($right + $gap, [$core xMax])}]
  if {$cursor > $right} { lappend keep_out [list $right $cursor] }
  foreach stretch $keep_out {
    lassign $stretch from to
    create_blockage -region [lmap value [list $from [expr {$core_top - $span - [lindex $halo 1]}] $to $core_top] {
      expr {double($value) / $dbu}
    }]
  }
}
puts [format "macro row: ends %.3f um from the west edge, reaches %.3f um below the north core edge" \
  [expr {double($cursor - $gap - [$die xMin]) / $dbu}] [expr {double($core_top - $row_bottom) / $dbu}]]
