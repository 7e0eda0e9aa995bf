lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries
foreach vt {R L SL} {
    foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_256x32.lib

# cells that synthesis may not pick
# DFFHQx4 has no scan twin, so only the DFFHQN flops remain for the later swap to SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_thread_count $threads
if {[info exists env(SLOTS)] && $env(SLOTS) ne ""} {
    read_rtl -top novara_rpl -parameter SLOTS=$env(SLOTS) {*}$sources
} else {
    read_rtl -top novara_rpl {*}$sources
}
set_reset_inputs {rst_n ring_rst_n}

# trial settings of the area study, none in the flow: area, free, merge or gates
set trial [expr {[info exists env(SYNTH_TRIAL)] ? $env(SYNTH_TRIAL) : ""}]
if {$trial ni {"" area free merge gates}} {
    error "unknown SYNTH_TRIAL $trial"
}
if {$trial eq "gates"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# registers keep their names and polarity for the scan swap and the equivalence proof
if {$trial ne "merge"} {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity

if {$trial ne "free"} {
    read_sdc -read_dir /opt/signoff $env(FLOW_SDC)
}

# instantiated clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

file mkdir $out_dir
if {$trial eq "area"} {
    synthesize -effort high -goal area -stages $out_dir/stages
} else {
    synthesize -effort high -stages $out_dir/stages
}
write_netlist $out_dir/novara_rpl.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set registers 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr macros
        continue
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [get_property $cell area]}]
    if {[string match DFF* $master]} { incr registers }
}
set total [expr [join [dict values $counts] +]]
set report [open $out_dir/vt.txt w]
puts $report [format "%-6s %8s %7s %10s" vt cells share area_um2]
foreach vt {R L SL} {
    puts $report [format "%-6s %8d %6.1f%% %10.1f" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt]]
}
puts $report [format "%-6s %8d" cells $total]
puts $report [format "%-6s %8d" flops $registers]
puts $report [format "%-6s %8d" macros $macros]
close $report
