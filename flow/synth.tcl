# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the flat block
# ----------------------------------------------------------------------------

yosys -import

set design     $::env(DESIGN)
set output_dir $::env(BUILD_DIR)/synth
file mkdir $output_dir

# ============================================================================
# Libraries and sources
# ============================================================================

set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $::env(SLOW_LIBS) [list $::env(MACRO_LIB)]] {
  read_liberty -lib -overwrite $lib
}

# Every module keeps its own hierarchy until mapping is done, so the cells of
# each row slice keep the instance prefix and equal registers in different
# slices are never merged into one
read_slang -D SYNTHESIS --keep-hierarchy --top $design -G LANES=$::env(LANES) \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy $design

# ============================================================================
# Generic synthesis
# ============================================================================

synth -top $design -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops take the name of the register they hold
yosys rename -wire -suffix _reg t:\$_*DFF*

# ============================================================================
# Flops and logic mapping
# ============================================================================

# DFFHQx4 has no scan twin, so only DFFHQN flops are allowed
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args
opt
setundef -zero

set constraint_file $output_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

set delay_script "+strash;dch,-f;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
abc -D $::env(CLOCK_PERIOD_PS) -script $delay_script -constr $constraint_file \
  {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)

# ============================================================================
# Flatten
# ============================================================================

# Public cell names in each module, so that flattening prefixes them with
# the instance path. No opt_merge after this point: it would fold the
# slices' register copies into one.
yosys rename -enumerate -pattern cell_% t:*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $output_dir/$design.v

# ============================================================================
# Cell report
# ============================================================================

tee -q -o $output_dir/stat.json stat -json {*}$liberty_args

set channel [open $output_dir/stat.json r]
set stat [read $channel]
close $channel

set top_start [string first "\"$design\"" $stat [string first "\"modules\"" $stat]]
set type_start [string first "\"num_cells_by_type\"" $stat $top_start]
set type_end [string first "\}" $stat $type_start]
set type_text [string range $stat $type_start $type_end]

set cell_area {}
foreach lib [concat $::env(SLOW_LIBS) [list $::env(MACRO_LIB)]] {
  if {[string match *.gz $lib]} {
    set channel [open "|gzip -dc $lib" r]
  } else {
    set channel [open $lib r]
  }
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set cell_area $cell $area
      set cell ""
    }
  }
  close $channel
}

set groups {flops clock_gates buffers inverters ties macros logic}
set vts {L R SL}
foreach group $groups {
  dict set group_count $group 0
  dict set group_area $group 0.0
}
foreach vt $vts {
  dict set vt_count $vt 0
}
set total_count 0
set cell_area_total 0.0
set macro_area_total 0.0
set type_lines {}

foreach {-> type count} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $type_text] {
  if {![dict exists $cell_area $type]} {
    error "cell $type has no area in the libraries"
  }
  set area [expr {$count * [dict get $cell_area $type]}]
  switch -glob $type {
    DFF*          { set group flops }
    ICG*          { set group clock_gates }
    BUF*          { set group buffers }
    INV*          { set group inverters }
    TIE*          { set group ties }
    fakeregfile*  { set group macros }
    default       { set group logic }
  }
  dict incr group_count $group $count
  dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  if {$group eq "macros"} {
    set macro_area_total [expr {$macro_area_total + $area}]
  } else {
    set cell_area_total [expr {$cell_area_total + $area}]
    incr total_count $count
    regexp {_ASAP7_75t_([A-Z]+)$} $type -> vt
    dict incr vt_count $vt $count
  }
  lappend type_lines [format "%-32s %8d %12.3f" $type $count $area]
}

set report [open $output_dir/cells.rpt w]
puts $report [format "%-32s %8s %12s" "cell" "count" "area_um2"]
puts $report [join [lsort $type_lines] "\n"]
puts $report ""
puts $report [format "%-32s %8s %12s" "group" "count" "area_um2"]
foreach group $groups {
  puts $report [format "%-32s %8d %12.3f" $group [dict get $group_count $group] \
    [dict get $group_area $group]]
}
puts $report ""
foreach vt $vts {
  set share [expr {100.0 * [dict get $vt_count $vt] / $total_count}]
  puts $report [format "%-32s %8d %11.1f%%" "vt_$vt" [dict get $vt_count $vt] $share]
}
puts $report ""
puts $report [format "%-32s %8d" "standard_cells" $total_count]
puts $report [format "%-32s %21.3f" "standard_cell_area_um2" $cell_area_total]
puts $report [format "%-32s %21.3f" "macro_area_um2" $macro_area_total]
close $report

puts [exec cat $output_dir/cells.rpt | tail -n 20]

set slvt_share [expr {double([dict get $vt_count SL]) / $total_count}]
if {$slvt_share > $::env(SLVT_MAX_SHARE)} {
  error [format "SLVT share %.1f%% is over the %.0f%% limit" \
    [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_MAX_SHARE)}]]
}
