# ============================================================================
# hold_cells.tcl : what each hold delay cell of a level serves
# ============================================================================
# sta -no_init -exit scripts/hold_cells.tcl, with LEVEL, NETLIST, SPEF (the
# fast corner's), SIGNOFF_MODE, PLATFORM_DIR, OUT and, at the top,
# BLOCK_LIB (the partition's fast timing view). Hold cells are the cells
# named hold* that the layout's hold repair adds. Each chain of them is
# followed to the pins that it feeds, and each such pin is timed at the fast
# corner in the given mode with the cells in place. OUT gets one row a chain.

set level     $::env(LEVEL)
set mode      $::env(SIGNOFF_MODE)
set platform  $::env(PLATFORM_DIR)
set out       $::env(OUT)
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist

foreach file [list $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $file]} { puts "Error: $file missing"; exit 1 }
}

read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/${sram_cell}_fast_1p32V_m55C.lib
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} { read_liberty $::env(BLOCK_LIB) }
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Chains of hold cells and the pins they feed
# ----------------------------------------------------------------------------
proc output_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}

proc is_hold {cell} { string match hold* [get_full_name $cell] }

proc is_endpoint {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    expr {$master eq "rfi_partition" || [string match RM_* $master] || [string match sg13g2_*dfrb* $master]}
}

# Loads of the net behind a pin, through further hold cells
proc chain_loads {pin count_var} {
    upvar $count_var count
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return $found }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[is_hold $cell]} {
            incr count
            lappend found {*}[chain_loads [output_pin $cell] count]
        } elseif {[is_endpoint $load]} {
            lappend found [get_full_name $load]
        } else {
            # Through logic or a port buffer, the first endpoints behind it
            set ends [get_fanout -from $load -endpoints_only -flat]
            foreach end [lrange $ends 0 19] { lappend found [get_full_name $end] }
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
        lappend found [get_full_name $port]
    }
    return $found
}

proc pin_class {name} {
    if {[get_ports -quiet $name] ne ""} { return "output port" }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return "unknown" }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {$master eq "rfi_partition"} { return "partition input" }
    if {[string match RM_* $master]} { return "SRAM input" }
    if {[string match sg13g2_*dfrb* $master]} {
        return [dict get {D "register data" SCD "scan chain" SCE "scan enable" RESET_B "register reset"} $port]
    }
    return "logic"
}

# Clock arrivals of launch and capture from the expanded path
proc arrivals {name} {
    set text [with_output_to_variable report [list report_checks -path_delay min -to $name -format full -digits 3]]
    set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report]
    set start ""
    regexp {Startpoint: (\S+)} $report -> start
    set slack ""
    regexp {(-?[0-9.]+)\s+slack} $report -> slack
    if {[llength $latencies] < 4} { return [list $start "" "" $slack] }
    list $start [lindex $latencies 1] [lindex $latencies 3] $slack
}

set file [open $out w]
puts $file "cells\tclass\tendpoint\tstartpoint\tlaunch_ns\tcapture_ns\tslack_ns"
set heads 0
foreach cell [get_cells hold*] {
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set net [get_nets -quiet -of_objects $input]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
    if {$driver ne "" && [is_hold [get_cells -of_objects $driver]]} continue
    incr heads
    set count 1
    set loads [chain_loads [output_pin $cell] count]
    set worst ""
    foreach load $loads {
        lassign [arrivals $load] start launch capture slack
        if {$worst eq "" || ($slack ne "" && $slack < [lindex $worst 6])} {
            set worst [list $count [pin_class $load] $load $start $launch $capture $slack]
        }
    }
    if {$worst eq ""} { set worst [list $count unloaded "" "" "" "" ""] }
    puts $file [join $worst \t]
}
close $file
puts "Hold chains: $heads"
