# ============================================================================
# handoff_check.tcl : hand-off SDC read back against sign-off slack
# ============================================================================
# sta -no_init -exit scripts/handoff_check.tcl, one level, mode, corner and
# parasitics a session: LEVEL, MODE (func, shift), CORNER (slow, typ, fast),
# PARASITICS (handoff, or signoff for sign-off's own extraction),
# PLATFORM_DIR, HANDOFF_DIR (the level's hand-off folder), SIGNOFF_DIR (the
# level's last whole sign-off run) and, for a level with hardened blocks,
# BLOCK_LIBS (their Liberty prefixes).

set level       $::env(LEVEL)
set design      [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set mode        $::env(MODE)
set corner      $::env(CORNER)
set parasitics  $::env(PARASITICS)
set platform    $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set block_libs  [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set signed_path [expr {[info exists ::env(SIGNED_GDS)] ? $::env(SIGNED_GDS) : "build/$level/final.gds"}]
set sram_cell   RM_IHPSG13_1P_512x64_c2_bm_bist
set tolerance   0.005

set failures 0
proc result {ok text} {
    global failures level mode corner
    puts [format "%-5s %-13s %-5s %-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $mode $corner $text]
    if {!$ok} { incr failures }
}
proc finish {} {
    exit [expr {$::failures > 0}]
}

proc file_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc sha256 {file} {
    lindex [exec sha256sum $file] 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner] || $mode ni {func shift} || $parasitics ni {signoff handoff}} {
    result 0 "no corner $corner, mode $mode or parasitics $parasitics"
    finish
}
lassign [dict get $corner_files $corner] cells sram
# Sign-off names a corner as the cell library does.
set corner_name [string map {sg13g2_stdcell_ ""} $cells]

set libraries [list $platform/lib/$cells.lib $platform/lib/${sram_cell}_$sram.lib]
foreach prefix $block_libs { lappend libraries ${prefix}_$corner.lib }
set netlist  $handoff_dir/$level.v
set sdc      $handoff_dir/${level}_${mode}_$corner.sdc
set gds      $handoff_dir/$level.gds
set manifest $handoff_dir/manifest.txt
set report   $signoff_dir/report.json
set spef [dict get [list signoff $signoff_dir/parasitics/$corner_name.spef handoff $handoff_dir/${level}_$corner.spef] $parasitics]

foreach file [concat $libraries $netlist $sdc $gds $manifest $report $spef] {
    if {![file readable $file]} { result 0 "input $file missing" }
}
if {$failures} finish

# The manifest must list the whole set, the files read here must be those
# it lists, and the sign-off run must be of the same layout.
set listed {}
foreach line [split [file_text $manifest] "\n"] {
    if {[regexp {^([0-9a-f]{64})\s+\*?(\S+)$} $line match hash name]} { dict set listed $name $hash }
}
set expected [list $level.gds $level.lef $level.v]
foreach each {slow typ fast} {
    lappend expected ${level}_$each.lib ${level}_$each.spef ${level}_func_$each.sdc ${level}_shift_$each.sdc
}
set unlisted [lmap name $expected { expr {[dict exists $listed $name] ? [continue] : $name} }]
result [expr {[llength $unlisted] == 0}] "manifest: [llength $expected] views expected, [llength $unlisted] not listed $unlisted"

set handed [list $netlist $sdc $gds]
if {$parasitics eq "handoff"} { lappend handed $spef }
foreach file $handed {
    set name [file tail $file]
    if {[dict exists $listed $name] && [dict get $listed $name] ne [sha256 $file]} {
        result 0 "manifest: $name differs from its listed sha256"
    }
}

set figures [file_text $report]
if {![regexp "\"$signed_path\":\\s*\"(\[0-9a-f\]+)\"" $figures match signed_gds]} {
    result 0 "report.json: no sha256 of $signed_path among the inputs"
} elseif {$signed_gds ne [sha256 $gds]} {
    result 0 "report.json: signed off another layout than $gds"
}
# The slack check of the run gives the worst slack of each kind of path,
# for instance output_setup/func/slow_1p08V_125C, in the text of its item.
set kinds {setup max hold min output_setup max output_hold min recovery max removal min}
set signed {}
foreach {kind delay} $kinds {
    set pattern "\"name\":\\s*\"$kind/$mode/$corner_name\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"(-?\[0-9.eE+-\]+) ns"
    if {[regexp $pattern $figures match value] && [string is double -strict $value]} {
        dict set signed $kind $value
    }
}
foreach kind {setup hold} {
    if {![dict exists $signed $kind]} { result 0 "report.json: slack item $kind/$mode/$corner_name not read" }
    set key ${kind}_slack_${mode}_${corner_name}_ns
    if {[regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $figures match value] && [string is double -strict $value]} {
        dict set signed worst_$kind $value
    } else {
        result 0 "report.json: figure $key not read"
    }
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $design

# The SDC must read without an error or a warning, such as a name that
# matches nothing.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set sdc_log [sta::redirect_string_end]
set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]
if {$failed} { lappend complaints "Error: $message" }
result [expr {[llength $complaints] == 0}] "SDC read: [llength $complaints] errors and warnings [lrange $complaints 0 1]"

# Sign-off counts recovery, removal and clock gating checks in its slack.
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack against sign-off
# ----------------------------------------------------------------------------
# The worst setup and hold slack, and that of each kind of path, are held to
# the run's figures within 5 ps. The kinds are registers (with the inputs),
# outputs, and recovery and removal of the asynchronous group. A kind that
# one side has and the other lacks fails.
proc paths {delay args} {
    sta::redirect_string_begin
    set found [find_timing_paths -path_delay $delay {*}$args]
    set text [sta::redirect_string_end]
    if {[string match "*unknown path group*" $text]} { return {} }
    if {[regexp -line {^(?:Warning|Error).*$} $text complaint]} { error $complaint }
    return $found
}

proc worst {found} {
    if {![llength $found]} { return "" }
    tcl::mathfunc::min {*}[lmap path $found { get_property $path slack }]
}

foreach {kind delay} [concat {worst_setup max worst_hold min} $kinds] {
    switch -glob -- $kind {
        worst_* { set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]] }
        output_* { set slack [worst [paths $delay -to [all_outputs] -group_path_count 1]] }
        recovery - removal {
            # A reset port under set_max_delay is timed in the path delay
            # group, and sign-off counts its reset pins as recovery too.
            # Slacks are taken at once, since each search drops the paths
            # of the one before.
            set slacks {}
            set asynchronous [worst [paths $delay -path_group asynchronous -group_path_count 1]]
            if {$asynchronous ne ""} { lappend slacks $asynchronous }
            foreach path [paths $delay -path_group [list "path delay"] -group_path_count 1000 -endpoint_path_count 1] {
                if {[string match */RESET_B [get_full_name [get_property $path endpoint]]]} {
                    lappend slacks [get_property $path slack]
                }
            }
            set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
        }
        default {
            set asynchronous {}
            foreach path [paths $delay -path_group asynchronous -group_path_count 100000 -endpoint_path_count 1] {
                dict set asynchronous [get_full_name [get_property $path endpoint]] 1
            }
            set slack ""
            foreach path [paths $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
                set endpoint [get_property $path endpoint]
                if {[get_property $endpoint is_port] || [dict exists $asynchronous [get_full_name $endpoint]]} continue
                set slack [get_property $path slack]
                break
            }
        }
    }
    if {$slack eq "" && ![dict exists $signed $kind]} continue
    if {$slack eq "" || ![dict exists $signed $kind]} {
        result 0 [format "%s: %s here, %s at sign-off" $kind [expr {$slack eq "" ? "no path" : "$slack ns"}] \
            [expr {[dict exists $signed $kind] ? "[dict get $signed $kind] ns" : "no figure"}]]
        continue
    }
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        result 0 "$kind: worst slack not read ($slack)"
        continue
    }
    set apart [expr {$slack - [dict get $signed $kind]}]
    result [expr {abs($apart) <= $tolerance}] [format "%-14s worst slack %8.4f ns, signed off %8.4f ns, %+6.1f ps apart, %s SPEF" \
        $kind: $slack [dict get $signed $kind] [expr {$apart * 1000}] $parasitics]
}

finish
