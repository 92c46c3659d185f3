# ----------------------------------------------------------------------
# repair.tcl
# Hold and slew repair on the routed layout
# ----------------------------------------------------------------------

source flow/routed_common.tcl

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# As in the final stage, the constraints follow extraction, so that the port
# budgets count from the mean arrival of the extracted tree.
extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_OPTIONS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(REPAIR_SLEW) [current_design]
report_stage repair_before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup is repaired first: hold repair on global routes, whose clock estimate put
# the top's port band about 100 ps late at the fast corner, left delay cells that
# miss setup once extracted, and these have hold slack to give.
snapshot
global_route -start_incremental
if {$::env(BLOCK_CLOCK_MASTERS) ne ""} {
    source flow/clock_trim.tcl
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

# Flat timing of both levels counts the port budgets from the mean clock arrival
# over the registers of both, which at the fast corner lies about 22 ps ahead of
# the top's own (run 30: input hold -10.3 ps flat, +13 ps here). A level that
# sets REPAIR_PORT_HOLD_EXTRA repairs hold on the named inputs with that much more
# in hand, by a second, earlier minimum input delay. Sign-off's constraints are
# not changed.
if {[info exists ::env(REPAIR_PORT_HOLD_EXTRA)] && $::env(REPAIR_PORT_HOLD_EXTRA) ne ""} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(REPAIR_PORT_HOLD_EXTRA)}] -add_delay \
        [get_ports $::env(REPAIR_PORT_HOLD_PORTS)]
}
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
repair_limits
legalize_and_clear repair_cells.txt
global_route -end_incremental

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

incremental_route $reports/repair_route_drc.rpt

# Extraction drops the router's patches, so the database is written before it.
write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_OPTIONS)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(REPAIR_SLEW) [current_design]
report_stage repair
