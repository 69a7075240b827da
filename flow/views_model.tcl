# Timing model of nht at one corner

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Model
# The header replaces the writer's own, so that the committed copy can equal the built one.
set model_file $::env(MODEL_FILE)
write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(TOP) $model_file.part
set in [open $model_file.part]
set out [open $model_file w]
puts $out "/* Timing model of $::env(TOP) in func mode at [string toupper $::env(MODEL_CORNER)],\
    written by make views (flow/views_model.tcl) from the final layout; do not edit */"
if {[gets $in line] >= 0 && ![string match /\** $line]} {
    puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $model_file.part
