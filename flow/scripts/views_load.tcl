# corners, their libraries and the database
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach name $corners {
  foreach lib $::env(VIEWS_LIBS_$name) {
    read_liberty -corner $name $lib
  }
}
read_db $::env(VIEWS_ODB)
