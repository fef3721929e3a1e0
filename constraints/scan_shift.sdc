# icic scan shift mode

# Clock periods, 25 MHz on both clock ports
set core_period 40.0
set hclk_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# Mode straps
# Shift holds the chains connected and the clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 0 [get_ports mbist_mode]

# Port budgets, 40% of the shift period on every port
foreach interface {carrier_in carrier_out tdi_in tdi_out ahb core_test hclk_test} {
  set budget($interface) [expr {0.4 * $core_period}]
}
source [file join [file dirname [info script]] interface.sdc]
