# Layout picture

# Open the database in an offscreen window and save the picture from there,
# since save_image needs the window's display controls.
read_db $::env(PICTURE_DB)
gui::show "source [file join [file dirname [info script]] layout_picture_view.tcl]" false
exit
