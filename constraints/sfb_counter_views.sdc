# Sampler-feedback counter, functional mode for the timing models

set core_period 1000
set fab_period 1333
source constraints/sfb_counter_clocks.sdc

# Hold scan_enable low, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_enable]

set tex_delay 650
set axi_delay 600
set core_scan_delay [expr {0.4 * $core_period}]
set fab_scan_delay [expr {0.4 * $fab_period}]

# Read the port budgets without their driving cells. write_timing_model would count the clock pins' driver into every
# arc of the model, and the top adds its own driver again.
set file [open constraints/sfb_counter_ports.sdc]
set ports [read $file]
close $file
set count [regsub -all -line {^set_driving_cell .*$} $ports {} ports]
if {$count != 1} {
    error "expected one set_driving_cell in the port constraints, found $count"
}
eval $ports
