# Global routing of a placed stage, for its congestion

read_db $::env(ODB_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORT_OUT)
