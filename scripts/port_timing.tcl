# ============================================================================
# port_timing.tcl: port timing of the block's models by interface
# ============================================================================

set views $::env(VIEWS_DIR)
set out [open $::env(PORT_TABLE) a]

# Interfaces as the Integration notes list them, with the clock of each
set interfaces {
  adc        clk      {adc_valid adc_data0* adc_data1*}
  rst_n      clk      {rst_n}
  phase_code clk      {phase_code*}
  nrz        clk      {nrz_*}
  axi_in     axi_clk  {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
  axi_rst_n  axi_clk  {axi_rst_n}
  axi_out    axi_clk  {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
  scan_in    clk      {scan_in*}
  scan_out   clk      {scan_out*}
}

set corner $::env(VIEW_CORNER)
read_liberty $views/rcd_$corner.lib
if {1} {

  # Harness with every port of the block brought out, the ports taken from
  # the block's netlist, because the model's bus pins carry no width here
  set netlist [open $views/rcd.v]
  set declarations {}
  set connections {}
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "$direction $range $name;"
      lappend connections ".$name\($name\)"
      lappend names $name
    }
  }
  close $netlist
  set harness $::env(VIEWS_WORK)/port_timing_harness_$corner.v
  set file [open $harness w]
  puts $file "module port_timing_harness ([join $names {, }]);"
  puts $file "  [join $declarations "\n  "]"
  puts $file "  rcd u_rcd ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $harness
  link_design port_timing_harness

  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name axi_clk -period 2000 [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set periods {clk 1000 axi_clk 2000}

  # Loads of the functional constraints (fF), the phase code facing the
  # front end and every other output the formatter and AXI side
  set_load 4 [get_ports {phase_code*}]
  set_load 10 [get_ports {nrz_data* nrz_valid scan_out* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

  # Every delay is set before the first query, because this timer crashed
  # when a delay was added between queries
  set groups {}
  foreach {interface clock patterns} $interfaces {
    if {$interface ne $::env(PORT_INTERFACE)} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
      }
    }
    set ports [expr {[string match *_out $interface] || $interface in {phase_code nrz} ? $outputs : $inputs}]
    if {[llength $ports] == 0} {
      error "no port of $interface"
    }
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
    lappend groups $interface $clock $ports
  }

  foreach {interface clock ports} $groups {
    set period [dict get $periods $clock]
    set values {}
    # A path found is read before the next search, which frees it
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set late [find_timing_paths -from $port -path_delay max]
        if {[llength $late] == 0} {
          continue
        }
        set setup [expr {$period - [get_property $late slack]}]
        set early [find_timing_paths -from $port -path_delay min]
        if {[llength $early] == 0} {
          continue
        }
        lappend values [list $setup [expr {-[get_property $early slack]}]]
      } else {
        set late [find_timing_paths -to $port -path_delay max]
        if {[llength $late] == 0} {
          continue
        }
        set latest [get_property [lindex [get_property $late points] end] arrival]
        set early [find_timing_paths -to $port -path_delay min]
        if {[llength $early] == 0} {
          continue
        }
        lappend values [list [get_property [lindex [get_property $early points] end] arrival] $latest]
      }
    }
    if {[llength $values] == 0} {
      error "no timed port of $interface at $corner"
    }
    set first [lmap value $values {lindex $value 0}]
    set second [lmap value $values {lindex $value 1}]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      puts $out [format "%s\t%s\tsetup_hold\t%.1f\t%.1f\t%d" $corner $interface \
        [tcl::mathfunc::max {*}$first] [tcl::mathfunc::max {*}$second] [llength $values]]
    } else {
      puts $out [format "%s\t%s\tclock_to_output\t%.1f\t%.1f\t%d" $corner $interface \
        [tcl::mathfunc::min {*}$first] [tcl::mathfunc::max {*}$second] [llength $values]]
    }
  }
}
close $out
