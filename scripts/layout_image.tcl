# Layout picture of a placed or routed level
read_db $::env(IMAGE_DB)
gui::show "source scripts/layout_view.tcl" false
