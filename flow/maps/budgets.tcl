# LIBRARIES
set corner $::env(CORNER)
foreach library [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}

# DESIGN
# The slab is timed alone with its own wires. The top takes each slab as its timing model of the same corner.
set level $::env(LEVEL)
if {$level eq "drr_top"} {
    read_liberty $::env(SLAB_VIEW_DIR)/drr_slab_$corner.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# CONSTRAINTS
# Read as the layout flow reads them behind the clock tree, so that every budget counts from the mean arrival.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# RESOLVED DELAYS
set stem $::env(BUDGET_DIR)/$level.$mode.$corner
write_sdc $stem.sdc

# The reference pin that each delay counts from, with its arrival, and the mean arrival over the registers.
set reference [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
if {$reference eq ""} {
    error "the constraints name no reference pin, so the clock tree was not seen"
}
with_output_to_variable text {report_arrival -digits 3 $reference}
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $reference]: $text"
}
set file [open $stem.clock w]
puts $file [format "level %s mode %s corner %s mean_arrival %.1f reference %s reference_arrival %.1f" $level $mode \
    $corner [mean_clock_arrival clk] [get_full_name $reference] [expr {($early + $late) / 2}]]
close $file
puts "budgets: $level $mode $corner written to $stem.sdc"
