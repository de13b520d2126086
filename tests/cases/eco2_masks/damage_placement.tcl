# ----------------------------------------------------------------------------
# damage_placement.tcl
# Database copies with one fill cell moved or one cell flipped
# ----------------------------------------------------------------------------

foreach name {DB MOVED_DB FLIPPED_DB FLIP_INSTANCE} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

# First fill cell by name, moved right by one site
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill [$inst getName]
  }
}
if {[llength $fill] == 0} {
  error "no fill cell in $::env(DB)"
}
set inst [$block findInst [lindex [lsort -ascii $fill] 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
file mkdir [file dirname $::env(MOVED_DB)]
write_db $::env(MOVED_DB)
puts "Damage: [$inst getName] ([[$inst getMaster] getName]) moved from $x $y to [join [$inst getLocation]],\
 written to $::env(MOVED_DB)"
$inst setLocation $x $y

# One spare mirrored in place
set flip_name $::env(FLIP_INSTANCE)
set inst [$block findInst $flip_name]
if {$inst eq "NULL"} {
  error "no instance $flip_name in $::env(DB)"
}
set mirrored {R0 MY MY R0 MX R180 R180 MX}
set before [$inst getOrient]
if {![dict exists $mirrored $before]} {
  error "$flip_name has orientation $before, which this case does not mirror"
}
lassign [$inst getLocation] x y
$inst setOrient [dict get $mirrored $before]
$inst setLocation $x $y
file mkdir [file dirname $::env(FLIPPED_DB)]
write_db $::env(FLIPPED_DB)
puts "Damage: $flip_name turned from $before to [$inst getOrient] at [join [$inst getLocation]],\
 written to $::env(FLIPPED_DB)"
