# Repeaters on signal nets into the lanes, shared by the top's tree stage and its ECO clock round
#
# The signal nets whose edge at some lane input pin is over the limit (ps, at the session's
# corner and parasitics), as a dict of net name to the worst such edge.
proc lane_nets_over {limit} {
  set lane_nets {}
  foreach lane [get_cells -filter "ref_name == str_lane" *] {
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      if {![dict exists $lane_nets [$net getName]] || [dict get $lane_nets [$net getName]] < $slew} {
        dict set lane_nets [$net getName] $slew
      }
    }
  }
  return $lane_nets
}

#
# The lanes on a net are taken in order of distance from its driver, and each gets a repeater
# just outside its edge beside its pins, which drives them and the next lane's repeater; a
# stretch longer than 120 um gets one more repeater at its middle. The driver keeps the net's
# other loads. So no wire runs more than about 120 um (lane pitch 98 um) without a repeater, and
# each lane pin hangs on a short wire. A net without a cell driver, or driven by a tie cell, is
# left as it is. Returns the number of repeaters placed.
#   lane_nets  dict of net name to its worst edge at a lane pin (ps, SS), for the log
#   cells      start of the repeaters' names (cells followed by lane_repeater_N)
#   tag        start of the log lines
proc repeat_lane_nets {block lane_nets master cells tag} {
  if {$master eq "NULL"} {
    error "$tag: no repeater master"
  }
  set units [$block getDbUnitsPerMicron]
  set repeaters 0
  dict for {name slew} $lane_nets {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      puts [format "%s: lane net %s, %.1f ps at SS, has no cell driver and is left as it is" $tag $name $slew]
      continue
    }
    lassign [$driver getAvgXY] -> px py
    # the net's lane pins, by lane, each just outside the lane's edge nearest the pin
    set lanes {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] getName] ne "str_lane"} continue
      lassign [$iterm getAvgXY] -> x y
      set box [[$iterm getInst] getBBox]
      set edges [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $units}]] \
                      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $units}]] \
                      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $units}] $y] \
                      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $units}] $y]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> ex ey
      dict lappend lanes [[$iterm getInst] getName] [list $iterm $ex $ey]
    }
    set loads {}
    set pin_count 0
    dict for {lane pins} $lanes {
      set sx 0
      set sy 0
      set iterms {}
      foreach pin $pins {
        lassign $pin iterm ex ey
        lappend iterms $iterm
        incr sx $ex
        incr sy $ey
      }
      incr pin_count [llength $iterms]
      set ex [expr {$sx / [llength $pins]}]
      set ey [expr {$sy / [llength $pins]}]
      lappend loads [list [expr {abs($ex - $px) + abs($ey - $py)}] $iterms $ex $ey]
    }
    set loads [lsort -integer -index 0 $loads]
    set current $net
    set count 0
    for {set i 0} {$i < [llength $loads]} {incr i} {
      lassign [lindex $loads $i] -> iterms ex ey
      set stops {}
      if {abs($ex - $px) + abs($ey - $py) > 120 * $units} {
        lappend stops [list [expr {($ex + $px) / 2}] [expr {($ey + $py) / 2}]]
      }
      lappend stops [list $ex $ey]
      foreach stop $stops {
        lassign $stop x y
        incr repeaters
        incr count
        set cell [odb::dbInst_create $block $master ${cells}lane_repeater_$repeaters]
        set output [odb::dbNet_create $block ${cells}lane_repeater_${repeaters}_net]
        $output setSigType SIGNAL
        [$cell findITerm A] connect $current
        [$cell findITerm Y] connect $output
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        set current $output
      }
      foreach later [lrange $loads $i end] {
        foreach iterm [lindex $later 1] {
          $iterm disconnect
          $iterm connect $current
        }
      }
      set px $ex
      set py $ey
    }
    puts [format "%s: lane net %s, %.1f ps at SS, %d repeaters for %d pins in %d lanes" $tag $name $slew \
            $count $pin_count [llength $loads]]
  }
  return $repeaters
}
