# icic functional mode

# Clock periods; the caller can set CORE_PERIOD (8.196 for the ECO)
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.51
}
set hclk_period 16.667
source [file join [file dirname [info script]] clocks.sdc]

# Mode straps
# Functional mode holds scan off. mbist_mode is a core_clk input whose rising
# edge starts a self-test at any time, so it is timed, not held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Port budgets in ns
set budget(carrier_in) 3.3
set budget(carrier_out) 3.7
set budget(tdi_in) 4.5
set budget(tdi_out) 4.1
set budget(ahb) 7.5
set budget(core_test) [expr {0.4 * $core_period}]
set budget(hclk_test) [expr {0.4 * $hclk_period}]
source [file join [file dirname [info script]] interface.sdc]
