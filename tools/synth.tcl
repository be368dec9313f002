set out $::env(SYNTH_DIR)
set lib_dir $::env(LIB_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib]]
}
read_liberty [lsort [glob $lib_dir/fake*.lib]]

# Every flop needs a scan twin for the scan swap in the layout, so DFFHQx4 and DFFLQx4 are
# barred, as are the scan flops themselves and the platform's weak sizes. DFFASRHQNx1 stays
# usable for the reset synchronizers, and the check after synthesis refuses it anywhere else.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# REGISTERS
# The sign-off RTL comparison pairs registers by name, so none is dropped, joined or inverted.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top fbc -parameter LANES=$::env(LANES) {*}[lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/fbc_func.sdc

set_dont_touch [get_cells {u_encoder_clock_gate.u_cell u_decoder_clock_gate.u_cell}]
set_dont_touch [get_cells *.u_macro]

# SYNTHESIS
synthesize -stages $out/stages

foreach cell [get_cells -filter "ref_name =~ DFFASRHQN*"] {
    if {![string match u_*_reset_sync.stage* [get_full_name $cell]]} {
        error "asynchronous flop outside a reset synchronizer: [get_full_name $cell]"
    }
}

write_netlist $out/fbc.v

# CELL COUNTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt

set total 0
set flops 0
set vt_counts [dict create L 0 R 0 SL 0]
set unit_flops [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr vt_counts $vt
    }
    if {[string match DFF* $master]} {
        incr flops
        set unit [lindex [split [get_full_name $cell] .] 0]
        dict incr unit_flops $unit
    }
}

set summary [open $out/cell_counts.txt w]
puts $summary "lanes $::env(LANES)"
puts $summary "cells $total"
puts $summary "flops $flops"
dict for {vt count} $vt_counts {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
dict for {unit count} $unit_flops {
    puts $summary "flops_$unit $count"
}
close $summary

# TIMING AT SS
report_checks -path_count 20 -format end > $out/timing_ss.txt
foreach clock {clk_core clk_disp clk_fab} {
    report_checks -from [get_clocks $clock] -to [get_clocks $clock] -path_count 3 >> $out/timing_ss.txt
}
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_count 3 >> $out/timing_ss.txt
report_checks -to [get_pins {u_encoder_clock_gate.u_cell/ENA u_decoder_clock_gate.u_cell/ENA}] -path_count 2 >> $out/timing_ss.txt
