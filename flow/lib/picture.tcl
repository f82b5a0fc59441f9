# Layout picture of one database, headless (QT_QPA_PLATFORM=offscreen)

read_db $::env(PICTURE_ODB)

# Cells, macros, pins and signal wires; no supply nets or rows
set options {
  {Nets/Power false} {Nets/Ground false} {Rows/* false} {Instances/Physical/Welltap false}
  {{Misc/Scale bar} true} {Misc/Regions true} {Misc/Instances/Pins false} {Misc/Instances/Blockages false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
# The viewer leaves out standard cells below about 4 pixels per um, so the
# picture is drawn at that scale and shrunk afterwards
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_PNG)
