# ============================================================================
# eco1_fill.tcl  Filler cells and supplies after the ECO
# ============================================================================
# Run through the flow's run target with ECO1_DB and ECO1_OUT. The fillers
# take only the sites left free, so no placed cell moves.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO1_DB)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO1_OUT)
puts "eco1_fill: [file tail $::env(ECO1_OUT)] written"
