# Global route of l2c

source [file join [file dirname [info script]] common.tcl]
open_stage 6_place
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

# Route signals on met1 to met4 only
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file [file join $report_dir 7_groute_overflow.rpt]

# Report the slow corner on the global routes
set_wire_estimates
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $report_dir 7_groute_timing.rpt]
puts [format "groute: worst setup slack %.3f ns, total negative slack %.3f ns" \
    [worst_slack -max] [total_negative_slack -max]]

save_stage 7_groute
write_global_route_segments [file join $flow_dir 7_groute.segments]
