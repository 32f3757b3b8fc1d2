# SLVT cells as a share of all standard cells, for the level in DB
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

# cell counts by threshold voltage
# Taps, fill and decap are physical cells and are not counted.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  fail "no standard cells in [$block getName]"
}

set share [expr {100.0 * $slvt_cells / $cells}]
puts [format "%s: %d SLVT of %d cells" [$block getName] $slvt_cells $cells]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > 28.0} {
  fail [format "SLVT cells are %.2f%% of the cells, over 28%%" $share]
}
puts PASS
