# Spine counted on a layer that ASAP7 does not have
set spine_layers {M2 M3 M4 M5 M6 M7 M10}
