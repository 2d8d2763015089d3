# Slow and fast corners with the SRAM views, the database and its SDC.
# Sourced by the report and check scripts (ODB, SDC, SLOW_LIBS, FAST_LIBS).
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
