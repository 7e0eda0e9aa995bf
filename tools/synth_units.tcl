lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the same libraries and cells as the flat synthesis
foreach vt {R L SL} {
    foreach group {SEQ_${vt}VT_SS_nldm_220123.lib INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_256x32.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_thread_count $threads
read_rtl -top novara_rpl {*}$sources
set_reset_inputs {rst_n ring_rst_n}

# every module stays whole, so that its cells can be counted
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $env(FLOW_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

file mkdir $out_dir
synthesize -effort medium
report_cell_usage > $out_dir/cells.txt
report_results > $out_dir/results.txt

# cells and area per module, the copies of one module added up
array set copies {}
array set cells {}
array set area {}
array set registers {}
set handle [open $out_dir/cells.txt]
while {[gets $handle line] >= 0} {
    if {[string match "=== design*" $line]} {
        break
    }
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        regsub {\$\d+$} $module {} module
        if {![info exists copies($module)]} {
            set copies($module) 0
            set cells($module) 0
            set area($module) 0.0
            set registers($module) 0.0
        }
        incr copies($module)
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count size]} {
        incr cells($module) $count
        set area($module) [expr {$area($module) + $size}]
    } elseif {[regexp {of which used for sequential elements: ([\d.]+)} $line -> size]} {
        set registers($module) [expr {$registers($module) + $size}]
    }
}
close $handle

set report [open $out_dir/units.txt w]
puts $report [format "%-20s %6s %8s %10s %12s" module copies cells area_um2 registers_um2]
set total 0.0
foreach module [lsort [array names copies]] {
    puts $report [format "%-20s %6d %8d %10.1f %12.1f" $module $copies($module) $cells($module) $area($module) $registers($module)]
    set total [expr {$total + $area($module)}]
}
puts $report [format "%-20s %6s %8s %10.1f" all "" "" $total]
puts $report "macros are counted in the SRAM wrappers by their Liberty area"
close $report
