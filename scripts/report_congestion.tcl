# Global routing congestion of a placed database, with the platform's layer
# adjustment. Needs CONGESTION_DB, CONGESTION_OUT, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER and MIN_CLK_ROUTING_LAYER.
read_db $::env(CONGESTION_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(CONGESTION_OUT)/congestion.rpt
