# Setup and hold repair on extracted wires. laypnr's own command repairs,
# routes the changed nets and extracts again, and undoes a round that loses.
repair_routed_timing -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -hold_margin $::hold_margin -hold_args $::hold_repair_options
