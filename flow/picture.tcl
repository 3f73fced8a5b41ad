# ============================================================================
# picture.tcl : layout picture with cells coloured by unit
# ============================================================================
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------
# Each group is a highlight group of the viewer, whose colours are fixed:
# green, yellow, cyan, magenta, red, dark green, purple and blue.
set group_colours {green yellow cyan magenta red #008000 #800080 blue}

set clock_cells  {^(clkbuf|clkload|clock_delay|clock_gate|clock_trunk|cts_)}
set repair_cells {^(hold|rebuffer|fanout|max_cap|load_slew|wire|split)[0-9]}

# Unit prefixes by level, first match wins. The partition's last group
# takes its own registers and port buffers.
set unit_groups {
    vsetin_rfi {
        0 "u_input_stage"         {^u_input_stage\.}
        1 "u_sequencer"           {^u_sequencer\.}
        2 "u_refcov"              {^u_refcov\.}
        3 "u_solver"              {^u_solver\.}
        4 "u_output_stage"        {^u_output_stage\.}
        7 "u_regs, u_apb_bridge"  {^u_(regs|apb_bridge|apb_reset|core_reset)\.}
    }
    rfi_partition {
        0 "g_xcov lanes"          {^g_xcov}
        1 "u_xcov_store"          {^u_xcov_(store|ram_[0-9])\.}
        2 "u_weight_former"       {^u_weight_former\.}
        3 "u_weight_cache"        {^u_weight_(cache|ram)\.}
        4 "g_subtract lanes"      {^g_subtract}
        7 "ports, control"        {^(?!_[0-9]+_$|remap[0-9])}
    }
}
set clock_group  6
set repair_group 5

set block [ord::get_db_block]
set units [dict get $unit_groups [$block getName]]

# ----------------------------------------------------------------------------
# Named cells
# ----------------------------------------------------------------------------
# Synthesis keeps the unit prefix on registers and macros only. Every other
# logic cell is left open here and takes the unit of the nearest named cell.
array set group {}
set queue {}
set open_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]
        || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER}} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $clock_cells $name]} {
        set group($inst) $clock_group
        continue
    }
    set repair($inst) [regexp $repair_cells $name]
    if {!$repair($inst)} {
        foreach {index label pattern} $units {
            if {[regexp $pattern $name]} {
                set group($inst) $index
                lappend queue $inst
                break
            }
        }
    }
    if {![info exists group($inst)]} {
        set open($inst) 1
        incr open_count
    }
}

# ----------------------------------------------------------------------------
# Open cells by connectivity
# ----------------------------------------------------------------------------
# A logic cell goes to the unit of the nearest named cell that it drives,
# found breadth-first back from every named cell at once. Cells that reach
# no named cell (port logic, tie cells) are then taken from any neighbour.
# Wide nets (reset, scan enable, broadcast operands) would join unrelated
# units, so they are never crossed.
proc spread {backward} {
    global group open queue
    set wide_net 48
    array set crossed {}
    set head 0
    while {$head < [llength $queue]} {
        set inst [lindex $queue $head]
        incr head
        foreach iterm [$inst getITerms] {
            if {$backward && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists crossed($net)]} {
                continue
            }
            set crossed($net) 1
            set terms [$net getITerms]
            if {[$net getSigType] ne "SIGNAL" || [llength $terms] > $wide_net} {
                continue
            }
            foreach term $terms {
                set other [$term getInst]
                if {![info exists open($other)] || [info exists group($other)]
                    || ($backward && [$term getIoType] ne "OUTPUT")} {
                    continue
                }
                set group($other) $group($inst)
                lappend queue $other
            }
        }
    }
}

spread 1
set queue {}
foreach inst [$block getInsts] {
    if {[info exists group($inst)] && $group($inst) != $clock_group} {
        lappend queue $inst
    }
}
spread 0

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
array set colour {}
array set count {}
foreach inst [$block getInsts] {
    if {[info exists repair($inst)] && $repair($inst)} {
        set colour($inst) $repair_group
    } elseif {[info exists group($inst)]} {
        set colour($inst) $group($inst)
    } else {
        continue
    }
    incr count($colour($inst))
}

# A unit without a single cell means that its prefix no longer matches
# the layout, and the picture would show it in another unit's colour.
foreach {index label pattern} $units {
    if {![info exists count($index)]} {
        error "picture: no cell matches $label ($pattern)"
    }
}
set unreached 0
foreach inst [array names open] {
    if {![info exists group($inst)]} {
        incr unreached
    }
}
puts "picture: $open_count cells grouped by connectivity, $unreached left open"
foreach index [lsort -integer [array names count]] {
    puts [format "picture: highlight group %d  %6d cells" $index $count($index)]
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# The display controls work only with the viewer open, so the drawing runs
# in a proc that gui::show calls, and the viewer closes again after it.
proc draw_picture {} {
    global block colour units clock_group repair_group group_colours

    foreach inst [array names colour] {
        gui::highlight_inst [$inst getName] $colour($inst)
    }

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    gui::set_display_controls "Misc/Labels" visible true

    # Macro and partition names
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color white -size 14 \
            [regsub {\.u_macro$} [$inst getName] ""]
    }

    # Legend below the die
    set die    [$block getDieArea]
    set left   [expr {[$die xMin] / double($dbu)}]
    set bottom [expr {[$die yMin] / double($dbu)}]
    set right  [expr {[$die xMax] / double($dbu)}]
    set top    [expr {[$die yMax] / double($dbu)}]
    set step   [expr {($right - $left) / 4.0}]
    set row    [expr {($right - $left) / 1000.0 * 22}]
    set slot   0
    foreach {index label pattern} [concat $units \
            [list $clock_group "clock tree" {} $repair_group "repair buffers" {}]] {
        set x [expr {$left + ($slot % 4 + 0.5) * $step}]
        set y [expr {$bottom - $row * (1 + $slot / 4)}]
        add_label -position [list $x $y] -anchor center -size 14 \
            -color [lindex $group_colours $index] $label
        incr slot
    }

    # The viewer only warns when it cannot write the file, so an old
    # picture is removed first and the new one is looked for after.
    set png [file normalize $::env(PICTURE_PNG)]
    file delete $png
    set margin [expr {($right - $left) / 100.0}]
    set area [list [expr {$left - $margin}] [expr {$bottom - $row * 2.6}] \
                   [expr {$right + $margin}] [expr {$top + $margin}]]
    save_image -width 1000 -area $area $png
    if {![file exists $png]} {
        error "picture: $png was not written"
    }
}

gui::show draw_picture false
