set period 937.5

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# Functional mode holds scan_en low, so capture is timed through the functional paths only. The shift
# paths are timed and repaired in mode shift.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only. The kit's cells run up to about 1.5 times their typical delay at SS and
# down to about 0.7 times at FF, so the macros take those bounds at every corner, in place of the OCV derate.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.70 $srams
set_timing_derate -late -cell_delay 1.53 $srams

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {pattern budget} {
  global outside
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# shader-core links
port_budget {sc0_* sc1_* sc2_* sc3_*} 470

# command and response links
port_budget {cmd_* rsp_*} 375

# visibility-stream input
port_budget vis_* 330

# axi write master
port_budget axi_* 515

# scan
port_budget scan_* 470

# reset
# rst_n is asynchronous to clk and enters through the two-flop synchronizer only. Its paths are bounded to
# one period and have no hold check. The input delay counts from the clock edge at the port, not from the
# registers' mean arrival, because the bound ignores clock latency at both ends.
set_input_delay -clock clk -max 470 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
