set core_period $::env(ECO_PERIOD)

# the base's views at the revision's period, each kind and corner in a session of its own
source $::env(PROJECT_ROOT)/flow/views.tcl
