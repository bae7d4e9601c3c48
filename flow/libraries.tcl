# One corner from LIB_FILES, or the slow and fast corners together where
# FAST_LIB_FILES is given, for the stages that repair hold.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach library $::env(LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

# DFFHQx4 has no scan twin, and the platform bars its x1p and xp cells
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
