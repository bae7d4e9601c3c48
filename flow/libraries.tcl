foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# DFFHQx4 has no scan twin, and the platform bars its x1p and xp cells
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
