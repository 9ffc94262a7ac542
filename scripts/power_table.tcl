# ============================================================================
# power_table.tcl: workload power of the layout at one corner
# ============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set out $::env(POWER_OUT)
file mkdir $out
set failures 0

# ----------------------------------------------------------------------------
# Cells without a power model
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty model. Any other cell without
# one would be taken at zero power, so it fails the run.
set masters [dict create]
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr masters [get_property $cell ref_name]
  }
}
dict for {master count} $masters {
  if {$master ni $::env(POWER_NO_MODEL)} {
    puts "power-table: $count cells of $master have no Liberty model"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set stream [open $::env(POWER_WINDOW_FILE)]
set window [string trim [read $stream]]
close $stream
if {![regexp {^(run|stream) (\d+) (\d+) (\d+) ([0-9.]+) ([0-9.]+)$} $window -> kind first last cycles start_ns end_ns]} {
  puts "power-table: window file $::env(POWER_WINDOW_FILE) reads \"$window\""
  exit 1
}

set stream [open $::env(POWER_VCD)]
set unit ""
while {[gets $stream line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  if {[regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> size name]} {
    set unit [expr {$size * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $name]}]
  }
}
close $stream
if {$unit eq ""} {
  puts "power-table: $::env(POWER_VCD) gives no time scale"
  exit 1
}

# The bench must run clk at the period that the constraints give, or the
# activity per second would be that of another clock
set_cmd_units -time ns
set period [get_property [get_clocks clk] period]
set bench_period [expr {($end_ns - $start_ns) / $cycles}]
if {abs($bench_period - $period) > 1e-3 * $period} {
  puts [format "power-table: the bench ran clk at %.4f ns, the constraints at %.4f ns" $bench_period $period]
  incr failures
}

read_vcd -scope $::env(POWER_SCOPE) -nets \
  -begin_time [expr {round($start_ns * 1e-9 / $unit)}] \
  -end_time [expr {round($end_ns * 1e-9 / $unit)}] $::env(POWER_VCD)

puts "power-table: corner $::env(POWER_CORNER)"
puts [format "power-table: clock clk %.4f ns" $period]
puts "power-table: window $kind $first $last $cycles $start_ns $end_ns"
puts "power-table: annotation"
report_activity_annotation -report_unannotated
puts "power-table: annotation end"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -format json -digits 6 > $out/power.json
report_power -instances [get_cells -filter "ref_name == $::env(POWER_MACRO)"] -format json -digits 6 > $out/macros.json

# Leakage by threshold flavour, from the suffix of the master name
foreach flavor {R L SL} {
  set cells {}
  foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavor"] {
    if {[get_property $cell ref_name] ni $::env(POWER_NO_MODEL)} {
      lappend cells $cell
    }
  }
  puts "power-table: flavor $flavor [llength $cells] cells"
  if {[llength $cells] > 0} {
    report_power -instances $cells -format json -digits 6 > $out/$flavor.json
  } else {
    set stream [open $out/$flavor.json w]
    puts $stream {[]}
    close $stream
  }
}

if {$failures > 0} {
  exit 1
}
puts "power-table: done"
