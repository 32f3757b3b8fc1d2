# Hold buffers as a share of standard-cell area, for the level in DB
proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  fail "no readable database in DB"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "read_db: $message"
}
set block [ord::get_db_block]

# cell areas
# Hold buffers are the HB delay cells and the buffers that repair_timing -hold names hold<N>.
# Taps, fill and decap are physical cells and count in neither sum.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* [$master getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  fail "no standard cells in [$block getName]"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.2f of %.2f um2" [$block getName] $hold_cells $hold_area $cell_area]
puts [format "FIGURE hold_buffer_share_pct %.2f" $share]
if {$share > 8.0} {
  fail [format "hold buffers take %.2f%% of the cell area, over 8%%" $share]
}
puts PASS
