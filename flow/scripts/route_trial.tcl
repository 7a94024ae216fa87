set input 3_4_detail_place
source flow/scripts/load.tcl

# trial global route of the placed design, nothing is saved
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
tee -file $build/reports/route_trial.txt {
  global_route -allow_congestion -verbose -congestion_report_file $build/reports/route_trial_congestion.rpt
}

estimate_parasitics -global_routing
report_wns -max -digits 3 >> $build/reports/route_trial.txt
report_tns -max -digits 3 >> $build/reports/route_trial.txt
