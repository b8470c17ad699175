# Setup slack at SS of the worst path from each control input, on a routed netlist with sign-off's extraction
# (Specification, section Input boundary). Run from the repository with OpenSTA:
#   BUILD=build sta -no_init -exit flow/input_slack.tcl
# for the base; BUILD=build/final and SIGNOFF_NAME=culantro_rpl_final for the final revision.

set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/lib.tcl
set build $::env(BUILD)
set name [expr {[info exists ::env(SIGNOFF_NAME)] ? $::env(SIGNOFF_NAME) : "culantro_rpl"}]
read_corner_liberty SS
read_verilog $build/layout/final.v
link_design culantro_rpl
read_spef $build/signoff/$name/parasitics/SS.spef
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc constraints/culantro_rpl_func.sdc
foreach port {scan_in[32] phy_tx_ready tl_rx_ready tl_tx_last rst_n tl_tx_valid phy_rx_valid phy_rx_last phy_rx_good
              phy_sb_link_up tl_tx_type[0] ring_rst_n ring_in_valid} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no setup path from $port"
  }
  puts [format "%-16s %8.1f ps" $port [get_property $path slack]]
}
