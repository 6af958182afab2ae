# ===========================================================================
# environment.tcl : daq_top drivers and loads
# ===========================================================================

set clock_ports [get_ports {clk_160 clk_120 clk_80 ring_clk test_clk}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Liberty capacitance is in pF
set_load 0.020 [all_outputs]
