# Culantro-RPL synthesis: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set top $::env(SYNTH_TOP)
set platform $::env(PLATFORM_DIR)
set_thread_count 8

# slow corner libraries, LVT first, SRAM last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# cells
# Only DFFHQNx1-3 have a scan twin (SDFHx1-3) for the layout's scan swap, and flops stay LVT.
# Clock gates and scan flops come from the RTL and the layout flow only. The small *xp* cells are
# barred as in the platform, so the layout's repair sees the same library.
set_dont_use [list DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*]
foreach vt $::env(SYNTH_VT) {
    if {$vt ne "L"} {
        set_dont_use [list DFFHQN*_ASAP7_75t_$vt]
    }
}

# registers as written, in the polarity written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# sources
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so every register is clocked at the edge
# itself here. With an estimated tree, inputs would gain its depth and outputs lose it.
set_clock_latency 0 [get_clocks {clk ring_clk}]

# The RTL's clock gates stay, even one whose enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 3 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
