# times in ps and capacitances in fF, as in the cell libraries
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name wrck -period 20000 [get_ports wrck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode: the instruction register holds WP_INTEST (011) or WP_EXTEST (100), so the parallel flag and the test flag
# are high and the clock selects low, and the parallel port's scan enable is high. The instruction bits stay free,
# which times the chain ends and ready paths of both instructions (QN pins carry the inverted bits).
set_case_analysis 0 [get_pins {u_wrapper_ctrl.parallel_select*/QN}]
set_case_analysis 0 [get_pins {u_wrapper_ctrl.test_mode*/QN}]
set_case_analysis 1 [get_pins {u_wrapper_ctrl.memory_test*/QN}]
set_case_analysis 1 [get_pins {u_wrapper_ctrl.clock_select*/QN}]
set_case_analysis 1 [get_ports wpc_shift]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates, 10% on the macros, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# functional ports at 40% of the scan clock
set core [at_mean_arrival clk]
set inputs [get_ports {ing_data[*] ing_valid ing_sop ing_eop ing_bytes[*] ing_dir ing_len[*] ing_port[*] ing_bd[*] ing_dest[*] egr_ready rep_ready mtr_rsp_valid mtr_rsp_color[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {ing_ready egr_data[*] egr_valid egr_sop egr_eop egr_bytes[*] egr_dir egr_len[*] egr_port[*] egr_bd[*] egr_dest[*] egr_exception[*] egr_color[*] rep_valid rep_bitmap[*] rep_bd[*] rep_port[*] rep_len[*] rep_dir mtr_req_valid mtr_req_id[*] mtr_req_len[*] mtr_req_dir}]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# apb
set apb [at_mean_arrival pclk]
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$apb -max 4000 $inputs
set_input_delay {*}$apb -min 0 $inputs
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $outputs
set_output_delay {*}$apb -min 0 $outputs

# wrapper serial port
set wrapper [at_mean_arrival wrck]
set inputs [get_ports {selectwir shiftwr capturewr updatewr wsi}]
set_input_delay {*}$wrapper -max 8000 $inputs
set_input_delay {*}$wrapper -min 0 $inputs
set_output_delay {*}$wrapper -max 8000 [get_ports wso]
set_output_delay {*}$wrapper -min 0 [get_ports wso]

# wrapper parallel port, the chains' ends
set_input_delay {*}$core -max 4000 [get_ports {wpi[*]}]
set_input_delay {*}$core -min 0 [get_ports {wpi[*]}]
set_output_delay {*}$core -max 4000 [get_ports {wpo[*]}]
set_output_delay {*}$core -min 0 [get_ports {wpo[*]}]

# resets assert asynchronously and are released through synchronizers, so their wires only need a bound
set resets [get_ports {rst_n presetn wrstn}]
set_max_delay 943 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# the tester drives clk and pclk in phase, so paths between them are timed as one clock, and chains that
# cross between them carry a lockup latch

# memory test result: done and fail cross through a synchronizer, macro and address are static once done is seen
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks wrck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks wrck]

# The chains reach wso only in the serial instructions. The parallel flag is loaded at the same update as the
# instruction and is high only with WP_INTEST or WP_EXTEST, so here wso shows WBY and no clk or pclk register.
set_false_path -from [get_clocks {clk pclk}] -to [get_ports wso]
