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
# 560 pixels is about the narrowest at which the viewer still draws standard cells
save_image -width 560 {*}$arguments $::env(PICTURE_PNG)
