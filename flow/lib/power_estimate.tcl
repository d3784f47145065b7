# Power of a stage on the workload's activity, in the function mode at the typical corner, split into
# the groups of the power chapter. The activity is that of an earlier sign-off run's simulation of the
# final netlist (ACTIVITY, a file of per-pin toggle rates and duty cycles); registers, gates and pads
# keep their names from stage to stage, and the tree's own buffers, which a new tree renames, take the
# activity of the pin that drives them. It is an estimate for judging a tree before routing: wires are
# estimated from placement (or global routes), and it is no sign-off figure.
#
# usage: STAGE=cts ACTIVITY=... RESULTS=... BLOCK_DIR=... FLOW_LIB=... <layout tool> power_estimate.tcl
source $::env(BLOCK_DIR)/setup.tcl
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set stage $::env(STAGE)
set ::clock_tree_built 1
foreach lib $liberty(typ) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $results/$stage.def
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} { set_propagated_clock $clock }
}
source $wire_rc
if {$stage eq "final"} {
  read_spef $results/final.spef
} else {
  # a DEF carries no global routes, so the wires of earlier stages are estimated from placement
  estimate_parasitics -placement
}

# the clock network: cells between a clock source and the register, gate and macro clock pins
set clock_cells {}
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref]} {
    set out [get_pins -quiet [get_full_name $inst]/X]
    if {$out eq ""} { set out [get_pins -quiet [get_full_name $inst]/Y] }
    if {$out ne "" && [llength [get_property $out clocks]] > 0} {
      lappend clock_cells $inst
    }
  }
}

# The timer gives a clock's own rate to every pin of its network, whatever is set there; gated
# branches toggle less, so the clocks go once the tree is known, and the activity stands as given.
# A virtual clock of the core's period gives the rates a unit where the timer wants one.
set period [get_property [get_clocks clk_core] period]
delete_clock [all_clocks]
create_clock -name activity -period $period
if {[info commands sta::set_power_pin_activity] eq ""} {
  # rates in the file are transitions a second, and set_power_activity takes them a cycle
  proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period * 1e-9}] -duty $duty -clock activity
  }
  proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::period * 1e-9}] -duty $duty -clock activity
  }
}

proc is_user {pin} {
  return [expr {[lindex [get_property $pin activity] 2] eq "user"}]
}

# the activity file fills ::so::activity and applies it to the pins and ports that it names
namespace eval ::so {}
if {![file exists $::env(ACTIVITY)]} {
  error "power estimate: no activity file $::env(ACTIVITY)"
}
source $::env(ACTIVITY)

# spare cells sit on tie cells and never switch, and an activity file from before them names none of their pins
foreach pin [get_pins -quiet spare_*/*] {
  if {![is_user $pin]} {
    sta::set_power_pin_activity $pin 0 [expr {[string match "*/L_HI" [get_full_name $pin]] ? 1 : 0}]
  }
}

# a tree cell takes the activity of the pin that drives its input, down from the annotated sources
set pending {}
foreach inst $clock_cells {
  if {![is_user [get_pins -of_objects $inst -filter direction==output]]} { lappend pending $inst }
}
puts "clock tree cells [llength $clock_cells], without activity [llength $pending]"
for {set round 0} {$round < 40 && [llength $pending] > 0} {incr round} {
  set left {}
  foreach inst $pending {
    set input [get_pins [get_full_name $inst]/A]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter direction==output]
    if {[llength $driver] == 1 && ([is_user $driver] || [info exists ::taken([get_full_name $driver])])} {
      lassign [get_property $driver activity] density duty
      foreach pin [get_pins -of_objects $inst -filter "direction==input||direction==output"] {
        sta::set_power_pin_activity $pin $density $duty
        set ::taken([get_full_name $pin]) 1
      }
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $pending]} break
  set pending $left
}
if {[llength $pending] > 0} {
  error "power estimate: [llength $pending] tree cells have no annotated source, such as [get_full_name [lindex $pending 0]]"
}

# groups
foreach inst [all_registers -cells] {
  set ::register([get_full_name $inst]) 1
}
set leaf_loads {}
proc group_of {inst ref} {
  if {[string match sg13g2_IOPad* $ref]} { return pads }
  if {[string match RM_IHPSG13* $ref]} { return sram }
  if {[string match sg13g2_*gcp* $ref]} { return clock_gates }
  if {[info exists ::tree([get_full_name $inst])]} { return $::tree([get_full_name $inst]) }
  if {[info exists ::register([get_full_name $inst])]} { return flops }
  set name [get_full_name $inst]
  if {[string match hold* $name]} { return hold_buffers }
  if {[regexp {^(rebuffer|load_slew|fanout|split|max_length|wire)} $name]} { return repair_buffers }
  return logic
}
foreach inst $clock_cells {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter direction==output]] -filter direction==input]
  set leaf 0
  foreach load $loads {
    set ref [get_property [get_cells -of_objects $load] ref_name]
    if {!([string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref])} { set leaf 1 }
  }
  set ::tree([get_full_name $inst]) [expr {$leaf ? "tree_leaves" : "tree_upper"}]
}

array set internal {}
array set switching {}
array set leakage {}
array set count {}
array set cells {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set ref [get_property $inst ref_name]
  set group [group_of $inst $ref]
  lassign [sta::instance_power $inst [sta::cmd_scene]] i s l
  foreach {var value} [list internal $i switching $s leakage $l] {
    if {![info exists ${var}($group)]} { set ${var}($group) 0.0 }
    set ${var}($group) [expr {[set ${var}($group)] + $value}]
  }
  incr count($group)
  if {[string match tree_* $group] || $group eq "clock_gates"} {
    incr cells($group,$ref)
  }
}

set file $reports/power_estimate_$stage.rpt
set out [open $file w]
puts $out [format "%-16s %7s %10s %10s %10s %10s" group cells internal switching leakage total_mw]
set total 0.0
set clock 0.0
foreach group [lsort [array names count]] {
  set sum [expr {$internal($group) + $switching($group) + $leakage($group)}]
  set total [expr {$total + $sum}]
  if {[string match tree_* $group] || $group eq "clock_gates"} { set clock [expr {$clock + $sum}] }
  puts $out [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" $group $count($group) \
    [expr {$internal($group) * 1e3}] [expr {$switching($group) * 1e3}] [expr {$leakage($group) * 1e3}] [expr {$sum * 1e3}]]
}
puts $out [format "%-16s %7s %43.3f" total "" [expr {$total * 1e3}]]
puts $out [format "%-16s %7s %43.3f" clock_tree "" [expr {$clock * 1e3}]]
puts $out ""
puts $out "tree cells by type"
foreach key [lsort [array names cells]] {
  puts $out [format "  %-30s %6d" $key $cells($key)]
}
close $out
puts [exec cat $file]
