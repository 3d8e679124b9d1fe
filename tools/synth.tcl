# ---------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ---------------------------------------------------------------
set setting [dict create {*}$argv]
set top     [dict get $setting top]
set out     [dict get $setting out]

set_thread_count [dict get $setting threads]

# ---------------------------------------------------------------
# Libraries and wires
# ---------------------------------------------------------------
read_liberty -dont_use [dict get $setting dont_use] {*}[dict get $setting libs]
read_lef {*}[dict get $setting lefs]
flow_source [dict get $setting rc]

# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
# Sources and include folders of a file list. Paths count from the current
# folder, but those of a list named by -F count from that list's folder.
proc list_sources {path {folder ""}} {
    set sources {}
    set channel [open $path]
    set words [regsub -all -line {(//|#).*$} [read $channel] {}]
    close $channel

    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word eq "-f"} {
            lappend sources {*}[list_sources [file join $folder [lindex $words [incr at]]]]
        } elseif {$word eq "-F"} {
            set nested [file join $folder [lindex $words [incr at]]]
            lappend sources {*}[list_sources $nested [file dirname $nested]]
        } elseif {[string match +incdir+* $word]} {
            foreach include [lrange [split $word +] 2 end] {
                if {$include ne ""} { lappend sources -include [file join $folder $include] }
            }
        } else {
            lappend sources [file join $folder $word]
        }
    }
    return $sources
}

set boxes {}
foreach box [dict get $setting blackboxes] { lappend boxes -blackbox $box }

read_rtl -top $top -define RING_CONNECTIONS=[dict get $setting connections] {*}$boxes \
    {*}[list_sources [dict get $setting files]]

# ---------------------------------------------------------------
# Registers and clock gates
# ---------------------------------------------------------------
# Registers keep their names, count and polarity, so that sign-off's
# register-by-register check and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set clock_gate [dict get $setting clock_gate]
set_clock_gating -cells $clock_gate -not_behind_gates

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
read_sdc -read_dir [dict get $setting sdc_dir] [dict get $setting sdc]

# Port budgets count from the registers' mean clock arrival, so clocks are
# taken as ideal here. With no latency given, ports would count from the
# clock source and outputs would lose the estimated tree.
set_clock_latency 0 [all_clocks]

# A clock gate that the source places and that is always enabled would
# otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $clock_gate"]

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
synthesize -effort [dict get $setting effort] -stages $out/synth.hints
write_hints $out/synth.hints

# ---------------------------------------------------------------
# Netlist and reports
# ---------------------------------------------------------------
write_netlist $out/synth.v
write_register_record $out/synth.registers.tsv

report_results          > $out/synth.results
report_cell_usage       > $out/synth.stats
report_estimate         > $out/synth.estimate
report_checks -path_count 20 > $out/synth.paths
report_check_types      > $out/synth.electrical
report_self_check       > $out/synth.selfcheck

# Cells by threshold flavour, for the limit on SLVT cells
set count [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} { set flavour other }
    dict incr count $flavour
}
set total 0
dict for {flavour cells} $count { incr total $cells }

set channel [open $out/synth.flavours w]
puts $channel [format "%-8s %8s %7s" flavour cells share]
dict for {flavour cells} $count {
    puts $channel [format "%-8s %8d %6.1f%%" $flavour $cells [expr {100.0 * $cells / max($total, 1)}]]
}
close $channel
