# Layout picture of a stage database

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/lib/snapshot.tcl
read_db $::env(SNAPSHOT_DB)
set die [ord::get_die_area]

# Draw cells and macros, no nets
# Standard cells vanish from the picture above about 0.3 um per pixel, so the scale is fixed.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.25 -area $die [file normalize $::env(SNAPSHOT_PNG)]
puts "snapshot: wrote $::env(SNAPSHOT_PNG)"
exit
