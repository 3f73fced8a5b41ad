# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one level, mode and corner
# ============================================================================
# sta -no_init -exit flow/handoff_sdc.tcl, with LEVEL, MODE (func, shift),
# CORNER (slow, typ, fast), PLATFORM_DIR and HANDOFF_SDC, the file written.
# NETLIST and SPEF default to the layout folder's final.v and the corner's
# final SPEF; BLOCK_VIEWS lists hardened blocks as in the layout flow.

set level    $::env(LEVEL)
set design   [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set mode     $::env(MODE)
set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set target   $::env(HANDOFF_SDC)
set root     [pwd]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set netlist     [setting NETLIST     build/$level/layout/final.v]
set spef        [setting SPEF        build/$level/layout/final_$corner.spef]
set block_views [setting BLOCK_VIEWS ""]
set source_sdc  constraints/$design.sdc

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner] || $mode ni {func shift}} {
    error "handoff_sdc: no corner $corner or mode $mode"
}
lassign [dict get $corner_files $corner] cells sram
set libraries [list $platform/lib/$cells.lib $platform/lib/${sram_cell}_$sram.lib]
foreach {block lef prefix} $block_views { lappend libraries ${prefix}_$corner.lib }
foreach file [concat $libraries $netlist $spef $source_sdc] {
    if {![file readable $file]} { error "handoff_sdc: input $file missing" }
}

foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Committed SDC, read as a record of its commands
# ----------------------------------------------------------------------------
# The SDC is evaluated in a child interpreter for this mode, so that its Tcl
# picks the mode's commands. Every SDC command is recorded with the file line
# that issued it, and every object query is kept as the query's text, to be
# written back as it stands. at_mean_arrival marks its clock, whose arrival
# is resolved below. A command that the child does not know stops the run.
set ::env(SIGNOFF_MODE) $mode

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
    set_operating_conditions set_timing_derate set_driving_cell set_input_transition
    set_load set_max_fanout set_max_capacitance set_max_transition set_input_delay
    set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design
}
set records {}

proc record_call {command file line words} {
    lappend ::records [dict create command $command file $file line $line words $words]
    return ""
}
proc query {command args} {
    return [list "\x01[list $command {*}$args]"]
}
proc marked_clock {clock} {
    return [list -clock "\x02$clock"]
}
proc refused {command args} {
    error "handoff_sdc: $command is not resolved here; the SDC must use at_mean_arrival"
}
proc sdc_source {reader file} {
    set path [file normalize $file]
    if {[string first $::root/ $path] == 0} {
        $reader eval [list real_source $file]
    } else {
        puts "handoff_sdc: $file not read, its clock arrival is computed here"
    }
}

set reader [interp create]
$reader eval { rename source real_source }
$reader alias source sdc_source $reader
$reader alias record_call record_call
foreach command $sdc_commands {
    $reader eval [list proc $command args [format {
        set frame [info frame -1]
        set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
        set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
        record_call %s $file $line $args
    } $command]]
}
foreach command $query_commands { $reader alias $command query $command }
$reader alias at_mean_arrival marked_clock
$reader alias mean_clock_arrival refused mean_clock_arrival
$reader eval [list real_source $source_sdc]
interp delete $reader

# ----------------------------------------------------------------------------
# Text of the recorded commands
# ----------------------------------------------------------------------------
proc is_query_list {word} {
    if {[catch {llength $word} count] || $count == 0} { return 0 }
    foreach element $word {
        if {[string index $element 0] ne "\x01"} { return 0 }
    }
    return 1
}

proc query_text {query} {
    set words [lassign $query command]
    return "\[[join [concat $command [lmap word $words { word_text $word }]]]\]"
}

# Queries of one kind with bare patterns merge into one query.
proc word_text {word} {
    if {[string index $word 0] eq "\x02"} { error "handoff_sdc: a marked clock outside a port delay" }
    if {![is_query_list $word]} { return [list $word] }
    set queries [lmap element $word { string range $element 1 end }]
    if {[llength $queries] == 1} { return [query_text [lindex $queries 0]] }
    set kinds [lsort -unique [lmap query $queries { lindex $query 0 }]]
    set simple [expr {[llength $kinds] == 1 && $kinds in {get_ports get_pins get_cells get_clocks}}]
    foreach query $queries {
        set pattern [lindex $query 1]
        if {[llength $query] != 2 || [string index $pattern 0] in {- "\x01"}} { set simple 0 }
    }
    if {$simple} {
        return "\[$kinds [list [concat {*}[lmap query $queries { lindex $query 1 }]]]\]"
    }
    return "\[concat [join [lmap query $queries { query_text $query }]]\]"
}

