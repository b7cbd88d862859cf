# Engine partition constraints

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "pfe_engine.sdc: unknown mode $mode"
}

# Core clock, 1 GHz in functional mode and 100 MHz in scan shift
set clock_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Scan enable
# scan_en is a static test control, so it is held low in functional mode and
# high in shift. The flow sets SCAN_EN_FREE to leave it unheld, so that
# placement and repair also see the shift paths (hold on the chains above all).
set free_scan_en [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"}]
if {!$free_scan_en} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# Port drivers and loads
# Timing views are written with SDC_FOR_VIEWS set, because a driving cell on
# the clock port would be counted into every arc of the view.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every engine port meets a spine register of the top placed next to the
# engine's pin edge, so the outside part of a path is one clock-to-output or
# one setup plus a short wire. 300 ps (30%) is given to it in functional mode.
# Scan shift takes 40% of its period, as at the top, because a chain leaves
# the engine for the next engine along the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {func 300 shift 4000} $mode]

proc port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Stream port
port_budget $outside $budget [get_ports {st_valid st_data[*] st_count[*] st_start st_end st_slot[*] st_cfg}] [get_ports st_ready]

# Candidate port
port_budget $outside $budget [get_ports cd_ready] [get_ports {cd_valid cd_data[*]}]

# Reset
port_budget $outside $budget [get_ports rst_n] {}

# Scan
port_budget $outside $budget [get_ports {scan_en scan_in[*]}] [get_ports {scan_out[*]}]
