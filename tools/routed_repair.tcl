# =============================================================================
# routed_repair.tcl : layout tool's own repair of a routed design
# =============================================================================

# Sourced by the routed ECO stage with the design, constraints and
# extraction rules loaded. The tool's command repairs limits and setup on
# extracted parasitics, routes what it touched, extracts again and takes
# back a round that made timing worse. Hold is left to the stage after it,
# which times on OpenROAD's extraction.
repair_routed_timing \
    -skip_hold \
    -setup_margin $flow(setup_margin) \
    -extract_args [list -ext_model_file $extraction_rules]
