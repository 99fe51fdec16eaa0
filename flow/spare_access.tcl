# the open outputs of the spare cells keep one Metal2 track free above them while A0 is routed, since a metal-only
# change holds every other wire and can reach such a pin only from above; the reserved piece of track passes no other pin
# of the cell within half a pitch, so that the cell's tie nets keep their own way in
proc spare_outputs {} {
  set block [ord::get_db_block]
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  lassign [[$block findTrackGrid $metal2] getGridPatternX 0] origin count step
  set half [expr {[$metal2 getWidth] / 2}]
  set gap [expr {[$metal2 getPitch] / 2}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set transform [$inst getTransform]
    set shapes {}
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          lappend shapes [list $iterm [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL" || [[$iterm getMTerm] getName] eq "Q_N"} continue
      set best ""
      foreach shape $shapes {
        lassign $shape owner x0 y0 x1 y1
        if {$owner ne $iterm} continue
        for {set x [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]} {$x + $half <= $x1} {incr x $step} {
          if {$x - $half < $x0} continue
          set clear 1
          foreach other $shapes {
            lassign $other owner ox0 oy0 ox1 oy1
            if {$owner ne $iterm && [[$owner getMTerm] getSigType] eq "SIGNAL" && $ox0 < $x + $half && $ox1 > $x - $half &&
                $oy0 < $y1 + $gap && $oy1 > $y0 - $gap} {
              set clear 0
            }
          }
          if {$clear && ($best eq "" || $y1 - $y0 > [lindex $best 3] - [lindex $best 1])} {
            set best [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
          }
        }
      }
      if {$best eq ""} {
        error "spare outputs: no free track above [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend boxes $best
    }
  }
  return $boxes
}

proc reserve_spare_outputs {} {
  set block [ord::get_db_block]
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  set boxes [spare_outputs]
  foreach box $boxes {
    odb::dbObstruction_create $block $metal2 {*}$box
  }
  return [llength $boxes]
}

proc release_spare_outputs {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach box [spare_outputs] {
    dict set boxes $box 1
  }
  set released 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal2" && [dict exists $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr released
    }
  }
  if {$released != [dict size $boxes]} {
    error "spare outputs: $released of [dict size $boxes] reserved places found"
  }
  return $released
}
