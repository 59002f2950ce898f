# Top ports

source /opt/signoff/sdc.tcl

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core clock interfaces
set outside [at_mean_arrival core_clk]
set command_inputs [get_ports {cmd_valid cmd_data* cpl_ready}]
set command_outputs [get_ports {cmd_ready cpl_valid cpl_data*}]
set_input_delay {*}$outside -max $command_budget $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max $command_budget $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_rready}]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set_input_delay {*}$outside -max $pass_budget [get_ports pt_in*]
set_input_delay {*}$outside -min 0 [get_ports pt_in*]
set_output_delay {*}$outside -max $pass_budget [get_ports pt_out*]
set_output_delay {*}$outside -min 0 [get_ports pt_out*]

# Ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$outside -min 0 [get_ports ring_in*]
set_output_delay {*}$outside -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]
