# ==============================================================================
# pins.tcl : pin order of a final database
# ==============================================================================

source $::env(ACQ_ROOT)/flow/common/pin_order.tcl
read_db $::env(PIN_SOURCE)
write_pin_order $::env(PIN_FILE)
