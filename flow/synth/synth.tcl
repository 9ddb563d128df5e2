source $::env(SCRIPTS_DIR)/synth.tcl

# cells of each unit, kept hierarchy
tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
