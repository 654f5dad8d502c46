read_db build/$::env(LEVEL)/$::env(STAGE).odb
gui::show "source flow/picture_view.tcl" false
