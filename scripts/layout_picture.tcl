# Generates the layout pictures under doc/images from a DEF (openroad, PICTURE_DEF and PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef [glob $platform/RM_IHPSG13_*.lef] { read_lef $lef }
foreach lef [glob -nocomplain [file join [file dirname $::env(PICTURE_DEF)] .. */abstract/*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 900 $::env(PICTURE_PNG)
