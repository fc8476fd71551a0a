# picture of a stage's DEF, supplies hidden; run with QT_QPA_PLATFORM=offscreen
source [file dirname [info script]]/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[regsub {VT$} $vt {}]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
# microns a pixel; the README's picture uses a coarser one
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
