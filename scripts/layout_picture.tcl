# Layout picture of a placed or routed level

# Run as: DATABASE=X.odb PICTURE=Y.png openroad -no_init -exit scripts/layout_picture.tcl
# with QT_QPA_PLATFORM=offscreen, so that no display is needed.
read_db $::env(DATABASE)
if {![info exists ::env(PICTURE_PIXELS)]} {
    set ::env(PICTURE_PIXELS) 480
}

set view_script [file join [pwd] build layout_picture_view.tcl]
file mkdir [file dirname $view_script]
set view [open $view_script w]
puts $view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / $::env(PICTURE_PIXELS)}] $::env(PICTURE)
}
close $view

# Draw it in the GUI's own loop
gui::show "source $view_script" false
