# Stage start: database, timing views and layer settings

read_db $::env(STAGE_IN)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
