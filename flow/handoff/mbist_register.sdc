# The March test runs with mbist_active set, as the top's own MBIST constraints hold it. The register has an inverted
# output alone, so that pin is held at 0. The model has no such pin, so only the netlist reads this file.
set mbist_pin [get_pins -quiet -filter "full_name =~ *mbist_active*" [all_registers -output_pins]]
if {[llength $mbist_pin] != 1} {
    error "[llength $mbist_pin] mbist_active register outputs in the netlist, one expected"
}
set_case_analysis [expr {[get_property $mbist_pin lib_pin_name] eq "QN" ? 0 : 1}] $mbist_pin
