# PSE_CHECK_DB=LEVEL.odb openroad -exit -no_init -no_splash scripts/check_slvt.tcl
set limit_pct 28.0

proc fail {message} {
  puts "check_slvt: FAIL, $message"
  exit 1
}

if {![info exists ::env(PSE_CHECK_DB)]} {
  fail "no database given (PSE_CHECK_DB)"
}
set database $::env(PSE_CHECK_DB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Standard cells count, ties and clock gates included. Blocks, memories and the physical-only cells (fill, tap,
# decap) do not, because they carry no logic and their number follows the area.
set counts [dict create L 0 R 0 SL 0]
set skipped 0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    lappend faults "[$inst getName] has a master of no known threshold voltage ($name)"
    continue
  }
  dict incr counts $flavor
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  fail "[llength $faults] cells could not be classified"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail "no standard cells in $database"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "%d of %d standard cells are SLVT (%.2f%%, limit %.0f%%; LVT %d, RVT %d;\
  %d fill, tap and decap cells not counted)" \
  [dict get $counts SL] $total $share $limit_pct [dict get $counts L] [dict get $counts R] $skipped]
if {$share > $limit_pct} {
  fail "$database: $summary"
}
puts "check_slvt: PASS, $database: $summary"
