# the design as a picture for the README, drawn by the GUI's offscreen renderer
read_db $::env(PICTURE_DATABASE)

gui::show "source $::env(PROJECT_DIR)/flow/picture_view.tcl" false
