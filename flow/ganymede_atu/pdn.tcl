# Top power grid: an M8/M9 mesh down to the slices' M5 straps and to the spine's rails

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# global_connect skips cells marked do not touch, such as the pass-through
# repeaters, so the mark comes off while they are connected
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# Sign-off feeds each slice's current into the middle row of its M5 straps,
# and the drop there must stay within the top's 2%. M7 comes every 5.4 um
# (its signals use under 2% of its tracks) and M8 every 12.5 um at its 2 um
# maximum width (M8.W.5).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 6.0

# M9 is at most 2 um wide too (M9.W.5), and 1 um apart at that width
# (M9.S.8). Its straps are 2 um wide and alternate between the rails every
# 3.125 um, so that each rail has a strap every 6.25 um and M9 keeps 16 um
# of metal in each 25 um. One command makes them all, since several stripe
# commands per rail at small offsets lose half their straps. A bump covers
# two or three straps of its rail, and flow/lib/bumps.tcl feeds each.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 4.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the deck's V6 and V8 spacing, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The slices' M5 straps are their supply pins; the M6 straps cross them.
# The halo is kept under the rows' 2 um macro halo, because at 2 um the core
# M5 straps stop short of the spine's outermost VSS rails, which are then fed
# only from the channels.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells atu_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M5 M6}

# M6 every 2.7 um over the slices keeps their 0.12 um M5 straps short
# between the middle row and the nearest M6. These straps replace the core's
# M6 over each slice and take 31% of its M6 tracks, while the spine keeps
# the core's 10.8 um.
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
