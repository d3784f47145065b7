source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_LIB)/eco_lib.tcl

# 5.0 routed database
set from $::env(ECO_FROM)
set results $::env(RESULTS)
file mkdir $results/reports
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $from/final.odb
set block [ord::get_db_block]
set spares [eco_read_spares $from/spares.txt]

# the trigger flop and its function loads; the scan link on its Q stays
set trigger_flop [eco_instance u_core.u_rewrite.sync_pulse\$_DFF_PN0_]
set trigger_net [[$trigger_flop findITerm Q] getNet]
set trigger_loads {}
foreach iterm [$trigger_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  lappend trigger_loads $iterm
}
if {[llength $trigger_loads] == 0} {
  error "eco: [$trigger_net getName] has no function load"
}

# Synthesis computes sync_count != 0 on one net for the count's decrement. It is taken in place of
# sync_out, which reaches the pad on Metal4 and Metal5 and would change those masks if it were rerouted.
# The net's fan-in must be the sixteen count flops and nothing else.
set busy_net [eco_net u_core.u_regs._1830_]
set cone [string map {\\ {}} [eco_cone_registers $busy_net]]
set expected {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend expected "u_core.u_regs.sync_count\[$bit\]\$_DFF_PN0_"
}
if {[lsort $cone] ne [lsort $expected]} {
  error "eco: the fan-in of [$busy_net getName] is [lsort $cone], not the sync count"
}
set busy_driver [eco_driver $busy_net]

# a buffer beside the count logic drives the long wire to the trigger
set buffer [eco_nearest_spare $spares buf4 [list [eco_iterm_xy $busy_driver]] {A X}]
set mux [eco_nearest_spare $spares mux2 [list \
  [eco_iterm_xy [$trigger_flop findITerm Q]] \
  {*}[lmap iterm $trigger_loads {eco_iterm_xy $iterm}] \
  [eco_instance_xy $buffer]] {A0 S X}]

# the multiplexer's A1 stays on its low tie, the constant that blocks the trigger
set constant [[$mux findITerm A1] getNet]
if {![eco_tie_net $constant] || [[[[eco_driver $constant] getInst] getMaster] getName] ne "sg13g2_tielo"} {
  error "eco: [$mux getName] A1 is not on a low tie"
}

# the new connections
set busy_copy [eco_new_net u_core.u_regs.sync_busy]
set gated [eco_new_net u_core.u_regs.sync_trigger]
eco_connect $buffer A $busy_net
eco_connect $buffer X $busy_copy
eco_connect $mux S $busy_copy
eco_connect $mux A0 $trigger_net
eco_connect $mux X $gated
foreach iterm $trigger_loads {
  eco_move $iterm $gated
}

eco_write $results
