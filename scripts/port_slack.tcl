# Worst setup and hold slack of the TIE and AHB port groups under a hand-off SDC, one corner a session
# PORT_LIBS (this corner's Liberty), PORT_NETLIST, PORT_SPEF, PORT_SDC, PORT_LEFS

foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
foreach library $::env(PORT_LIBS) {
    read_liberty $library
}
read_verilog $::env(PORT_NETLIST)
link_design ssca
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    if {![llength $paths]} {
        error "port_slack: no path for $args"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# htrans[0] drives nothing.
set ahb_inputs [get_ports {hsel haddr* htrans[1] hwrite hsize* hwdata* hready hresetn}]
foreach {label option ports} [list \
        "tie_ready (input)" -from [get_ports tie_ready] \
        "tie_valid, tie_data (outputs)" -to [get_ports {tie_valid tie_data*}] \
        "AHB-Lite inputs" -from $ahb_inputs \
        "hrdata, hreadyout, hresp (outputs)" -to [get_ports {hrdata* hreadyout hresp*}]] {
    puts [format "%-36s setup %9s ps  hold %9s ps" $label [worst max $option $ports] [worst min $option $ports]]
}