proc command_text {command words} {
    join [concat $command [lmap word $words { word_text $word }]]
}

# A port delay against a marked clock: one line for each of -max and -min,
# with the clock arrival of that side folded into the value.
proc delay_lines {command words arrivals} {
    set flags {}
    set sides {}
    set positional {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -- $word {
            -clock   { set clock [string range [lindex $words [incr at]] 1 end] }
            -max     { lappend sides max }
            -min     { lappend sides min }
            -add_delay - -rise - -fall { lappend flags $word }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    error "handoff_sdc: $command $word is not resolved here"
                }
                lappend positional $word
            }
        }
    }
    if {![llength $sides]} { set sides {max min} }
    lassign $positional value objects
    if {[llength $positional] != 2 || ![string is double -strict $value]} {
        error "handoff_sdc: $command [join $positional] not read"
    }
    set lines {}
    foreach side $sides {
        set time [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
        set delay [expr {$command eq "set_input_delay" ? $value + $time : $value - $time}]
        lappend lines [join [list $command -clock $clock -$side [format %.4f $delay] {*}$flags [word_text $objects]]]
    }
    return $lines
}

proc marked {words} {
    set at [lsearch -exact $words -clock]
    expr {$at >= 0 && [string index [lindex $words $at+1] 0] eq "\x02"}
}

# ----------------------------------------------------------------------------
# Constraints but the marked port delays, in this session
# ----------------------------------------------------------------------------
# The clocks propagate through the built trees once created.
set last_clock -1
set index 0
foreach record $records {
    if {[dict get $record command] in {create_clock create_generated_clock}} { set last_clock $index }
    if {[dict get $record command] eq "create_clock" && "-waveform" in [dict get $record words]} {
        error "handoff_sdc: a clock with its own waveform is not handled"
    }
    incr index
}
if {$last_clock < 0} { error "handoff_sdc: $source_sdc creates no clock" }
set propagated [dict replace [lindex $records $last_clock] command set_propagated_clock words [list [query all_clocks]]]
set records [linsert $records $last_clock+1 $propagated]

# Sign-off times on-chip variation, which the SDC states for other timers.
set first_derate [lsearch -exact [lmap record $records { dict get $record command }] set_timing_derate]
if {$first_derate >= 0} {
    set analysis [dict replace [lindex $records $first_derate] command set_operating_conditions words {-analysis_type on_chip_variation}]
    set records [linsert $records $first_derate $analysis]
}

set marked_clocks {}
foreach record $records {
    set command [dict get $record command]
    set words [dict get $record words]
    if {$command in {set_input_delay set_output_delay} && [marked $words]} {
        set clock [string range [lindex $words [lsearch -exact $words -clock]+1] 1 end]
        if {$clock ni $marked_clocks} { lappend marked_clocks $clock }
        continue
    }
    uplevel #0 [command_text $command $words]
}
read_spef $spef

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# The arrival of a register is midway between its early and its late clock
# arrival, and the mean runs over the clock's rising-edge registers. Macros
# and cells that pass the clock on (clock gates) are no sinks. The delays
# then count from the register nearest that mean, early and late.
proc passes_clock {cell} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} { return 1 }
    }
    return 0
}

proc sink_pins {clock edge} {
    set pins {}
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [passes_clock $cell]} continue
        lappend pins $pin
    }
    return $pins
}

set arrivals {}
foreach clock $marked_clocks {
    if {[llength [sink_pins $clock fall]]} {
        error "handoff_sdc: $clock has falling-edge registers, which this script does not time"
    }
    set sinks {}
    foreach pin [sink_pins $clock rise] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
    }
    if {![llength $sinks]} { error "handoff_sdc: no register with a clock arrival on $clock" }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }]] / [llength $sinks]}]
    set ranked [lsort -real -index 0 [lmap sink [lsort -index 0 $sinks] { list [expr {abs([lindex $sink 3] - $mean)}] {*}$sink }]]
    lassign [lindex $ranked 0] gap pin early late
    dict set arrivals $clock [dict create pin $pin early $early late $late mean $mean count [llength $sinks]]
    puts [format "handoff_sdc: %s %s %s mean %.4f ns over %d registers, %s %.4f early %.4f late" \
        $mode $corner $clock $mean [llength $sinks] $pin $early $late]
}

