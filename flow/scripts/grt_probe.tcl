# Global-route probe of a placed database, for congestion only (before the clock tree)
#   GR_ODB=3_place.odb GR_TOP=M6|M7 GR_REPORT=congestion.rpt openroad -exit -no_init flow/scripts/grt_probe.tcl
read_db $::env(GR_ODB)
set top $::env(GR_TOP)

# Same adjustment as the platform's global-route settings
set_global_routing_layer_adjustment M2-$top 0.25
set_routing_layers -signal M2-$top -clock M4-$top
global_route -congestion_report_file $::env(GR_REPORT) -allow_congestion -verbose
