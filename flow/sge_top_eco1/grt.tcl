# The global route of the ECO's partial routes, with the top's own router and layer adjustments
# (flow/sge_top/grt.tcl): CUGR, M2 to M5 derated by a quarter and M6 and M7 not at all.
proc eco_global_route {report} {
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  global_route -use_cugr -allow_congestion -congestion_report_file $report -verbose
}
