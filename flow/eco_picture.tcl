# ============================================================================
# eco_picture.tcl : close view of the ECO cells in the layout
# ============================================================================
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Cells to mark
# ----------------------------------------------------------------------------
# The ECO report lists the added cells under its first heading.
set block [ord::get_db_block]
set marked {}
set section ""
set file [open $::env(PICTURE_MARK) r]
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line]} {
        set section $line
        continue
    }
    if {$section ne "# cells added" || $line eq ""} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} { error "eco picture: no cell [lindex $line 0]" }
    lappend marked $inst
}
close $file
if {[llength $marked] == 0} { error "eco picture: no added cell in $::env(PICTURE_MARK)" }
puts "eco picture: [llength $marked] cells marked"

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Registers are red and gates yellow, and the registers carry their names.
proc draw_picture {} {
    global block marked

    foreach inst $marked {
        set group [expr {[string match {*$_DFF_*} [$inst getName]] ? 4 : 1}]
        gui::highlight_inst [$inst getName] $group
    }

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true

    set dbu [$block getDbUnitsPerMicron]
    foreach inst $marked {
        if {![string match {*$_DFF_*} [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {[$box xMax] / double($dbu) + 1.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor "left center" -color white -size 12 \
            [regsub {\$_DFF_.*$} [$inst getName] ""]
    }

    set png [file normalize $::env(PICTURE_PNG)]
    file delete $png
    save_image -width 1000 -area $::env(PICTURE_AREA) $png
    if {![file exists $png]} { error "eco picture: $png was not written" }
}

gui::show draw_picture false
