# ----------------------------------------------------------------------------
# check_vt_share.tcl
# Threshold voltage shares of the placed standard cells
# ----------------------------------------------------------------------------

set slvt_limit_pct 32.0

# A check that cannot run fails
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "VT SHARE FAIL: database not found (DB)"
  exit 1
}
read_db $::env(DB)

# ============================================================================
# Cell count by flavour
# ============================================================================

# Macros, well taps, fill and decap cells are not counted, as in the sign-off
# cell count. Tie cells are logic cells and count.
set excluded_types {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts   {LVT 0 RVT 0 SLVT 0}
set excluded {}
set unplaced 0
set unknown  {}
set ties     0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in $excluded_types || [string match "PAD*" $type] || [string match "COVER*" $type]} {
    dict incr excluded $type
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  if {[string match "CORE_TIE*" $type]} {
    incr ties
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { dict lappend unknown [$master getName] [$inst getName] }
  }
}

# ============================================================================
# Shares
# ============================================================================

set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {type count} $excluded {
  puts [format "excluded %-14s %7d" $type $count]
}
if {$unplaced > 0} {
  puts "VT SHARE FAIL: $unplaced standard cells are not placed"
  exit 1
}
if {[dict size $unknown] > 0} {
  puts "VT SHARE FAIL: cells of no known flavour: [join [dict keys $unknown] {, }]"
  exit 1
}
if {$total == 0} {
  puts "VT SHARE FAIL: no placed standard cells"
  exit 1
}

puts [format "%-6s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d, of which %d tie cells" total $total $ties]

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit_pct} {
  puts [format "VT SHARE FAIL: SLVT is %.1f%% of the cells, limit %.0f%%" $slvt_share $slvt_limit_pct]
  exit 1
}
puts "VT SHARE PASS"
