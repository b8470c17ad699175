# Static drop estimate on the clock-tree database, for ranking power grids before a layout run
# The grid in PDN_FILE, if given, replaces the database's own. Cells take the timer's power at 10% activity,
# or the total of a power run's table of instances (INSTANCE_POWER: instance, cell, internal, switching,
# leakage and total in watts), each SRAM 4 mW, layers the platform's resistances, and each net is fed at
# its M9 pins.

source [file dirname [info script]]/setup.tcl
read_platform
if {[info exists ::env(ESTIMATE_DB)]} {
  read_db $::env(ESTIMATE_DB)
} else {
  read_db $build/4_cts.odb
}
read_sdc $func_sdc

if {[info exists ::env(PDN_FILE)]} {
  pdngen -ripup
  pdngen -reset
  source $::env(PDN_FILE)
}

set_slow_wire_rc
set_power_activity -global -activity 0.1
if {[info exists ::env(INSTANCE_POWER)]} {
  set block [ord::get_db_block]
  set table [open $::env(INSTANCE_POWER)]
  gets $table
  set count 0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $total > 0} {
      set_pdnsim_inst_power -inst $name -power $total
      incr count
    }
  }
  close $table
  puts "instance power from the table for $count instances"
}
foreach sram [block_macros] {
  set_pdnsim_inst_power -inst [$sram getName] -power 0.004
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set out $::env(IR_ESTIMATE_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv
}
