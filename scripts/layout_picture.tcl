# Layout picture of one database for the README (QT_QPA_PLATFORM=offscreen openroad -gui -no_init)
if {![gui::enabled]} {
  error "layout_picture: run openroad with -gui, since highlights, labels and heat maps need it"
}
set db_file $::env(PICTURE_DB)
set png $::env(PICTURE_PNG)
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "units"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1800}]
set caption [expr {[info exists ::env(PICTURE_CAPTION)] ? $::env(PICTURE_CAPTION) : $db_file}]
if {$kind ni {units congestion}} {
  error "layout_picture: PICTURE_KIND is units or congestion, not $kind"
}
if {![file exists $db_file]} {
  error "layout_picture: no database $db_file"
}

read_db $db_file
set block [ord::get_db_block]
set design [$block getName]
proc to_microns {dbu} { return [ord::dbu_to_microns $dbu] }

# units
# Each unit takes one of the viewer's eight highlight groups, whose colours are fixed. Big units
# take the darker colours, and the small scattered ones (ports, clock tree) the bright ones.
# A cell belongs to the first unit with a matching pattern, and a cell of no unit stays grey.
set clock_tree {clkbuf* clkload* delaybuf* macro_clock_* gate_delay_buffer_* ring_delay_buffer_*}
set ports {input* output*}
set units [dict create \
  str_lane [list \
    [list 4 "clock tree" $clock_tree] \
    [list 0 "port buffers" $ports] \
    [list 2 "error detector (u_mm_detector)" {u_interp_bank/u_mm_detector/*}] \
    [list 5 "interpolators (g_symbol)" {u_interp_bank/g_symbol*}] \
    [list 7 "interpolator control (u_interp_bank)" {u_interp_bank/*}] \
    [list 1 "FIFO (u_fifo)" {u_fifo/*}] \
    [list 3 "ring node, registers, reset syncs" {u_ring_node/* u_regs/* u_*reset_sync/*}]] \
  amethyst_str [list \
    [list 4 "clock tree" $clock_tree] \
    [list 0 "port buffers, and any cell under the lanes" $ports] \
    [list 1 "tracker (u_tracker)" {u_tracker/*}] \
    [list 5 "correlator (u_correlator)" {u_correlator/*}] \
    [list 2 "delay line (u_delay_line)" {u_delay_line/*}] \
    [list 7 "burst control (u_burst_ctl)" {u_burst_ctl/*}] \
    [list 3 "descriptor queue, ring node, registers" \
      {u_desc_queue/* u_ring_node/* u_top_regs/* u_*reset_sync/* ring_*}]]]
set other_cells [dict create \
  str_lane "other top-level cells (repair and hold buffers)" \
  amethyst_str "other top-level cells (g_raw registers, repair and hold buffers)"]
set group_colour {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #008000 6 #800080 7 #0000ff}
if {![dict exists $units $design]} {
  error "layout_picture: no unit table for design $design"
}

# macros
# The top's port rows, under the lanes, hold only port buffers.
set macros {}
set lane_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "str_lane"} {
      set bottom [[$inst getBBox] yMin]
      if {$lane_bottom eq "" || $bottom < $lane_bottom} {
        set lane_bottom $bottom
      }
    }
  }
}

# A macro of at least a sixth of the die width carries its instance and master name. A narrow
# one (the SRAMs) carries a tag, its index in its array or its leaf name, and the legend gives
# the full name.
set die [$block getDieArea]
set macro_labels {}
set macro_key {}
set arrays [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set centre [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$box getDX] * 6 >= [$die dx]} {
    lappend macro_labels [list $centre 14 "$name ($master)"]
  } elseif {[regexp {^(.*?)\[([0-9]+)\](.*)$} $name -> head index tail]} {
    lappend macro_labels [list $centre 12 $index]
    dict lappend arrays "$head\[N\]$tail ($master)" $index
  } else {
    set tag [regsub {^u_} [lindex [split $name /] end] {}]
    lappend macro_labels [list $centre 10 $tag]
    lappend macro_key "macro $tag: $name ($master)"
  }
}
dict for {pattern indices} $arrays {
  set indices [lsort -integer $indices]
  set macro_key [linsert $macro_key 0 "macros [lindex $indices 0] to [lindex $indices end]: $pattern"]
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# legend rows, a colour (or none) and a text
set swatches {}
set notes {}
if {$kind eq "units"} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false

  set count [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set name [$inst getName]
    set unit_index -1
    set index 0
    foreach unit [dict get $units $design] {
      foreach pattern [lindex $unit 2] {
        if {[string match $pattern $name]} {
          set unit_index $index
          break
        }
      }
      if {$unit_index >= 0} {
        break
      }
      incr index
    }
    if {$unit_index < 0 && $lane_bottom ne "" && [[$inst getBBox] yMax] <= $lane_bottom} {
      set unit_index 1
    }
    dict incr count $unit_index
    if {$unit_index >= 0} {
      gui::highlight_inst $name [lindex [dict get $units $design] $unit_index 0]
    }
  }

  set index 0
  foreach unit [dict get $units $design] {
    set cells [expr {[dict exists $count $index] ? [dict get $count $index] : 0}]
    lappend swatches [list [dict get $group_colour [lindex $unit 0]] "[lindex $unit 1], $cells cells"]
    incr index
  }
  set cells [expr {[dict exists $count -1] ? [dict get $count -1] : 0}]
  lappend swatches [list #a0a0a4 "[dict get $other_cells $design], $cells cells"]
} else {
  # The routing heat map shows the global route's usage saved in the gcell grid of the
  # database. A database from before global routing has none, and the dump then fails.
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set dump [file rootname $png].csv
  gui::dump_heatmap Routing $dump
  set peak 0.0
  set sum 0.0
  set gcells 0
  set full 0
  set file [open $dump]
  gets $file
  while {[gets $file line] >= 0} {
    set value [lindex [split $line ,] 4]
    set peak [expr {max($peak, $value)}]
    set sum [expr {$sum + $value}]
    incr gcells
    if {$value >= 100.0} {
      incr full
    }
  }
  close $file
  file delete $dump
  if {$gcells == 0} {
    error "layout_picture: the routing heat map of $db_file is empty"
  }
  set summary [format "%d gcells, usage mean %.1f%%, peak %.1f%%, %d at or over capacity" \
    $gcells [expr {$sum / $gcells}] $peak $full]
  puts "layout_picture: $summary"
  lappend notes "global-route usage over capacity per gcell, all layers" $summary
}
set notes [concat $notes $macro_key]

# picture area
# Label sizes are in screen points, so the layout is planned in pixels and turned into microns
# once the scale is known. The legend goes beside a tall die and under a wide one. The heat
# map draws its own scale in the top right corner, which gets a band of its own.
set die_x0 [to_microns [$die xMin]]
set die_y0 [to_microns [$die yMin]]
set die_x1 [to_microns [$die xMax]]
set die_y1 [to_microns [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set tall [expr {$die_height > $die_width}]
set pad 24
set title_band 44
set row 28
set scale_band [expr {$kind eq "congestion" ? 130 : 0}]
if {$tall} {
  set side_band [expr {540 + $scale_band}]
  set bottom_band 0
} else {
  set side_band $scale_band
  set bottom_band [expr {$row * (([llength $swatches] + 1) / 2 + [llength $notes]) + 20}]
}
set scale [expr {$die_width / double($width - 2 * $pad - $side_band)}]
set area [list [expr {$die_x0 - $pad * $scale}] [expr {$die_y0 - ($pad + $bottom_band) * $scale}] \
  [expr {$die_x1 + ($pad + $side_band) * $scale}] [expr {$die_y1 + $title_band * $scale}]]

# labels
add_label -position [list $die_x0 [expr {$die_y1 + 14 * $scale}]] -anchor "bottom left" \
  -color white -size 15 $caption
foreach label $macro_labels {
  lassign $label position size text
  add_label -position $position -anchor center -color white -size $size $text
}
if {$tall} {
  set x [expr {$die_x1 + 2 * $pad * $scale}]
  # under the heat map's own scale, which the viewer draws in the top right corner
  set y [expr {$die_y1 - (10 + ($kind eq "congestion" ? 120 : 0)) * $scale}]
} else {
  set x [expr {$die_x0 + 0.2 * $die_width}]
  set y [expr {$die_y0 - ($pad + 6) * $scale}]
}
set index 0
foreach swatch $swatches {
  lassign $swatch colour text
  set column [expr {$tall ? 0 : $index % 2}]
  set line [expr {$tall ? $index : $index / 2}]
  set entry_x [expr {$x + $column * 0.42 * $die_width}]
  set entry_y [expr {$y - $line * $row * $scale}]
  add_label -position [list $entry_x $entry_y] -anchor "top left" -color $colour -size 16 "\u25a0"
  add_label -position [list [expr {$entry_x + 26 * $scale}] $entry_y] -anchor "top left" \
    -color white -size 13 $text
  incr index
}
set y [expr {$y - ($tall ? [llength $swatches] : ([llength $swatches] + 1) / 2) * $row * $scale}]
foreach note $notes {
  add_label -position [list $x $y] -anchor "top left" -color white -size 13 $note
  set y [expr {$y - $row * $scale}]
}

# picture
# The viewer saves a PPM, and picture_png.py turns it into a PNG of 256 colours.
set ppm [file rootname $png].ppm
save_image -area $area -width $width $ppm
if {![file exists $ppm]} {
  error "layout_picture: the viewer wrote no picture"
}
exec python3 [file join [file dirname [info script]] picture_png.py] $ppm $png \
  --comment "$design $kind, $caption" >@ stdout
if {![info exists ::env(PICTURE_KEEP_PPM)]} {
  file delete $ppm
}
exit
