# Layout hooks: the place-and-route tool's own commands that the flow calls

# Opens, dead ends and other wiring faults of the routed design
proc wiring_faults {} {
    check_wiring
}

# Timing repair on extracted routes, with incremental detailed routing
proc repair_extracted_timing {args} {
    repair_routed_timing {*}$args
}