# ----------------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------------
# Each paragraph of the committed SDC brings its comments along ahead of its
# first command, with those of the command-free paragraphs above it, such as
# a section title and its note. Paragraphs whose commands belong to other
# modes are passed over, and the file banner ends the search.
proc paragraphs {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    set first ""
    for {set index 0} {$index <= [llength $lines]} {incr index} {
        set blank [expr {[string trim [lindex $lines $index]] eq ""}]
        if {!$blank && $first eq ""} { set first $index }
        if {$blank && $first ne ""} {
            lappend found [list [expr {$first + 1}] $index [lrange $lines $first $index-1]]
            set first ""
        }
    }
    return $found
}

proc comment_lines {text} {
    lmap line $text { expr {[string index [string trim $line] 0] eq "#" ? [string trim $line] : [continue]} }
}

proc has_command {text} {
    foreach line $text {
        set word [lindex [split [string trim $line]] 0]
        if {$word in $::sdc_commands} { return 1 }
    }
    return 0
}

# {key comments} of the paragraph that holds a line of a file.
proc comments_for {file line} {
    set recorded [lmap record $::records { expr {[dict get $record file] eq $file ? [dict get $record line] : [continue]} }]
    set found [paragraphs $file]
    set index [lsearch -exact [lmap paragraph $found { expr {[lindex $paragraph 0] <= $line && $line <= [lindex $paragraph 1]} }] 1]
    if {$index < 0} { return [list "" {}] }
    set comments [comment_lines [lindex $found $index 2]]
    for {set above [expr {$index - 1}]} {$above >= 0} {incr above -1} {
        lassign [lindex $found $above] first last text
        if {[llength [lmap number $recorded { expr {$first <= $number && $number <= $last ? 1 : [continue]} }]]} break
        if {[string match "# ====*" [lindex $text 0]]} break
        if {[has_command $text]} continue
        set comments [concat [comment_lines $text] $comments]
    }
    return [list $file:[lindex $found $index 0] $comments]
}

set name [file tail $target]
set rule [string repeat = 76]
set output [list "# $rule" "# $name : $level, $mode mode, $corner corner" "# $rule"]
lappend output \
    "# Written by flow/handoff_sdc.tcl from $source_sdc. The clock arrival" \
    "# of the final layout at the $corner corner is resolved into the port delays." \
    "" "set_units -time ns -capacitance pF"

set shown {}
set previous ""
set explained {}
foreach record $records {
    set command [dict get $record command]
    set words [dict get $record words]
    set file [dict get $record file]
    set paragraph ""
    set comments {}
    if {$file ne "" && [dict get $record line] > 0} {
        lassign [comments_for $file [dict get $record line]] paragraph comments
    }
    if {$paragraph ne $previous} {
        lappend output ""
        if {$paragraph ni $shown} { lappend output {*}$comments; lappend shown $paragraph }
        set previous $paragraph
    }
    if {$command in {set_input_delay set_output_delay} && [marked $words]} {
        set clock [string range [lindex $words [lsearch -exact $words -clock]+1] 1 end]
        if {$clock ni $explained} {
            set arrival [dict get $arrivals $clock]
            lappend output \
                [format "# Delays on %s hold the budget plus the clock arrival at the register" $clock] \
                [format "# nearest the mean of %d registers (%.4f ns), %.4f ns early and" [dict get $arrival count] [dict get $arrival mean] [dict get $arrival early]] \
                [format "# %.4f ns late: %s." [dict get $arrival late] [dict get $arrival pin]]
            lappend explained $clock
        }
        lappend output {*}[delay_lines $command $words $arrivals]
    } else {
        lappend output [command_text $command $words]
    }
}

file mkdir [file dirname $target]
set channel [open $target.new w]
puts $channel [join $output "\n"]
close $channel
file rename -force $target.new $target
puts "handoff_sdc: wrote $target"
