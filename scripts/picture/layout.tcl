# The layout as placed cells and macros, with the routing, power grid and
# fill hidden, for the README and the run records.
read_db $::env(PICTURE_DB)
gui::show "source [file dirname [info script]]/view.tcl" false
