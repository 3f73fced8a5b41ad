# ============================================================================
# scan_swap.tcl : plain flip-flops replaced by their scan twins
# ============================================================================
source flow/setup.tcl
load_stage grid

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan twins keep D, CLK, RESET_B, Q and Q_N, and add SCD and SCE.
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}

set enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
if {$enable eq "NULL"} { error "no net on scan_en" }

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]

    # Synchronizer stages stay plain, so that no chain passes through them.
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} { incr skipped; continue }

    set twin [$db findMaster [dict get $twins $master]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable

    # Until the chains are stitched after placement, the scan input repeats
    # the data input, so that no pin is left open.
    [$scan findITerm SCD] connect [dict get $pins D]
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "Scan: $swapped flip-flops swapped, $skipped kept plain"

global_connect
save_stage scan
