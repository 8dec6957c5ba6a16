# fhc constraints, in ps and fF
#
# MODE is func or shift. The flow reads MODE flow, which is func with scan_en
# left free, so that shift paths get hold repair too.
if {[info exists ::MODE]} {
  set mode $::MODE
} else {
  set mode $::env(MODE)
}
if {$mode ni {func shift flow}} {
  error "fhc.sdc: MODE must be func, shift or flow, not '$mode'"
}

# clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  set clocks [get_clocks clk]
} else {
  create_clock -name clk -period 937.5 [get_ports clk]

  # cfg_clk rises on the clk edges that end a cycle with cfg_clken high, every
  # second edge in normal operation, so it is timed as a divide by two that
  # shares the clk tree.
  create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_cfg_gate.u_icg/GCLK]
  set clocks [get_clocks {clk cfg_clk}]
}
set_clock_uncertainty -setup 28 $clocks
set_clock_uncertainty -hold 8 $clocks

# modes
if {$mode eq "func"} {
  # Functional mode holds scan_en low, so the flops take D
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free, so that its paths to the scan-enable pins of
# the flops and clock gates are timed against the shift clock at the change
# between shift and capture, together with the shift paths through SI.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# drivers and loads
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs
set_load 10 [get_ports m_axi_* -filter "direction == output"]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget {clock_words delay ports} {
  set in [get_ports $ports -filter "direction == input"]
  set out [get_ports $ports -filter "direction == output"]
  if {[llength $in]} {
    set_input_delay {*}$clock_words -max $delay $in
    set_input_delay {*}$clock_words -min 0 $in
  }
  if {[llength $out]} {
    set_output_delay {*}$clock_words -max $delay $out
    set_output_delay {*}$clock_words -min 0 $out
  }
}

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
  set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$core -max 3000 $outputs
  set_output_delay {*}$core -min 0 $outputs
} else {
  # sequence and literal decoders
  budget $core 330 {seq_*}
  budget $core 375 {lit_*}

  # writer
  budget $core 420 {out_* wr_*}

  # AXI4 read master
  budget $core 470 {m_axi_*}

  # AXI4-Lite on cfg_clk
  set register [at_mean_arrival cfg_clk]
  budget $register 845 {s_axil_*}

  # cfg_rst_n comes from the register clock's domain at the top level, so its
  # budget counts from cfg_clk, which also gives the ready outputs that it gates
  # a whole cfg_clk cycle.
  budget $register 470 {cfg_rst_n}

  # reset, clock phase and scan
  budget $core 470 {rst_n cfg_clken scan_en scan_in* scan_out*}
}

# scan_en changes only in shift mode, where it has a 10 ns cycle. The flow
# leaves it free so that shift paths get hold repair, and takes it out of
# setup there, so that its tree is not held to the functional period.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
