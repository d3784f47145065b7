source $::env(FLOW_LIB)/load.tcl

# one corner a session, so that no clock latency mixes corners
set corner $::env(CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/final.odb
read_constraints
read_corner_spefs $results/final.spef
set_mode func
set_scene func_$corner

# port groups of the interface chapter, with the clock of their budget
set groups {
  p0_rx      {p0_rx_data[*] p0_rx_valid}  in   p0_rx_clk
  p1_rx      {p1_rx_data[*] p1_rx_valid}  in   p1_rx_clk
  p0_tx      {p0_tx_data[*] p0_tx_valid}  out  p0_tx_clk
  p1_tx      {p1_tx_data[*] p1_tx_valid}  out  p1_tx_clk
  spi_in     {spi_cs_n spi_mosi}          in   spi_sclk
  spi_miso   {spi_miso}                   out  spi_sclk
  sync_out   {sync_out}                   out  -
  rst_n      {rst_n}                      in   -
}

# worst path of a group: budget paths end at a register of the budget's clock or start from one
# for outputs; scan-in paths to chain heads and paths of other clocks are reported apart
proc worst {ports direction clock delay} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  }
  set budget {}
  set other {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set end_clock [get_property $path endpoint_clock]
    set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    set scan_head [string match */SCD $end]
    if {!$scan_head && ($clock eq "-" || $end_clock eq $clock)} {
      lappend budget [list $slack $start $end]
    } else {
      lappend other [list $slack $start $end]
    }
  }
  # sync_out and rst_n are bounded by a maximum delay alone, so they have no hold path
  if {[llength $budget] == 0 && !($clock eq "-" && $delay eq "min")} {
    error "port report: no timed path for [get_full_name $ports] ($delay)"
  }
  set budget [lsort -real -index 0 $budget]
  set other [lsort -real -index 0 $other]
  return [list [lindex $budget 0] [llength $budget] [lindex $other 0]]
}

set lines {}
lappend lines [format "%-9s %-6s %-5s %-10s %9s %9s %7s  %s" group corner check clock slack_ns other_ns paths worst_path]
foreach {group patterns direction clock} $groups {
  set ports [get_ports $patterns]
  foreach {check delay} {setup max hold min} {
    lassign [worst $ports $direction $clock $delay] path count other
    lassign $path slack start end
    set other_slack [expr {[llength $other] ? [format %.3f [lindex $other 0]] : "-"}]
    if {$count == 0} {
      lappend lines [format "%-9s %-6s %-5s %-10s %9s %9s %7d  %s" $group $corner $check $clock - $other_slack 0 \
        "no budget"]
      continue
    }
    lappend lines [format "%-9s %-6s %-5s %-10s %9.3f %9s %7d  %s -> %s" $group $corner $check $clock $slack \
      $other_slack $count $start $end]
  }
}

set file $reports/port_timing_$corner.rpt
set channel [open $file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
