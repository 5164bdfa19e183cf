source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage pdn

set tap_master TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
check_supplies
write_db $flow_dir/tap/tap.odb
