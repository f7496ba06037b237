# Hand-off views of the routed block at one corner (env VSD_ODB, VSD_SPEF, VSD_CORNER, VSD_VIEWS)
# Each corner runs in a session of its own, because with several corners loaded the fast timing
# model takes the slow corner's clock-to-output.

set corner $::env(VSD_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] && ![string match *_250407* $lib] } {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(VSD_ODB)
read_spef $::env(VSD_SPEF)

# The views leave the port drivers to the integrator, since a driving cell in the constraints
# would be counted into every arc of the timing model. set_drive 0 replaces it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/vsd_func.sdc
set_drive 0 [all_inputs]

write_timing_model -library_name vsd_$corner $::env(VSD_VIEWS)/vsd_$corner.lib

# corner-free views, once
if { $corner eq "SS" } {
  write_abstract_lef $::env(VSD_VIEWS)/vsd.lef
  write_verilog $::env(VSD_VIEWS)/vsd.v
}
